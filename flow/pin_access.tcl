# Queue macro pin access

source $::env(FLOW_DIR)/geometry.tcl

namespace eval pin_access {}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]

# The floorplan already places the queue macros by the pin rule of flow/geometry.tcl, from the
# strap pattern it expects. Check the rule again against the straps as built, and move a macro
# only where they differ.
set strap_clearance [ord::microns_to_dbu $floorplan::strap_clearance]
set search_limit [ord::microns_to_dbu 1.0]

# Take the rows' halo from the flow settings, which this stage does not get
set config [open $::env(FLOW_DIR)/config.mk]
if {![regexp -line {^export\s+MACRO_ROWS_HALO_X\s*=\s*(\S+)} [read $config] -> halo]} {
    error "pin access: no MACRO_ROWS_HALO_X in flow/config.mk"
}
close $config
set halo [ord::microns_to_dbu $halo]

# The macro's M4 supply pins stop 48 nm short of either side
set supply_inset [ord::microns_to_dbu 0.048]

# Collect the M5 supply straps
set pin_access::straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
                lappend pin_access::straps [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
if {[llength $pin_access::straps] == 0} {
    error "pin access: no M5 supply straps found"
}

# Gap from the column lo..hi to the nearest strap
proc pin_access::strap_gap {lo hi} {
    variable straps
    set gap inf
    foreach strap $straps {
        lassign $strap left right
        if {$right <= $lo} {
            set gap [expr {min($gap, $lo - $right)}]
        } elseif {$left >= $hi} {
            set gap [expr {min($gap, $left - $hi)}]
        } else {
            return 0
        }
    }
    return $gap
}

# Signal pin column of a macro, from its placed pin shapes
proc pin_access::pin_column {inst} {
    set lo inf
    set hi -inf
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set lo [expr {min($lo, [$box xMin])}]
        set hi [expr {max($hi, [$box xMax])}]
    }
    if {$hi - $lo > [ord::microns_to_dbu 0.1]} {
        error "pin access: [$inst getName] has its signal pins spread over [ord::dbu_to_microns [expr {$hi - $lo}]] um, not in one column"
    }
    return [list $lo $hi]
}

# Find the queue macros and the other macros they must keep clear of
set queues {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend queues $inst
    }
}
if {[llength $queues] != 8} {
    error "pin access: expected 8 queue macros, found [llength $queues]"
}

lassign [floorplan::core] core_x0 core_y0 core_x1 core_y1
set core_x0 [ord::microns_to_dbu $core_x0]
set core_x1 [ord::microns_to_dbu $core_x1]
set edge_clearance [ord::microns_to_dbu $floorplan::edge_clearance]
set channel [ord::microns_to_dbu $floorplan::queue_channel]

foreach inst $queues {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    lassign [pin_access::pin_column $inst] lo hi

    # Step away from the pin channel, so that the channel only widens
    if {$hi - $x > [$box xMax] - $hi} {
        set outward 1
    } else {
        set outward -1
    }
    set step [expr {-$outward * $grid}]

    # Find the smallest move that clears the pins of tracks and straps
    set move 0
    while {![floorplan::tracks_clear [expr {$lo + $move}] [expr {$hi + $move}] $outward]
           || [pin_access::strap_gap [expr {$lo + $move}] [expr {$hi + $move}]] < $strap_clearance} {
        set move [expr {$move + $step}]
        if {abs($move) > $search_limit} {
            error "pin access: no place within [ord::dbu_to_microns $search_limit] um of $name clears its pins of the M5 tracks and straps"
        }
    }
    set before_strap [pin_access::strap_gap $lo $hi]
    if {$move == 0} {
        puts [format "pin access: %s stays at x %.3f um, pins clear of the M5 tracks and %.3f um from a strap" $name \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $before_strap]]
        continue
    }

    # Keep the floorplan's edge, channel and overlap rules
    set left [expr {[$box xMin] + $move - $core_x0}]
    set right [expr {$core_x1 - [$box xMax] - $move}]
    foreach gap [list $left $right] {
        if {$gap != 0 && $gap < $edge_clearance} {
            error [format "pin access: moving %s by %.3f um leaves it %.3f um from a core edge" $name \
                [ord::dbu_to_microns $move] [ord::dbu_to_microns $gap]]
        }
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set far [$other getBBox]
        if {[$far yMax] <= [$box yMin] || [$far yMin] >= [$box yMax]} {
            continue
        }
        if {[$far xMin] >= [$box xMax]} {
            set gap [expr {[$far xMin] - [$box xMax] - $move}]
            set facing [expr {$step < 0}]
        } else {
            set gap [expr {[$box xMin] + $move - [$far xMax]}]
            set facing [expr {$step > 0}]
        }
        if {$gap < 0 || ($facing && $gap < $channel)} {
            error [format "pin access: moving %s by %.3f um leaves %.3f um to %s" $name \
                [ord::dbu_to_microns $move] [ord::dbu_to_microns $gap] [$other getName]]
        }
    }

    # Keep the rows' halo clear of cells
    set west [expr {[$box xMin] + $move - $halo}]
    set east [expr {[$box xMax] + $move + $halo}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        set near [$cell getBBox]
        if {[$near xMin] < $east && [$near xMax] > $west && [$near yMin] < [$box yMax] + $halo && [$near yMax] > [$box yMin] - $halo} {
            error [format "pin access: moving %s by %.3f um brings %s into its halo" $name \
                [ord::dbu_to_microns $move] [$cell getName]]
        }
    }

    # Move it
    set old_left [$box xMin]
    set old_right [$box xMax]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $move}] [$box yMin]
    $inst setPlacementStatus $status
    puts [format "pin access: %s moved from x %.3f to %.3f um to clear its pins of the M5 tracks, strap gap %.3f to %.3f um" \
        $name [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$x + $move}]] [ord::dbu_to_microns $before_strap] \
        [ord::dbu_to_microns [pin_access::strap_gap [expr {$lo + $move}] [expr {$hi + $move}]]]]

    # Remove the supply vias that the move left off the macro's M4 pins
    set box [$inst getBBox]
    set dropped 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"
                    || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]
                    || [$wire xMin] < $old_left || [$wire xMax] > $old_right} {
                    continue
                }
                if {[$wire xMin] < [$box xMin] + $supply_inset || [$wire xMax] > [$box xMax] - $supply_inset} {
                    odb::dbSBox_destroy $wire
                    incr dropped
                }
            }
        }
    }
    if {$dropped > 0} {
        puts "pin access: removed $dropped M4 to M5 supply vias left outside $name"
    }
}
