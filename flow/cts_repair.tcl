# Clock tree repair

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# Find the leaf nets of a tree, those that drive registers and not only clock gates
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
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

# Hang each SRAM clock pin on the nearest leaf of its own gate's tree
foreach entry $::sram_clock_pins {
    lassign $entry iterm root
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
    $iterm connect $best
    puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Repair setup and hold with the tree in place, then legalize
source $::env(FLOW_DIR)/corner_repair.tcl
repair_by_corner {estimate_parasitics -placement}
detailed_placement
check_placement
report_corners cts {estimate_parasitics -placement}
