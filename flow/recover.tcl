# Power and hold recovery on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/corner_repair.tcl
source $::env(ROUTED_REPAIR_TCL)

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set extract [list extract_parasitics -for_timing -ext_model_file $rules]
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed 1 -verbose 0]
set log [open $::env(RECOVER_LOG) w]
proc note {message} {
    puts "recover: $message"
    puts $::log $message
    flush $::log
}

# Remove the last run's record of the endpoints acted on, so that a failed run leaves none
set acted_table [file join [file dirname $::env(RECOVER_LOG)] acted.tsv]
file delete -force $acted_table

# Worst slack through a cell's outputs, in ps
proc cell_slack {inst property} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $property]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Extract and report the repaired route
{*}$extract
report_corners recover_before $extract func
set start_cells [llength [$block getInsts]]

# Each cell's master and place and each net's pins, to find what a repair changed
proc netlist_state {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets [dict create]
    foreach net [$::block getNets] {
        set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Legalize the cells that changed with every other cell locked, and route their nets again
proc route_changes {cells nets} {
    set held {}
    foreach inst [$::block getInsts] {
        if {![dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach name [dict keys $nets] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$::route_args
}

# Power recovery: cells on paths with setup slack above the floor are sized down, their buffers taken
# out and their threshold raised, and the changed cells are placed and routed again. The hold cells
# stay for hold recovery.
read_corner_constraints slow $extract func
set start_slack [worst_slack -max -scene slow]
set floor [expr {min($::env(POWER_RECOVERY_FLOOR), $start_slack - 0.5)}]
global_route -start_incremental
lassign [netlist_state] cells_before nets_before
set hold_held [get_cells -quiet hold*]
set_dont_touch $hold_held

# The repair is taken back whole when its last step leaves any endpoint below the margin, so a try
# that changed nothing is made again with the margin 2 ps higher, while the start leaves room.
while {1} {
    note [format "power: recovering slack above %.1f ps of own setup slack at SS" $floor]
    repair_timing -recover_power 100 -setup_margin $floor
    lassign [netlist_state] cells_after nets_after
    if {$cells_after ne $cells_before || $floor + 2.0 > $start_slack - 0.5} {
        break
    }
    note "power: the repair was taken back"
    set floor [expr {$floor + 2.0}]
}
unset_dont_touch $hold_held
set changed_cells [dict create]
set changed_nets [dict create]
set resized 0
set swapped 0
set moved 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        dict set changed_cells $name 1
        continue
    }
    lassign [dict get $cells_before $name] master x y
    if {[list $x $y] ne [lrange $state 1 2]} {
        dict set changed_cells $name 1
        incr moved
    }
    if {$master ne [lindex $state 0]} {
        if {[regsub {_[LR]$} $master ""] eq [regsub {_[LR]$} [lindex $state 0] ""]} {
            incr swapped
        } else {
            dict set changed_cells $name 1
            incr resized
        }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set changed_nets $name 1
    }
}

# The repair takes the wires off the nets that it tried, also where it took the change back
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        dict set changed_nets [$net getName] 1
    }
}
foreach name [dict keys $changed_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set changed_nets [[$iterm getNet] getName] 1
        }
    }
}
set removed_cells 0
dict for {name master} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed_cells
    }
}
note [format "power: %d cells resized, %d threshold swaps, %d moved, %d removed, %d nets to route again" \
    $resized $swapped $moved $removed_cells [dict size $changed_nets]]
route_changes $changed_cells $changed_nets
{*}$extract
read_corner_constraints slow $extract func
note [format "power: worst own setup slack at SS %.1f ps after routing" [worst_slack -max -scene slow]]

