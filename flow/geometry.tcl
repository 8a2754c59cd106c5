# Floorplan geometry

namespace eval floorplan {
    # Macro outlines from their LEF views (um)
    variable bank_width 16.72
    variable bank_height 42.0
    variable queue_width 8.36
    variable queue_height 33.6

    # Pin channel inside each pair, between the two facing pin edges
    variable bank_channel 10.0
    variable queue_channel 10.0

    # Bank row from the south core edge: the queues' 33.6 um and a 14.4 um lane for their outputs
    variable bank_row 48.0

    # Least distance of a macro from a core edge that it is not flush with
    variable edge_clearance 14.0

    # Narrowest gap between two bank pairs that still takes a tapped row piece and a route corridor
    variable least_bank_gap 8.0

    # Macro placement grids: the site in x, the M4 pin tracks in y
    variable site_width 0.054
    variable pin_track 0.048

    # Queue macro pin access. The nearest M5 track beyond the signal pin column on its channel side
    # must lie 12 to 18 nm from it and the next track on the other side at least 6 nm. A via on the
    # outer track then lands on the pin without reaching past it towards the macro's own M4 supply
    # pins, where the router otherwise left spacing and end-of-line faults. M5 straps keep 48 nm.
    variable outer_track_gap {0.012 0.018}
    variable inner_track_gap 0.006
    variable strap_clearance 0.048

    # M5 supply straps as flow/pdn.tcl lays them: first centre from the core edge, pitch, width, spacing
    variable strap_offset 0.300
    variable strap_pitch 5.4
    variable strap_width 0.12
    variable strap_spacing 0.072
}

# Core outline in um: x0 y0 x1 y1
proc floorplan::core {} {
    set rect [[ord::get_db_block] getCoreArea]
    return [list [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
                 [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
}

proc floorplan::snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Signal pin column of a macro master in its own coordinates (dbu)
proc floorplan::pin_column {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "floorplan: no master $master_name"
    }
    set lo inf
    set hi -inf
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set lo [expr {min($lo, [$box xMin])}]
                set hi [expr {max($hi, [$box xMax])}]
            }
        }
    }
    if {$hi - $lo > [ord::microns_to_dbu 0.1]} {
        error "floorplan: the signal pins of $master_name do not lie in one column"
    }
    return [list $lo $hi [$master getWidth]]
}

# Whether the M5 tracks clear the pin column lo..hi (dbu) whose channel lies towards outward (-1 or 1)
proc floorplan::tracks_clear {lo hi outward} {
    variable outer_track_gap
    variable inner_track_gap
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
    if {$grid eq "NULL"} {
        error "floorplan: no M5 tracks"
    }
    lassign [$grid getGridPatternX 0] origin count pitch
    set below [expr {$origin + (($lo - $origin) / $pitch) * $pitch}]
    set above [expr {$below + $pitch}]
    if {$below >= $lo || $above <= $hi} {
        return 0
    }
    if {$outward > 0} {
        lassign [list [expr {$above - $hi}] [expr {$lo - $below}]] outer inner
    } else {
        lassign [list [expr {$lo - $below}] [expr {$above - $hi}]] outer inner
    }
    lassign $outer_track_gap least most
    return [expr {$outer >= [ord::microns_to_dbu $least] && $outer <= [ord::microns_to_dbu $most]
                  && $inner >= [ord::microns_to_dbu $inner_track_gap]}]
}

# Gap from the column lo..hi (dbu) to the nearest M5 supply strap of the grid to come
proc floorplan::strap_gap {lo hi} {
    variable strap_offset
    variable strap_pitch
    variable strap_width
    variable strap_spacing
    set x0 [ord::microns_to_dbu [lindex [core] 0]]
    set pitch [ord::microns_to_dbu $strap_pitch]
    set width [ord::microns_to_dbu $strap_width]
    set gap inf
    foreach centre [list $strap_offset [expr {$strap_offset + $strap_width + $strap_spacing}]] {
        set first [expr {$x0 + [ord::microns_to_dbu $centre] - $width / 2}]
        set k [expr {($lo - $first) / $pitch}]
        foreach left [list [expr {$first + ($k - 1) * $pitch}] [expr {$first + $k * $pitch}] [expr {$first + ($k + 1) * $pitch}]] {
            set right [expr {$left + $width}]
            if {$right <= $lo} {
                set gap [expr {min($gap, $lo - $right)}]
            } elseif {$left >= $hi} {
                set gap [expr {min($gap, $left - $hi)}]
            } else {
                return 0
            }
        }
    }
    return $gap
}

