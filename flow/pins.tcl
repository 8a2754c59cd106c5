# Pin placement

source $::env(FLOW_DIR)/geometry.tcl

set die [[ord::get_db_block] getDieArea]
set floorplan::die_top [ord::dbu_to_microns [$die yMax]]
set floorplan::die_right [ord::dbu_to_microns [$die xMax]]
lassign [floorplan::core] core_x0 core_y0 core_x1 core_y1

proc bits {name high {low 0}} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Spread pins evenly over a stretch of one edge, on the layer's tracks
proc spread {pins layer edge from to} {
    set count [llength $pins]
    set step [expr {($to - $from) / double($count)}]
    if {$step < 0.096} {
        error "pins: [llength $pins] pins do not fit in [format %.2f [expr {$to - $from}]] um of the $edge edge"
    }
    set position [expr {$from + $step / 2}]
    foreach pin $pins {
        set at [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            south { set location [list $at 0] }
            north { set location [list $at $floorplan::die_top] }
            east { set location [list $floorplan::die_right $at] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Port-controller links beside their queue pairs, port 0 at the west
foreach port {0 1 2 3} {
    lassign [floorplan::queue_pair $port] left_x right_x
    set column_west [expr {$core_x0 + ($core_x1 - $core_x0) * $port / 4.0 + 1.0}]
    set column_east [expr {$core_x0 + ($core_x1 - $core_x0) * ($port + 1) / 4.0 - 1.0}]
    set west [concat pc${port}_valid pc${port}_vc pc${port}_link_up [bits pc${port}_hdr 127 64]]
    set east [concat [bits pc${port}_hdr 63] [bits pc${port}_crd_rtn 7] pc${port}_ready]
    puts "pins: port $port"
    spread $west M5 south $column_west [expr {$left_x - 1.0}]
    spread $east M5 south [expr {$right_x + $floorplan::queue_width + 1.0}] $column_east
}

# Crossbar lanes, lane 0 at the west, with the clock root and the shared inputs in the middle
set lanes {}
foreach lane {0 1 2 3} {
    lappend lanes [concat xb_req_valid\[$lane\] xb_req_vc\[$lane\] xb_gnt\[$lane\] \
        [bits xb_req_dest [expr {5 * $lane + 4}] [expr {5 * $lane}]] \
        [bits xb_req_hdr [expr {128 * $lane + 127}] [expr {128 * $lane}]]]
}
set middle [concat [bits xb_cong 47] [bits xb_crd_valid 1] [bits xb_crd_id 15] \
    rst_core_n clk_core xb_ready \
    [bits xb_crd_id 31 16] [bits xb_crd_valid 3 2] [bits xb_cong 95 48]]
set north [concat [lindex $lanes 0] [lindex $lanes 1] $middle [lindex $lanes 2] [lindex $lanes 3]]
set pitch [expr {($core_x1 - $core_x0) / double([llength $north])}]
set from $core_x0
puts "pins: north edge"
foreach group [list [lindex $lanes 0] [lindex $lanes 1] $middle [lindex $lanes 2] [lindex $lanes 3]] {
    set to [expr {$from + $pitch * [llength $group]}]
    spread $group M5 north $from $to
    set from $to
}

# Register port and scan in the north-east, above the east bank pair
set east [concat [bits scan_in 8] scan_en [bits scan_out 8] clk_mgmt rst_mgmt_n mgmt_req mgmt_we \
    [bits mgmt_addr 15] [bits mgmt_wdata 31] mgmt_ack mgmt_err [bits mgmt_rdata 31]]
puts "pins: east edge"
spread $east M4 east [expr {[floorplan::bank_top] + 2.0}] [expr {$core_y1 - 1.0}]

# Every port must have a pin by now
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "pins: [$bterm getName] has no place"
    }
}
