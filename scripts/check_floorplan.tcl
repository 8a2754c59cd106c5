# Floorplan and scan check

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
if {[info exists ::env(FLOORPLAN_FAULT)]} {
    puts "check: applying $::env(FLOORPLAN_FAULT)"
    source $::env(FLOORPLAN_FAULT)
}
source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set faults {}
set checked 0

proc fault {text} {
    upvar #0 faults faults
    lappend faults $text
    puts "check: FAIL $text"
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc box {object} {
    set rect [$object getBBox]
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# Read the flow's settings
set settings {}
set config [open $::env(FLOW_DIR)/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

lassign [floorplan::core] x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set core_area [expr {$width * $height}]

# Sort the instances
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match TAPCELL* [$master getName]]} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}

# Outline and utilization
puts "check: outline and utilization"
set cell_area 0.0
foreach inst [concat $cells $taps] {
    lassign [box $inst] bx0 by0 bx1 by1
    set cell_area [expr {$cell_area + ($bx1 - $bx0) * ($by1 - $by0)}]
}
set macro_area 0.0
foreach inst $macros {
    lassign [box $inst] bx0 by0 bx1 by1
    set macro_area [expr {$macro_area + ($bx1 - $bx0) * ($by1 - $by0)}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$width / $height}]
puts [format "check: core %.2f x %.2f um, aspect %.3f, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $width $height $aspect $cell_area $macro_area $utilization]
if {abs($aspect - 1.6) > 0.05} {
    fault [format "aspect ratio %.3f, not 1.6 with the long edges north and south" $aspect]
}
if {$utilization > 70.0} {
    fault [format "placed utilization %.1f%% is over 70%%" $utilization]
}
incr checked

# Macros: pairs facing a shared channel, flush with the core edge or 14 um from it
puts "check: macro pairs and keep-outs"
set pairs {}
foreach port {0 1 2 3} {
    lassign [floorplan::queue_pair $port] left right y
    lappend pairs "port $port queue" $left $right $y $floorplan::queue_width
}
foreach pair {0 1 2 3} {
    lassign [floorplan::bank_pair $pair] left right y
    lappend pairs "bank pair $pair" $left $right $y $floorplan::bank_width
}
foreach {name left right y macro_width} $pairs {
    foreach {x orient} [list $left MY $right R0] {
        set found ""
        foreach inst $macros {
            lassign [box $inst] bx0 by0
            if {abs($bx0 - $x) < 0.01 && abs($by0 - $y) < 0.01} {
                set found $inst
            }
        }
        if {$found eq ""} {
            fault "$name: no macro at ([format %.3f $x], [format %.3f $y])"
        } elseif {[$found getOrient] ne $orient} {
            fault "$name: [$found getName] is [$found getOrient], not $orient, so its pins miss the channel"
        }
    }
    if {$right - $left - $macro_width < 10.0 - 0.001} {
        fault "$name: channel under 10 um"
    }
}
foreach inst $macros {
    lassign [box $inst] bx0 by0 bx1 by1
    foreach gap [list [expr {$bx0 - $x0}] [expr {$by0 - $y0}] [expr {$x1 - $bx1}] [expr {$y1 - $by1}]] {
        if {$gap > 0.001 && $gap < $floorplan::edge_clearance - 0.001} {
            fault "[$inst getName] lies [format %.2f $gap] um from a core edge, neither flush nor 14 um clear"
        }
    }
}
incr checked

# Keep-outs: no cell within the rows' halo of a macro
set halo [dict get $settings MACRO_ROWS_HALO_X]
set intruders 0
foreach inst $macros {
    lassign [box $inst] mx0 my0 mx1 my1
    foreach cell $cells {
        lassign [box $cell] bx0 by0 bx1 by1
        if {$bx0 < $mx1 + $halo && $mx0 - $halo < $bx1 && $by0 < $my1 + $halo && $my0 - $halo < $by1} {
            incr intruders
        }
    }
}
if {$intruders} {
    fault "$intruders cells lie within $halo um of a macro"
}
incr checked

# Taps: every cell within 30 um of a tap in its own row or a row beside it
puts "check: taps"
set rows {}
foreach tap $taps {
    lassign [box $tap] bx0 by0 bx1 by1
    dict lappend rows [expr {round($by0 / 0.27)}] [expr {($bx0 + $bx1) / 2}]
}
set far 0
set farthest 0.0
foreach cell $cells {
    lassign [box $cell] bx0 by0 bx1 by1
    set row [expr {round($by0 / 0.27)}]
    set centre [expr {($bx0 + $bx1) / 2}]
    set nearest 1e9
    foreach next [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {[dict exists $rows $next]} {
            foreach x [dict get $rows $next] {
                set nearest [expr {min($nearest, abs($x - $centre))}]
            }
        }
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > 30.0} {
        incr far
    }
}
puts [format "check: farthest cell %.1f um from a tap" $farthest]
if {$far} {
    fault "$far cells lie over 30 um from a tap"
}
incr checked

# Pins by edge
puts "check: pin sides"
set die [$block getDieArea]
set dx1 [um [$die xMax]]
set dy1 [um [$die yMax]]
proc pin_place {bterm} {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] \
                [[$shape getTechLayer] getName]]
        }
    }
    return {}
}
set lane_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set place [pin_place $bterm]
    if {$place eq ""} {
        fault "$name has no pin"
        continue
    }
    lassign $place px0 py0 px1 py1 layer
    set px [expr {($px0 + $px1) / 2}]
    set py [expr {($py0 + $py1) / 2}]
    set edge [expr {$py0 < 0.001 ? "south" : $py1 > $dy1 - 0.001 ? "north" : $px1 > $dx1 - 0.001 ? "east" : "west"}]
    if {[regexp {^pc(\d)_} $name -> port]} {
        set column_x0 [expr {$x0 + $width * $port / 4.0}]
        set column_x1 [expr {$x0 + $width * ($port + 1) / 4.0}]
        lassign [floorplan::queue_pair $port] left right
        if {$edge ne "south" || $px < $column_x0 || $px > $column_x1} {
            fault "$name is not on the south edge in port $port's column"
        } elseif {$px > $left && $px < $right + $floorplan::queue_width} {
            fault "$name lies under its queue pair, not beside it"
        }
    } elseif {[regexp {^(xb_|clk_core|rst_core_n)} $name]} {
        if {$edge ne "north"} {
            fault "$name is on the $edge edge, not the north"
        }
        if {[regexp {^xb_req_hdr\[(\d+)\]} $name -> bit]} {
            dict lappend lane_x [expr {$bit / 128}] $px
        }
        if {$name eq "clk_core" && abs($px - ($x0 + $x1) / 2) > 10.0} {
            fault "clk_core is [format %.1f [expr {$px - ($x0 + $x1) / 2}]] um from the middle of the north edge"
        }
    } elseif {[regexp {^(mgmt_|clk_mgmt|rst_mgmt_n|scan_)} $name]} {
        if {$edge ne "east" || $py < [floorplan::bank_top]} {
            fault "$name is not on the east edge above the east bank pair"
        }
    } else {
        fault "$name has no planned edge"
    }
    if {$edge eq "west"} {
        fault "$name is on the west edge"
    }
    if {$layer ni {M4 M5 M6 M7}} {
        fault "$name has its pin on $layer"
    }
}
set previous -1
foreach lane {0 1 2 3} {
    set xs [dict get $lane_x $lane]
    if {[tcl::mathfunc::min {*}$xs] < $previous} {
        fault "crossbar lane $lane is not east of lane [expr {$lane - 1}]"
    }
    set previous [tcl::mathfunc::max {*}$xs]
}
incr checked

