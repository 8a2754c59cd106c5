# Placed design export

read_db $::env(PLACED_DB)
set name $::env(DESIGN_NAME)
set out $::env(PLACE_DIR)

write_def $out/$name.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $out/$name.v
puts "export: $out/$name.def and $out/$name.v"

# Band limits as the floorplan set them
source $::env(FLOW_DIR)/geometry.tcl
lassign [floorplan::core] x0 y0 x1 y1
set middle [lindex [floorplan::bank_pair 0] 2]
set north [floorplan::bank_top]
set bands [list south $y0 $middle middle $middle $north north $north $y1]

proc overlap {low high from to} {
    return [expr {max(0.0, min($high, $to) - max($low, $from))}]
}

# Free area of each band: the core strip less its macros
set block [ord::get_db_block]
foreach {band low high} $bands {
    set free($band) [expr {($x1 - $x0) * ($high - $low)}]
    set used($band) 0.0
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set bx0 [ord::dbu_to_microns [$box xMin]]
    set by0 [ord::dbu_to_microns [$box yMin]]
    set bx1 [ord::dbu_to_microns [$box xMax]]
    set by1 [ord::dbu_to_microns [$box yMax]]
    set master [$inst getMaster]
    set unit [lindex [split [$inst getName] .] 0]
    if {![string match u_* $unit]} {
        set unit top
    }
    foreach {band low high} $bands {
        set area [expr {($bx1 - $bx0) * [overlap $low $high $by0 $by1]}]
        if {[$master isBlock]} {
            set free($band) [expr {$free($band) - $area}]
        } else {
            set used($band) [expr {$used($band) + $area}]
            if {![info exists unit_area($unit,$band)]} {
                set unit_area($unit,$band) 0.0
            }
            set unit_area($unit,$band) [expr {$unit_area($unit,$band) + $area}]
        }
    }
    if {![$master isBlock]} {
        incr unit_cells($unit)
    }
}

set report [open $out/bands.txt w]
foreach {band low high} $bands {
    set line [format "band %-6s y %6.1f to %6.1f um: cells %8.1f um2 of %8.1f um2 free, %5.1f%%" \
        $band $low $high $used($band) $free($band) [expr {100.0 * $used($band) / $free($band)}]]
    puts $line
    puts $report $line
}
foreach unit [lsort [array names unit_cells]] {
    set line [format "unit %-12s %6d cells" $unit $unit_cells($unit)]
    foreach {band low high} $bands {
        set area [expr {[info exists unit_area($unit,$band)] ? $unit_area($unit,$band) : 0.0}]
        append line [format "  %s %7.1f um2" $band $area]
    }
    puts $line
    puts $report $line
}
close $report
