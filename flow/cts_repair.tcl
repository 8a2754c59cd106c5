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
# own gate's tree. The SRAM is then clocked with the registers, and no leaf drives a long wire to it.
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set offset [ord::microns_to_dbu 2.5]
set pins_by_sram {}
foreach entry $::sram_clock_pins {
    dict lappend pins_by_sram [[lindex $entry 0] getInst] $entry
}
set count 0
dict for {sram entries} $pins_by_sram {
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

    # Place the buffer just outside the SRAM's pin edge
    set box [$sram getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set x [expr {[$box xMin] - $offset - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by clkbuf_sram_%d from %s, like %s" [$sram getName] $count \
        [$parent getName] [$best getName]]
}
global_connect
detailed_placement

# Replace the tree builder's top with the planned trunk
source $::env(FLOW_DIR)/trunk.tcl

# Repair setup and hold with the tree in place, then legalize
source $::env(FLOW_DIR)/corner_repair.tcl
repair_by_corner {estimate_parasitics -placement}
detailed_placement
check_placement
report_corners cts {estimate_parasitics -placement}