# Least move in steps of direction (um) from x that clears the pin column of a queue macro
proc floorplan::pin_shift {x orient direction} {
    variable strap_clearance
    lassign [pin_column fakeregfile_128x64] lo hi width
    set outward -1
    if {$orient eq "MY"} {
        lassign [list [expr {$width - $hi}] [expr {$width - $lo}]] lo hi
        set outward 1
    }
    set x [ord::microns_to_dbu $x]
    set step [expr {$direction * [[ord::get_db_tech] getManufacturingGrid]}]
    set least_strap [ord::microns_to_dbu $strap_clearance]
    set shift 0
    while {![tracks_clear [expr {$x + $lo + $shift}] [expr {$x + $hi + $shift}] $outward]
           || [strap_gap [expr {$x + $lo + $shift}] [expr {$x + $hi + $shift}]] < $least_strap} {
        set shift [expr {$shift + $step}]
        if {abs($shift) > [ord::microns_to_dbu 1.0]} {
            error "floorplan: no place within 1 um of x [ord::dbu_to_microns $x] clears the queue macro pins"
        }
    }
    return [ord::dbu_to_microns $shift]
}

# Queue pair of one port, centred in its column of a quarter core width, flush with the south edge.
# Gives the lower-left corners {left_x right_x y}: the left macro is MY, the right one R0.
# The outer pairs keep 14 um from the west and east edges, so that the rows beside them keep their taps.
# Each macro then moves away from the channel until its pins clear the M5 tracks and straps, and a
# pair that this pushes too near a core edge is moved inward as a whole.
proc floorplan::queue_pair {port} {
    variable queue_width
    variable queue_channel
    variable edge_clearance
    variable site_width
    variable pin_track
    lassign [core] x0 y0 x1 y1
    set pair_width [expr {2 * $queue_width + $queue_channel}]
    set centre [expr {($x1 - $x0) * (2 * $port + 1) / 8.0}]
    set left [expr {$centre - $pair_width / 2}]
    set left [expr {min(max($left, $edge_clearance), $x1 - $x0 - $edge_clearance - $pair_width)}]
    set snapped [snap $left $site_width]
    if {$snapped < $edge_clearance} {
        set snapped [expr {$snapped + $site_width}]
    }
    set left [expr {$x0 + $snapped}]
    set centred $left

    # Clear the pins, keeping the edge distance
    for {set tries 0} {$tries < 8} {incr tries} {
        set right [expr {$left + $queue_width + $queue_channel}]
        set left_x [expr {$left + [pin_shift $left MY -1]}]
        set right_x [expr {$right + [pin_shift $right R0 1]}]
        set west [expr {$left_x - $x0 - $edge_clearance}]
        set east [expr {$x1 - $edge_clearance - $right_x - $queue_width}]
        if {$west < -1e-6} {
            set left [expr {$left - $west}]
        } elseif {$east < -1e-6} {
            set left [expr {$left + $east}]
        } else {
            set left_x [ord::dbu_to_microns [ord::microns_to_dbu $left_x]]
            set right_x [ord::dbu_to_microns [ord::microns_to_dbu $right_x]]
            variable pin_moves
            dict set pin_moves $port [list [expr {$left_x - $centred}] [expr {$right_x - $centred - $queue_width - $queue_channel}]]
            return [list $left_x $right_x [snap $y0 $pin_track]]
        }
    }
    error "floorplan: port $port queue pair finds no place that clears its pins and the core edges"
}

# Bank pair 0 to 3: the outer two flush with the west and east core edges, the inner two spaced evenly between.
proc floorplan::bank_pair {pair} {
    variable bank_width
    variable bank_channel
    variable bank_row
    variable least_bank_gap
    variable site_width
    variable pin_track
    lassign [core] x0 y0 x1 y1
    set pair_width [expr {2 * $bank_width + $bank_channel}]
    set gap [expr {($x1 - $x0 - 4 * $pair_width) / 3.0}]
    if {$gap < $least_bank_gap} {
        error [format "floorplan: the core is %.2f um wide, too narrow for four bank pairs (gap %.2f um)" [expr {$x1 - $x0}] $gap]
    }
    if {$pair == 3} {
        set left [expr {$x1 - $pair_width}]
    } else {
        set left [expr {$x0 + [snap [expr {$pair * ($pair_width + $gap)}] $site_width]}]
    }
    set right [expr {$left + $bank_width + $bank_channel}]
    return [list $left $right [snap [expr {$y0 + $bank_row}] $pin_track]]
}

# Top of the bank row, where the north band starts
proc floorplan::bank_top {} {
    variable bank_height
    return [expr {[lindex [bank_pair 0] 2] + $bank_height}]
}
