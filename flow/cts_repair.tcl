# Clock tree repair

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# Find the leaf nets of a tree, those that drive registers and not only clock gates or SRAMs
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {![string match BUF* $master]} {
            incr registers
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend leaves {*}[leaf_nets [$output getNet]]
            }
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

# Give each SRAM a clock buffer of its own beside its clock pins, fed like the nearest leaf of its
# own gate's tree, so that no leaf drives a long wire to it. The pins that take the planned offset get a
# buffer of their own, which moves up the tree below.
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set offset [ord::microns_to_dbu 2.5]
proc on_time {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach pattern $::env(SRAM_CLOCK_ON_TIME) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set groups {}
foreach entry $::sram_clock_pins {
    set iterm [lindex $entry 0]
    dict lappend groups [list [$iterm getInst] [expr {[on_time $iterm] ? "on_time" : "early"}]] $entry
}
set count 0
set early_buffers {}
dict for {group entries} $groups {
    lassign $group sram timing
    lassign [lindex $entries 0] iterm root
    lassign [$iterm getAvgXY] found x y
    set best NULL
    foreach leaf [leaf_nets $root] {
        set driver [[$leaf getFirstOutput] getInst]
        set distance [expr {abs([[$driver getBBox] xMin] - $x) + abs([[$driver getBBox] yMin] - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]

    incr count
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$count]
    set net [odb::dbNet_create $block clknet_sram_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    if {$timing eq "early"} {
        lappend early_buffers [list $buffer $best]
    }

    # Place the buffer just outside the SRAM's pin edge
    set box [$sram getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set x [expr {[$box xMin] - $offset - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s %s pins (%d) clocked by clkbuf_sram_%d from %s, like %s" [$sram getName] $timing \
        [llength $entries] $count [$parent getName] [$best getName]]
}
global_connect
detailed_placement

# Clock arrival at a pin at the slow corner, midway between early and late, in ps
proc slow_arrival {pin} {
    set head "(clk_core ^) r "
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "cts: no clk_core arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Move each early buffer up its branch to the earliest net that leaves the SRAM pins no more than the
# offset ahead of the registers on the nearest leaf. The SRAM read and write paths have the setup to
# spare, and a pin further ahead takes the skew within clk_core toward its limit.
estimate_parasitics -placement
foreach entry $early_buffers {
    lassign $entry buffer leaf
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set sram_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    set registers {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
            lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set target [expr {[tcl::mathop::+ {*}[lmap pin $registers {slow_arrival $pin}]] / [llength $registers] \
        - $::env(SRAM_CLOCK_OFFSET)}]
    set now [slow_arrival [get_pins $sram_pin]]
    set feed [[$buffer findITerm A] getNet]
    set up [$feed getFirstOutput]
    set feed_at [slow_arrival [get_pins [[$up getInst] getName]/[[$up getMTerm] getName]]]
    set chosen $feed
    set chosen_at $now
    set net $feed
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        set up [$net getFirstOutput]
        set predicted [expr {$now - $feed_at + [slow_arrival [get_pins [[$up getInst] getName]/[[$up getMTerm] getName]]]}]
        if {$predicted >= $target && $predicted < $chosen_at} {
            set chosen $net
            set chosen_at $predicted
        }
    }
    if {$chosen ne $feed} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $chosen
    }
    puts [format "cts: %s at %.1f ps for registers at %.1f ps, fed from %s, expected %.1f ps" $sram_pin $now \
        [expr {$target + $::env(SRAM_CLOCK_OFFSET)}] [$chosen getName] $chosen_at]
}
estimate_parasitics -placement
foreach entry $early_buffers {
    set buffer [lindex $entry 0]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            puts [format "cts: %s/%s clock at %.1f ps at SS" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                [slow_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]]
        }
    }
}

# Replace the tree builder's top with the planned trunk
source $::env(FLOW_DIR)/trunk.tcl

# Reorder the scan hops that the tree left beyond the hold bound
source $::env(FLOW_DIR)/scan_reorder.tcl

# Repair setup with the tree in place, and hold where it misses by far, then legalize
source $::env(FLOW_DIR)/corner_repair.tcl
repair_by_corner {estimate_parasitics -placement} $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement
report_corners cts {estimate_parasitics -placement}
