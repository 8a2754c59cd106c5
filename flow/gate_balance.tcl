# Regional gate balance

# The flow sources this inside a procedure, so the names that the procedures below share are global.
global balance_block balance_scene balance_regions
set balance_block [ord::get_db_block]
set balance_scene slow
set balance_regions {port0 port1 port2 port3 table vc}
set balance_tolerance $::env(GATE_BALANCE_TOLERANCE)
set trunk_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set delay_cells $::env(GATE_DELAY_CELLS)

# Clock arrival at a pin at the balance scene, midway between early and late, in ps
proc gate_arrival {pin} {
    set head "(clk_core ^) r "
    with_output_to_variable text [list report_arrival -scene $::balance_scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "balance: no clk_core arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Register and SRAM clock pins below a net, through buffers and clock gates
proc pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[pins_below [$output getNet]]
                }
            }
        } else {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# Mean arrival over a sample of the pins below a gate
proc mean_below {gate} {
    set pins [pins_below [[$gate findITerm GCLK] getNet]]
    set step [expr {max(1, [llength $pins] / 200)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set sum [expr {$sum + [gate_arrival [lindex $pins $index]]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Take out a buffer that was put in front of a pin, and join its nets again
proc take_out {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

proc clock_driver {pin} {
    return [[[$pin getNet] getFirstOutput] getInst]
}

proc gate_location {gate} {
    set box [$gate getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

proc report_gates {stage} {
    estimate_parasitics -placement
    set arrivals {}
    foreach region $::balance_regions {
        set gate [$::balance_block findInst u_gate_$region.u_icg]
        set arrival [gate_arrival [get_pins u_gate_$region.u_icg/CLK]]
        dict set arrivals $region $arrival
        puts [format "balance: %-6s %-6s gate %6.1f ps, registers below at %6.1f ps" $stage $region $arrival \
            [mean_below $gate]]
    }
    set values [dict values $arrivals]
    puts [format "balance: %-6s gates within %.1f ps" $stage \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    return $arrivals
}

set before [report_gates before]
set below_before {}
foreach region $balance_regions {
    dict set below_before $region [mean_below [$balance_block findInst u_gate_$region.u_icg]]
}
set earliest [tcl::mathfunc::min {*}[dict values $before]]

# Hang each late gate on the trunk net nearest above it that arrives no later than the earliest gate
foreach region $balance_regions {
    set gate [$balance_block findInst u_gate_$region.u_icg]
    set clock_pin [$gate findITerm CLK]
    if {[dict get $before $region] <= $earliest + $balance_tolerance} {
        continue
    }
    set net [$clock_pin getNet]
    set chosen NULL
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
        set net_arrival [gate_arrival [get_pins [[$driver getInst] getName]/Y]]
        if {$net_arrival <= $earliest} {
            set chosen [$driver getNet]
            break
        }
    }
    if {$chosen eq "NULL"} {
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $chosen
    puts "balance: u_gate_$region moved up to [$chosen getName]"
}

# Pad each gate that now arrives early with the least delay that brings it within the tolerance of the
# latest, or nearest to it. A larger pad would move all registers below the gate later.
set moved [report_gates moved]
set latest [tcl::mathfunc::max {*}[dict values $moved]]
set count 0
foreach region $balance_regions {
    set gate [$balance_block findInst u_gate_$region.u_icg]
    set pin [get_pins u_gate_$region.u_icg/CLK]
    while {$latest - [gate_arrival $pin] > $balance_tolerance} {
        set now [gate_arrival $pin]
        set within {}
        set nearest {}
        foreach cell $delay_cells {
            incr count
            insert_buffer -buffer_cell $cell -load_pins $pin -location [gate_location $gate] \
                -buffer_name clkbuf_gate_$count -net_name clknet_gate_$count
            estimate_parasitics -placement
            set arrival [gate_arrival $pin]
            take_out [clock_driver [$gate findITerm CLK]]
            if {$arrival > $latest + $balance_tolerance / 2.0} {
                continue
            }
            if {$latest - $arrival <= $balance_tolerance} {
                lappend within [list $arrival $cell]
            }
            lappend nearest [list $arrival $cell]
        }
        if {[llength $within]} {
            set chosen [lindex [lsort -real -index 0 $within] 0]
        } elseif {[llength $nearest]} {
            set chosen [lindex [lsort -real -index 0 -decreasing $nearest] 0]
        } else {
            break
        }
        if {[lindex $chosen 0] <= $now} {
            break
        }
        incr count
        insert_buffer -buffer_cell [lindex $chosen 1] -load_pins $pin -location [gate_location $gate] \
            -buffer_name clkbuf_gate_$count -net_name clknet_gate_$count
        estimate_parasitics -placement
        puts [format "balance: u_gate_%s padded with %s, now at %.1f ps" $region [lindex $chosen 1] [gate_arrival $pin]]
    }
}

# Restore the registers' arrival below each gate that now arrives earlier than before
foreach region $balance_regions {
    set gate [$balance_block findInst u_gate_$region.u_icg]
    set target [dict get $below_before $region]
    while {$target - [mean_below $gate] > $balance_tolerance / 2.0} {
        incr count
        insert_buffer -buffer_cell [$trunk_master getName] -net [get_nets -of_objects [get_pins u_gate_$region.u_icg/GCLK]] \
            -location [gate_location $gate] -buffer_name clkbuf_gate_$count -net_name clknet_gate_$count
        estimate_parasitics -placement
        puts [format "balance: u_gate_%s subtree padded, registers at %.1f ps for %.1f before" $region \
            [mean_below $gate] $target]
    }
}

# Remove trunk buffers that no longer drive anything
foreach inst [$balance_block getInsts] {
    if {[[$inst getMaster] getName] ne [$trunk_master getName]} {
        continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] == 1} {
        puts "balance: [$inst getName] drives nothing and is removed"
        set net [$output getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
detailed_placement
report_gates after
