# Clock trunk

# The flow sources this inside a procedure, so the names that the procedures below share are global.
global trunk_block trunk_scene trunk_master trunk_count
set trunk_block [ord::get_db_block]
set trunk_scene slow
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set trunk_count 0
set regions {port0 port1 port2 port3 table vc}
set_wire_rc -clock -layer $::env(TRUNK_LAYER)

# Clock arrival at a pin at the slow corner, midway between early and late, in ps
proc trunk_arrival {pin {clock clk_core}} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -scene $::trunk_scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "trunk: no $clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Register and SRAM clock pins below a net, through buffers and clock gates
proc trunk_sinks {net} {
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
                    lappend pins {*}[trunk_sinks [$output getNet]]
                }
            }
        } else {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# Mean arrival over a sample of the register pins below a gate, or below a net of another clock
proc trunk_mean_below {gate {net ""} {clock clk_core}} {
    if {$net eq ""} {
        set net [[$gate findITerm GCLK] getNet]
    }
    set pins [trunk_sinks $net]
    set step [expr {max(1, [llength $pins] / 200)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set sum [expr {$sum + [trunk_arrival [lindex $pins $index] $clock]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc trunk_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc trunk_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Add a buffer in front of a clock pin, or after a gate when a net is given
proc trunk_insert {cell iterm {net ""} {estimate 1}} {
    incr ::trunk_count
    if {$net eq ""} {
        insert_buffer -buffer_cell $cell -load_pins [trunk_pin $iterm] -location [trunk_location $iterm] \
            -buffer_name clkpad_$::trunk_count -net_name clkpad_net_$::trunk_count
    } else {
        insert_buffer -buffer_cell $cell -net $net -location [trunk_location $iterm] \
            -buffer_name clkpad_$::trunk_count -net_name clkpad_net_$::trunk_count
    }
    if {$estimate} {
        estimate_parasitics -placement
    }
}

proc trunk_new_buffer {name net x y} {
    set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
    set output [odb::dbNet_create $::trunk_block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

# Take out the tree builder's buffers between the clk_core pin and the first gates and registers
set root_net [$trunk_block findNet clk_core]
set endpoints {}
set removed 0
set frontier [list $root_net]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend frontier [[$inst findITerm Y] getNet]
            continue
        }
        lappend endpoints $iterm
    }
    if {$net ne $root_net} {
        set driver [[$net getFirstOutput] getInst]
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
}
foreach iterm [$root_net getITerms] {
    $iterm disconnect
}
puts "trunk: $removed buffers of the tree builder removed, [llength $endpoints] gates and registers on the trunk"

# Run a chain of repeaters from a point to a buffer at another, along and then across
proc trunk_chain {name net from_x from_y to_x to_y} {
    set down [expr {$from_y - $to_y}]
    set across [expr {$to_x - $from_x}]
    set length [expr {abs($down) + abs($across)}]
    set repeaters [expr {max(0, int(ceil($length / $::env(TRUNK_STEP))) - 1)}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set along [expr {$length * $index / ($repeaters + 1)}]
        if {$along <= abs($down)} {
            set x $from_x
            set y [expr {$from_y - $along * ($down < 0 ? -1 : 1)}]
        } else {
            set x [expr {$from_x + ($along - abs($down)) * ($across < 0 ? -1 : 1)}]
            set y $to_y
        }
        set net [trunk_new_buffer ${name}_$index $net $x $y]
    }
    puts [format "trunk: %-16s at %6.1f %6.1f um, %3.0f um from the last buffer, %d repeaters" $name $to_x $to_y \
        $length $repeaters]
    return [trunk_new_buffer $name $net $to_x $to_y]
}

# Place the root under the pin and the centre buffer at the core's mid-height below it
set pin_box [[lindex [[$trunk_block findBTerm clk_core] getBPins] 0] getBBox]
set core [$trunk_block getCoreArea]
set root_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {[ord::dbu_to_microns [$core yMax]] - 2.0}]
set centre_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set root_output [trunk_new_buffer clktrunk_root $root_net $root_x $root_y]
set centre_output [trunk_chain clktrunk_centre $root_output $root_x $root_y $root_x $centre_y]

# Hang the regional gates on the centre buffer, and the rest on hubs fed by a side buffer beside it
set others {}
foreach iterm $endpoints {
    if {[regexp {^u_gate_(port[0-3]|table|vc)\.u_icg$} [[$iterm getInst] getName]]} {
        $iterm connect $centre_output
    } else {
        lappend others $iterm
    }
}
set side_output [trunk_new_buffer clktrunk_side $centre_output $root_x $centre_y]

# Group the other endpoints that lie within the hub radius of a common centre
set radius $::env(TRUNK_HUB_RADIUS)
set hubs {}
foreach iterm $others {
    set chosen -1
    set best $radius
    for {set index 0} {$index < [llength $hubs]} {incr index} {
        set members [concat [lindex $hubs $index] [list $iterm]]
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign [trunk_location $member] mx my
            set sum_x [expr {$sum_x + $mx}]
            set sum_y [expr {$sum_y + $my}]
        }
        set count [llength $members]
        set far 0.0
        foreach member $members {
            lassign [trunk_location $member] mx my
            set far [expr {max($far, abs($mx - $sum_x / $count) + abs($my - $sum_y / $count))}]
        }
        if {$far <= $best} {
            set best $far
            set chosen $index
        }
    }
    if {$chosen < 0} {
        lappend hubs [list $iterm]
    } else {
        lset hubs $chosen [concat [lindex $hubs $chosen] [list $iterm]]
    }
}

# Run a chain from the side buffer to each hub
set hub_index 0
foreach members $hubs {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        lassign [trunk_location $member] mx my
        set sum_x [expr {$sum_x + $mx}]
        set sum_y [expr {$sum_y + $my}]
    }
    set output [trunk_chain clktrunk_hub$hub_index $side_output $root_x $centre_y \
        [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    foreach member $members {
        $member connect $output
    }
    puts "trunk: hub $hub_index feeds [join [lmap member $members {[$member getInst] getName}] { }]"
    incr hub_index
}
detailed_placement
estimate_parasitics -placement

# Pad a clock pin with delay cells until it comes within the tolerance of a target arrival. The first
# cell measures the delay of one, which sets how many more go in at once. A last cell that would leave
# the pin further from the target than it was is taken out again.
proc trunk_pad {iterm measure target tolerance} {
    set cell $::env(TRUNK_DELAY_CELL)
    set before [{*}$measure]
    if {$target - $before <= $tolerance} {
        return 0
    }
    trunk_insert $cell $iterm
    set pads 1
    set after [{*}$measure]
    set delay [expr {max(1.0, $after - $before)}]
    set more [expr {int(($target - $after - $tolerance / 2.0) / $delay)}]
    for {set index 0} {$index < $more} {incr index} {
        trunk_insert $cell $iterm "" 0
        incr pads
    }
    estimate_parasitics -placement
    while {[set now [{*}$measure]] < $target - $tolerance} {
        trunk_insert $cell $iterm
        incr pads
        if {abs([{*}$measure] - $target) > abs($now - $target)} {
            trunk_remove $iterm
            incr pads -1
            break
        }
    }
    if {$pads == 1 && abs($after - $target) > abs($before - $target)} {
        trunk_remove $iterm
        incr pads -1
    }
    return $pads
}

# Take out the delay cell in front of a clock pin
proc trunk_remove {iterm} {
    set inserted [[[$iterm getNet] getFirstOutput] getInst]
    set input [[$inserted findITerm A] getNet]
    set output [[$inserted findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $inserted
    odb::dbNet_destroy $output
    estimate_parasitics -placement
}

# Put buffers after the driver of a net until the registers below reach a target arrival. A last buffer
# that would leave them further from the target than they were is taken out again.
proc trunk_delay_net {net place measure target tolerance cell} {
    set buffers 0
    while {[set now [{*}$measure]] < $target - $tolerance} {
        trunk_insert $cell $place [get_nets [$net getName]]
        incr buffers
        if {abs([{*}$measure] - $target) > abs($now - $target)} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set inserted [$iterm getInst]
                }
            }
            set output [[$inserted findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            odb::dbInst_destroy $inserted
            odb::dbNet_destroy $output
            estimate_parasitics -placement
            incr buffers -1
            break
        }
    }
    return $buffers
}

# Balance the trunk at the regional gates' clock pins
set tolerance $::env(TRUNK_TOLERANCE)
set arrivals {}
foreach region $regions {
    dict set arrivals $region [trunk_arrival [get_pins u_gate_$region.u_icg/CLK]]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach region $regions {
    set clock_iterm [[$trunk_block findInst u_gate_$region.u_icg] findITerm CLK]
    set pads [trunk_pad $clock_iterm [list trunk_arrival [trunk_pin $clock_iterm]] $latest $tolerance]
    puts [format "trunk: gate %-6s %6.1f ps, %d delay cells" $region [trunk_arrival [trunk_pin $clock_iterm]] $pads]
}

# Equalize the regions' register arrivals: buffers after the gates of the shallower subtrees, sized by the
# measured latency. A last buffer that would leave the registers further from the deepest region's mean
# arrival than they were is taken out again.
set below {}
foreach region $regions {
    set gate [$trunk_block findInst u_gate_$region.u_icg]
    dict set below $region [trunk_mean_below $gate]
    puts [format "trunk: %-6s gate %6.1f ps, subtree %6.1f ps" $region \
        [trunk_arrival [get_pins u_gate_$region.u_icg/CLK]] \
        [expr {[dict get $below $region] - [trunk_arrival [get_pins u_gate_$region.u_icg/CLK]]}]]
}
set deepest [tcl::mathfunc::max {*}[dict values $below]]
foreach region $regions {
    set gate [$trunk_block findInst u_gate_$region.u_icg]
    set buffers [trunk_delay_net [[$gate findITerm GCLK] getNet] [$gate findITerm GCLK] \
        [list trunk_mean_below $gate] $deepest $tolerance $::env(TRUNK_BUFFER)]
    puts [format "trunk: %-6s registers at %6.1f ps for %6.1f, %d buffers after the gate" $region \
        [trunk_mean_below $gate] $deepest $buffers]
}

# Bring the registers of the other gates and the root registers to the regions' mean arrival
set target 0.0
foreach region $regions {
    set target [expr {$target + [trunk_mean_below [$trunk_block findInst u_gate_$region.u_icg]] / [llength $regions]}]
}
foreach iterm $endpoints {
    set inst [$iterm getInst]
    if {[regexp {^u_gate_(port[0-3]|table|vc)\.u_icg$} [$inst getName]]} {
        continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set measure [list trunk_mean_below $inst]
    } else {
        set measure [list trunk_arrival [trunk_pin $iterm]]
    }
    set pads [trunk_pad $iterm $measure $target $tolerance]
    puts [format "trunk: %-40s registers at %6.1f ps for %6.1f, %d delay cells" [$inst getName] [{*}$measure] \
        $target $pads]
}
detailed_placement

# Delay the clk_mgmt tree to the core registers' arrival. Both clock pins carry clk_scan in shift mode,
# where an early register-port tree would need about 250 ps of hold delay on every path into the core.
set mgmt_net [$trunk_block findNet clk_mgmt]
foreach iterm [$mgmt_net getITerms] {
    if {[$iterm isInputSignal]} {
        set mgmt_place $iterm
    }
}
set buffers [trunk_delay_net $mgmt_net $mgmt_place [list trunk_mean_below "" $mgmt_net clk_mgmt] $target $tolerance \
    $::env(TRUNK_DELAY_CELL)]
puts [format "trunk: clk_mgmt registers at %6.1f ps for %6.1f, %d buffers after the pin" \
    [trunk_mean_below "" $mgmt_net clk_mgmt] $target $buffers]

# Report the gates and the regions' registers
estimate_parasitics -placement
foreach region $regions {
    set gate [$trunk_block findInst u_gate_$region.u_icg]
    puts [format "trunk: %-6s gate %6.1f ps, registers below at %6.1f ps" $region \
        [trunk_arrival [get_pins u_gate_$region.u_icg/CLK]] [trunk_mean_below $gate]]
}

# Release the gates for the later legalizations
foreach region $regions {
    [$trunk_block findInst u_gate_$region.u_icg] setPlacementStatus PLACED
}
