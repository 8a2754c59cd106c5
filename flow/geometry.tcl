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

# Queue pair of one port, centred in its column of a quarter core width, flush with the south edge.
# Gives the lower-left corners {left_x right_x y}: the left macro is MY, the right one R0.
# The outer pairs keep 14 um from the west and east edges, so that the rows beside them keep their taps.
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
    return [list $left [expr {$left + $queue_width + $queue_channel}] [snap $y0 $pin_track]]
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
