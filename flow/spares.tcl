# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Group of each region, gates first and scan flops last
set spare_group {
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
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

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

set total_cells 0
set total_area 0
foreach region {port0 port1 port2 port3 table vc} {
    set gate [$block findInst u_gate_$region.u_icg]
    if {$gate eq "NULL"} {
        error "spares: clock gate u_gate_$region.u_icg is missing"
    }
    set clock_net [[$gate findITerm GCLK] getNet]
    set sinks [register_sinks $clock_net]
    if {![llength $sinks]} {
        error "spares: u_gate_$region.u_icg drives no register"
    }

    # Find the centroid of the region's registers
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
        error "spares: no chained scan flop below u_gate_$region.u_icg"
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
    set tie [odb::dbInst_create $block $tie_master spare_${region}_$number]
    incr number
    set tie_net [odb::dbNet_create $block spare_${region}_tielo]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]

    # Add the gates and flops
    set flops {}
    foreach {master_name count} $spare_group {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master spare_${region}_$number]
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
    incr total_cells [llength $cells]
    set total_area [expr {$total_area + $area}]
    puts [format "spares: %-5s %5d registers, centroid %s %s um, group at %s %s um, scan chain ahead of %s, %d cells, %.2f um2" \
        $region [llength $sinks] [um $centroid_x] [um $centroid_y] [um $x] [um $y] [$anchor getName] \
        [llength $cells] $area]
}
puts [format "spares: %d cells, %.2f um2 in six groups" $total_cells $total_area]