# Hold recovery: a hold cell goes where the hold slack at FF in both modes at every endpoint behind it
# stays at or above the repair margin plus the guard band after its delay is taken out. A hold cell that
# reaches an output port stays, because the own timing read up to 14.9 ps more hold slack than sign-off
# at the crossbar request outputs, which is more than the band.
proc hold_endpoints {inst} {
    set ends {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {[llength [$net getBTerms]]} {
                return "output"
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set sequential [llength [get_pins -quiet [$load getName]/* -filter "is_clock"]]
                if {$sequential || [[$load getMaster] isBlock]} {
                    lappend ends "[$load getName]/$pin"
                } elseif {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend queue $load
                }
            }
        }
        if {[dict size $seen] > 16 || [llength $ends] > 32} {
            return ""
        }
    }
    return [lsort -unique $ends]
}

proc hold_delay {name} {
    set delay ""
    foreach edge {rise fall} {
        set in [get_property [get_pins $name/A] arrival_min_$edge]
        set out [get_property [get_pins $name/Y] arrival_min_$edge]
        if {$in eq "" || $out eq "" || [catch {expr {$out - $in}} step] || ![string is double -strict $step]
            || abs($step) > 1e6} {
            continue
        }
        if {$delay eq "" || $step > $delay} {
            set delay $step
        }
    }
    return $delay
}

set hold_cells {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend hold_cells $inst
    }
}
set hold_names [lmap inst $hold_cells {$inst getName}]

# Setup slack at SS through each hold cell, for the delay cells that take their place below
read_corner_constraints slow $extract func
set setup_of [dict create]
foreach inst $hold_cells {
    set slack [cell_slack $inst slack_max]
    dict set setup_of [$inst getName] [expr {$slack eq "" ? 0.0 : $slack}]
}

read_corner_constraints fast $extract func
set ends_of [dict create]
set delay_of [dict create]
set budget [dict create]
set at_outputs 0
set untimed 0
foreach inst $hold_cells {
    set name [$inst getName]
    set ends [hold_endpoints $inst]
    if {$ends eq "output"} {
        incr at_outputs
        continue
    }
    if {$ends eq ""} {
        continue
    }
    # Keep a hold cell that no timed path runs through, since its delay is unknown.
    set delay [hold_delay $name]
    if {$delay eq ""} {
        incr untimed
        continue
    }
    dict set ends_of $name $ends
    dict set delay_of $name $delay
    foreach end $ends {
        if {![dict exists $budget $end]} {
            dict set budget $end [get_property [get_pins $end] slack_min]
        }
    }
}
uplevel #0 [list source $::env(PROJECT_DIR)/constraints/shift.sdc]
set_propagated_clock [all_clocks]
{*}$extract
set keep [expr {$::env(ECO_HOLD_MARGIN) + $::env(HOLD_RECOVERY_GUARD)}]
dict for {end slack} $budget {
    set shift [get_property [get_pins $end] slack_min]
    if {$shift ne "" && $shift ne "INF" && ($slack eq "" || $slack eq "INF" || $shift < $slack)} {
        set slack $shift
    }
    if {$slack eq "" || $slack eq "INF"} {
        set slack 0.0
    }
    dict set budget $end [expr {$slack - $keep}]
}
note [format "hold: %d hold cells, %d traced to %d endpoints, keeping %.1f ps at FF" [llength $hold_cells] \
    [dict size $ends_of] [dict size $budget] $keep]
note [format "hold: %d hold cells kept on paths to output ports, %d kept without a timed path" $at_outputs $untimed]

# Take the cells with the most room first, each charged its delay, a tenth more and some room to every
# endpoint, since routing the changed nets again moves the slack by a few ps
set order {}
dict for {name ends} $ends_of {
    set room ""
    foreach end $ends {
        set left [dict get $budget $end]
        if {$room eq "" || $left < $room} {
            set room $left
        }
    }
    lappend order [list $name $room]
}
set removed {}
foreach entry [lsort -real -decreasing -index 1 $order] {
    set name [lindex $entry 0]
    set charge [expr {1.1 * [dict get $delay_of $name] + $::env(HOLD_RECOVERY_ROOM)}]
    set fits 1
    foreach end [dict get $ends_of $name] {
        if {[dict get $budget $end] < $charge} {
            set fits 0
            break
        }
    }
    if {!$fits} {
        continue
    }
    foreach end [dict get $ends_of $name] {
        dict set budget $end [expr {[dict get $budget $end] - $charge}]
    }
    lappend removed $name
}
set removed_sorted [lsort $removed]

# Record each endpoint that a hold step acted on with the band that the step kept, in sign-off's names
set acted_rows {}
proc acted {step band cell ends} {
    foreach end $ends {
        lappend ::acted_rows [list [string map {\\[ [ \\] ]} $end] $band $step $cell]
    }
}

# Take the cells out: the loads move to the cell's input net, which is routed again
global_route -start_incremental
set touched [dict create]
foreach name $removed {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input isDoNotTouch] || [$output isDoNotTouch]} {
        continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    acted "hold removed" $::env(HOLD_RECOVERY_GUARD) $name [dict get $ends_of $name]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    dict set touched [$input getName] 1
}
note [format "hold: %d hold cells removed" [llength $removed]]

# The hold cell that a hold cell alone drives, if any
proc next_hold {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return NULL
    }
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] != 1} {
        return NULL
    }
    set load [[lindex $loads 0] getInst]
    if {![string match hold* [$load getName]] || [[[lindex $loads 0] getMTerm] getName] ne "A"} {
        return NULL
    }
    return $load
}

# Each chain of hold cells in a row becomes as few delay cells as give at least its delay at FF, where
# the setup slack at SS through it is wide. Delay cells give more delay for their area and draw a small
# share of a buffer's power. The delays are the cells' own at FF with a light load, kept low.
set delay_steps {}
foreach {cell delay} $::env(HOLD_DELAY_STEPS) {
    lappend delay_steps [list [[ord::get_db] findMaster $cell] $delay]
}
set longest [lindex $delay_steps end 1]
set followers [dict create]
set remaining {}
foreach name $hold_names {
    if {[lsearch -exact -sorted $removed_sorted $name] < 0} {
        lappend remaining [$block findInst $name]
    }
}
foreach inst $remaining {
    set next [next_hold $inst]
    if {$next ne "NULL"} {
        dict set followers [$next getName] 1
    }
}
set merged 0
set made 0
set changed_cells [dict create]
foreach name [lmap inst $remaining {$inst getName}] {
    set head [$block findInst $name]
    if {$head eq "NULL" || [dict exists $followers $name]} {
        continue
    }
    set chain [list $head]
    set inst $head
    while {[set inst [next_hold $inst]] ne "NULL"} {
        lappend chain $inst
    }
    set total 0.0
    set setup 1e9
    set buffers 0
    foreach inst $chain {
        set name [$inst getName]
        if {![dict exists $delay_of $name]} {
            set total ""
            break
        }
        set total [expr {$total + [dict get $delay_of $name]}]
        set setup [expr {min($setup, [dict get $setup_of $name])}]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            incr buffers
        }
    }
    set count [expr {$total eq "" ? 0 : max(1, int(ceil($total / $longest)))}]
    if {$total eq "" || $setup < $::env(HOLD_SWAP_SETUP) || $count > [llength $chain] || \
            ($count == [llength $chain] && !$buffers)} {
        continue
    }

    # Give the first cells the longest delay cell and the last the shortest that covers the rest
    set left [expr {$total - $longest * ($count - 1)}]
    foreach step $delay_steps {
        lassign $step last_master delay
        if {$delay >= $left} {
            break
        }
    }
    set chain_ends [dict get $ends_of [$head getName]]
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $chain $index]
        set master [expr {$index == $count - 1 ? $last_master : [lindex $delay_steps end 0]}]
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
            acted "delay cell" $::env(HOLD_RECOVERY_GUARD) [$inst getName] $chain_ends
            incr made
        }
        dict set changed_cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }

    # Take out the rest of the chain: the last cell's loads move to the last delay cell's output
    if {$count < [llength $chain]} {
        set output [[[lindex $chain [expr {$count - 1}]] findITerm Y] getNet]
        set tail [[[lindex $chain end] findITerm Y] getNet]
        set loads [lsearch -all -inline -not [lmap iterm [$tail getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
        foreach inst [lrange $chain $count end] {
            set net [[$inst findITerm Y] getNet]
            acted "hold merged" $::env(HOLD_RECOVERY_GUARD) [$inst getName] $chain_ends
            odb::dbInst_destroy $inst
            if {$net ne $tail} {
                odb::dbNet_destroy $net
            }
            incr merged
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        odb::dbNet_destroy $tail
        dict set touched [$output getName] 1
    }
}
note [format "hold: %d hold cells merged into the delay cells before them, %d cells made delay cells" $merged $made]
note [format "hold: %d nets to route again" [dict size $touched]]
route_changes $changed_cells $touched

# Repair hold again on the extracted route, in both modes, after the last change. The ends that miss
# here have short paths, on which the own timing read at most 3.8 ps more than sign-off, so they take
# the narrower guard band of the repair.
set repair_keep [expr {$::env(ECO_HOLD_MARGIN) + $::env(HOLD_REPAIR_GUARD)}]

# Timing endpoints behind a cell's outputs, or behind the pins that a removed cell drove
proc fanout_ends {pins} {
    if {![llength $pins]} {
        return {}
    }
    return [lsort -unique [lmap end [get_fanout -from $pins -endpoints_only -flat] {get_full_name $end}]]
}

# Record the cells that the routed repair resized or removed, each with the endpoints behind it. The
# cells that it added only give hold slack, so they are left out.
proc repair_acted {cells nets} {
    set band $::env(HOLD_REPAIR_GUARD)
    set now [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        dict set now $name 1
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            continue
        }
        set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
        acted "repair resized" $band $name [fanout_ends $outputs]
    }
    set gone [dict create]
    dict for {name state} $cells {
        if {![dict exists $now $name]} {
            dict set gone $name 1
        }
    }
    if {![dict size $gone]} {
        return
    }

    # A removed cell's endpoints are those behind the loads of its output net, which the repair moved
    dict for {net pins} $nets {
        set drivers [lmap pin $pins {
            lassign $pin name mterm
            if {![dict exists $gone $name]} {
                continue
            }
            set master [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
            if {[[$master findMTerm $mterm] getIoType] ne "OUTPUT"} {
                continue
            }
            set name
        }]
        if {![llength $drivers]} {
            continue
        }
        set loads {}
        foreach pin $pins {
            lassign $pin name mterm
            if {[dict exists $now $name]} {
                lappend loads {*}[get_pins -quiet [string map {\\[ [ \\] ]} $name]/$mterm]
            }
        }
        foreach name $drivers {
            acted "repair removed" $band $name [fanout_ends $loads]
        }
    }
}

# Repair in the functional mode, then in shift mode
{*}$extract
read_corner_constraints slow $extract func
delay_cells 1
lassign [netlist_state] cells_before nets_before
routed_repair $::env(ECO_SETUP_MARGIN) $repair_keep $rules $route_args
repair_acted $cells_before $nets_before
uplevel #0 [list source $::env(PROJECT_DIR)/constraints/shift.sdc]
set_propagated_clock [all_clocks]
{*}$extract
puts "recover: shift mode constraints"
lassign [netlist_state] cells_before nets_before
routed_repair 0 $repair_keep $rules $route_args
repair_acted $cells_before $nets_before
delay_cells 0

# Write the record
set channel [open $acted_table.part w]
puts $channel [join {endpoint band_ps step cell} \t]
set acted_ends [dict create]
set acted_cells [dict create]
foreach row $acted_rows {
    puts $channel [join $row \t]
    dict set acted_ends [lindex $row 0] 1
    dict set acted_cells [lindex $row 3] 1
}
close $channel
file rename -force $acted_table.part $acted_table
note [format "acted: %d endpoints behind %d cells that hold recovery and the routed repair removed or resized, in %s" \
    [dict size $acted_ends] [dict size $acted_cells] $acted_table]

# Report and save the recovered layout for the fill cells
set hold_left 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_left
    }
}
note [format "cells: %d at the start, %d now, %d hold cells" $start_cells [llength [$block getInsts]] $hold_left]
report_corners recover_after $extract func
close $log
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
