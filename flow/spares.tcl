# Spare cells

set block [ord::get_db_block]

# Group of each region, gates first and scan flops last
set region_group {
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    INVx1_ASAP7_75t_R 2
    AO21x1_ASAP7_75t_R 1
    OA21x2_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 2
    SDFHx1_ASAP7_75t_R 2
}

# Group of the register port, with buffers that drive the east pins from it
set mgmt_group {
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    INVx1_ASAP7_75t_R 2
    AO21x1_ASAP7_75t_R 1
    OA21x2_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 2
    BUFx4f_ASAP7_75t_R 2
    BUFx8_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_R 2
}

# Follow a gated clock down through clock gates to its registers
proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend sinks {*}[register_sinks $gated]
            }
        } elseif {![$master isBlock]} {
            lappend sinks $inst
        }
    }
    return $sinks
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc in_rows {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc um {dbu} {
    return [format %.1f [ord::dbu_to_microns $dbu]]
}

# Add one group beside the registers of a clock net, tied low and joined to the scan chain
proc add_group {name clock_net sinks group} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    if {![llength $sinks]} {
        error "spares: the $name clock drives no register"
    }

    # Find the centroid of the registers
    set sum_x 0
    set sum_y 0
    foreach inst $sinks {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centroid_x [expr {$sum_x / [llength $sinks]}]
    set centroid_y [expr {$sum_y / [llength $sinks]}]

    # Take the chained scan flop nearest the centroid as the place to join the scan chain
    set anchor NULL
    set best 0
    foreach inst $sinks {
        if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}]
        if {$anchor eq "NULL" || $distance < $best} {
            set anchor $inst
            set best $distance
        }
    }
    if {$anchor eq "NULL"} {
        error "spares: no chained scan flop on the $name clock"
    }

    # Start from the centroid, or from the anchor flop where the centroid falls on a macro or its keep-out
    set x $centroid_x
    set y $centroid_y
    if {![in_rows $block $x $y]} {
        lassign [centre $anchor] x y
    }
    set x [expr {$x / $site_width * $site_width}]
    set y [expr {$y / $row_height * $row_height}]

    # Tie every spare input low from one tie cell of the group
    set number 0
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${name}_$number]
    incr number
    set tie_net [odb::dbNet_create $block spare_${name}_tielo]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]

    # Add the gates and flops
    set flops {}
    foreach {master_name count} $group {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master spare_${name}_$number]
            incr number
            lappend cells $inst
            if {[$master findMTerm CLK] ne "NULL"} {
                lappend flops $inst
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect $clock_net
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
        }
    }

    # Join the spare flops into the anchor's chain just ahead of it, with the anchor's scan enable
    # A scan flop off the chains or off scan_en fails the floorplan and scan flush checks, so the spares are stitched too.
    set scan_enable [[$anchor findITerm SE] getNet]
    set previous [[$anchor findITerm SI] getNet]
    foreach inst $flops {
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set previous [odb::dbNet_create $block [$inst getName]_qn]
        [$inst findITerm QN] connect $previous
    }
    [$anchor findITerm SI] disconnect
    [$anchor findITerm SI] connect $previous

    # Keep the gates and their nets from optimization
    # The flops stay free of it, because the tree builder stops at a sink that it may not touch.
    $tie_net setDoNotTouch 1
    foreach inst $cells {
        if {$inst ni $flops} {
            $inst setDoNotTouch 1
        }
    }

    # Line the group up on the row, centred on the start, and leave the rest to legalization
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {($x - $width / 2) / $site_width * $site_width}]
    foreach inst $cells {
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }

    # Report the group
    set area 0
    foreach inst $cells {
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set area [expr {$area / double([$db getDbuPerMicron]) ** 2}]
    puts [format "spares: %-5s %5d registers, centroid %s %s um, group at %s %s um, scan chain ahead of %s, %d cells, %.2f um2" \
        $name [llength $sinks] [um $centroid_x] [um $centroid_y] [um $x] [um $y] [$anchor getName] \
        [llength $cells] $area]
    return [list [llength $cells] $area $x $y]
}

# One group for each regional clock gate, on its gated clock
set total_cells 0
set total_area 0
foreach region {port0 port1 port2 port3 table vc} {
    set gate [$block findInst u_gate_$region.u_icg]
    if {$gate eq "NULL"} {
        error "spares: clock gate u_gate_$region.u_icg is missing"
    }
    set clock_net [[$gate findITerm GCLK] getNet]
    lassign [add_group $region $clock_net [register_sinks $clock_net] $region_group] cells area
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
}

# One group beside the register port, clocked from the clk_mgmt root ahead of the port's own clock gates, so
# that the tree builder balances its flops with the port's ungated registers
set mgmt_port [$block findBTerm clk_mgmt]
if {$mgmt_port eq "NULL" || [$mgmt_port getNet] eq "NULL"} {
    error "spares: no clk_mgmt net"
}
set clock_net [$mgmt_port getNet]
set sinks {}
foreach inst [register_sinks $clock_net] {
    if {[string first u_mgmt. [$inst getName]] == 0} {
        lappend sinks $inst
    }
}
lassign [add_group mgmt $clock_net $sinks $mgmt_group] cells area x y
incr total_cells $cells
set total_area [expr {$total_area + $area}]

# Reach from the group to the register port's pins on the east edge
set nearest ""
set farthest ""
foreach bterm [$block getBTerms] {
    if {![string match mgmt_* [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
    }
    if {$farthest eq "" || $distance > $farthest} {
        set farthest $distance
        set farthest_pin [$bterm getName]
    }
}
if {$farthest eq ""} {
    error "spares: no mgmt_ port"
}
puts "spares: mgmt  group [um $nearest] to [um $farthest] um from the mgmt_ pins, farthest $farthest_pin"
puts [format "spares: %d cells, %.2f um2 in seven groups" $total_cells $total_area]
