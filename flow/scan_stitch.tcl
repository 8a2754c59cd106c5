# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Give the cells rough places first if the flow skipped placement because every pin was placed
set placed 0
set movable 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    incr movable
    if {[$inst isPlaced]} {
        incr placed
    }
}
if {$placed < $movable / 2} {
    puts "scan: rough placement of $movable cells for the chain order"
    global_placement -density $::env(PLACE_DENSITY) -overflow 0.3
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 64} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Order flops as a snake: across bands of the given height, alternating east and west
proc snake {flops band downward} {
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set row [expr {int(floor($y / $band))}]
        if {$downward} {
            set row [expr {-$row}]
        }
        set across [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $across $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Run down the west half of a strip and back up the east half, so that both chain ends lie north near the scan pins
proc strip_order {flops} {
    set by_x [lsort -real -index 0 [lmap inst $flops {list [lindex [location $inst] 0] $inst}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
    set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
    return [concat [snake $west 5.0 1] [snake $east 5.0 0]]
}

# Sort the scan flops by clock root
set core_flops {}
set mgmt_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    switch $root {
        clk_core { lappend core_flops $inst }
        clk_mgmt { lappend mgmt_flops $inst }
        default { error "scan: [$inst getName] is clocked from '$root', not from clk_core or clk_mgmt" }
    }
}

# Split the clk_core flops into eight strips of equal count, west to east
set chains {}
set by_x [lmap item [lsort -real -index 0 [lmap inst $core_flops {list [lindex [location $inst] 0] $inst}]] {lindex $item 1}]
set count [llength $by_x]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$count * $chain / 8}]
    set last [expr {$count * ($chain + 1) / 8 - 1}]
    lappend chains [strip_order [lrange $by_x $first $last]]
}
lappend chains [strip_order $mgmt_flops]

# The output net of a flop, made if nothing reads it
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in through SI and QN to a buffer on scan_out
# SDFH has only QN, so the chain inverts at every flop.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < 9} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [$block findNet "scan_in\[$chain\]"]
    foreach inst $flops {
        set iterm [$inst findITerm SI]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $previous
        set previous [output_net $inst]
    }

    set port_net [$block findNet "scan_out\[$chain\]"]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set out [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    $out setLocation {*}[[lindex $flops end] getLocation]
    $out setPlacementStatus PLACED
    [$out findITerm A] connect $previous
    [$out findITerm Y] connect $port_net
    puts "scan: chain $chain has [llength $flops] flops"
}