# Routing layers of the flow and of the grid
puts "check: routing layers"
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
    fault "signal layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
            fault "signal net [$net getName] is routed before routing"
        }
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    # Via stacks leave pads on M3 and M4; the rails and straps must be M1, M2 and M5 to M9
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {![dict exists $layers $layer]} {
            fault "supply [$net getName] has no wires on $layer"
        }
    }
    foreach layer [dict keys $layers] {
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8 M9}} {
            fault "supply [$net getName] has wires on $layer"
        }
    }
}
incr checked

# Scan chains
puts "check: scan chains"
set synchronizers {}
set listing [open $::env(SYNTH_INSTANCES)]
foreach line [split [read $listing] \n] {
    lassign [split $line \t] path module
    if {$module in {pbr_sync pbr_reset_sync}} {
        lappend synchronizers "$path."
    }
}
close $listing

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc driven_by_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

# Follow a net back through the buffers and inverters that placement added
proc source_of {net} {
    while {$net ne "NULL" && ![driven_by_port $net]} {
        set inst [driver_of $net]
        if {$inst eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 64} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst [driver_of $net]
        if {$inst eq "NULL"} {
            return ""
        }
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

set on_chain {}
set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set length 0
    set inst [driver_of [source_of [$port getNet]]]
    while {1} {
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            fault "chain $chain reaches [expr {$inst eq "NULL" ? "no driver" : "[$inst getName] ([[$inst getMaster] getName])"}], not a scan flop"
            break
        }
        if {[dict exists $on_chain $inst]} {
            fault "chain $chain runs through [$inst getName] twice"
            break
        }
        dict set on_chain $inst $chain
        incr length
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $synchronizers {
            if {[string first $prefix $name] == 0} {
                fault "chain $chain holds synchronizer flop $name"
            }
        }
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$root ne [expr {$chain < 8 ? "clk_core" : "clk_mgmt"}]} {
            fault "chain $chain holds [$inst getName], clocked from '$root'"
        }
        set si [source_of [[$inst findITerm SI] getNet]]
        if {$si eq "NULL"} {
            fault "chain $chain breaks at [$inst getName]"
            break
        }
        if {[driven_by_port $si]} {
            set start [[lindex [$si getBTerms] 0] getName]
            if {$start ne "scan_in\[$chain\]"} {
                fault "chain $chain starts at $start"
            }
            break
        }
        set inst [driver_of $si]
    }
    lappend lengths $length
}
set unchained 0
set loose_enable 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|ICG)} $master] && [source_of [[$inst findITerm SE] getNet]] ne $scan_enable} {
        incr loose_enable
    }
    if {[string match SDFH* $master] && ![dict exists $on_chain $inst]} {
        incr unchained
    }
}
if {$unchained} {
    fault "$unchained scan flops are on no chain"
}
if {$loose_enable} {
    fault "$loose_enable scan flops or clock gates have their SE pin off scan_en"
}
set core_lengths [lrange $lengths 0 7]
if {[tcl::mathfunc::max {*}$core_lengths] > 1.1 * [tcl::mathfunc::min {*}$core_lengths]} {
    fault "clk_core chains are unbalanced: $core_lengths"
}
puts "check: chain lengths $lengths"
incr checked

if {[llength $faults]} {
    puts "check: [llength $faults] faults"
    exit 1
}
puts "check: $checked groups passed"
