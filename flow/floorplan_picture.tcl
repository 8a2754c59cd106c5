# Floorplan picture

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Highlight groups and legend colours
# The GUI draws each highlight group in a fixed colour, so the legend repeats that palette.
set regions {port0 port1 port2 port3 table vc}
array set group {port0 0 port1 4 port2 2 port3 3 table 7 vc 6 trunk 1}
array set shade {
    port0 #00ff00 port1 #ff0000 port2 #00ffff port3 #ff00ff
    table #0000ff vc #800080 trunk #ffff00
}

proc signal_inputs {inst} {
    set terms {}
    foreach term [$inst getITerms] {
        if {[$term getIoType] eq "INPUT" && [$term getSigType] in {SIGNAL CLOCK}} {
            lappend terms $term
        }
    }
    return $terms
}

proc driven_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

proc is_buffer {inst} {
    return [expr {[llength [signal_inputs $inst]] == 1 && [llength [driven_nets $inst]] == 1}]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc region_gate {region} {
    set gate [[ord::get_db_block] findInst u_gate_$region.u_icg]
    if {$gate eq "NULL"} {
        error "picture: no regional gate u_gate_$region.u_icg"
    }
    return $gate
}

# Walk up from each regional gate to the clk_core pin
# Only connectivity is followed, because the trunk cells are renamed whenever the tree is rebuilt.
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "picture: no clk_core pin with a net"
}
set root [$port getNet]
set trunk_nets {}
set trunk_cells {}
foreach region $regions {
    set net [[[region_gate $region] findITerm CLK] getNet]
    for {set depth 0} {$net ne $root} {incr depth} {
        set driver ""
        if {$net ne "NULL"} {
            foreach term [$net getITerms] {
                if {[$term getIoType] eq "OUTPUT"} {
                    set driver [$term getInst]
                }
            }
        }
        if {$driver eq "" || ![is_buffer $driver] || $depth > 64} {
            error "picture: u_gate_$region.u_icg is not fed from clk_core through buffers"
        }
        lappend trunk_nets $net
        lappend trunk_cells $driver
        set net [[lindex [signal_inputs $driver] 0] getNet]
    }
    lappend trunk_nets $root
}
set trunk_nets [lsort -unique $trunk_nets]
set trunk_cells [lsort -unique $trunk_cells]
puts "picture: trunk of [llength $trunk_cells] cells and [llength $trunk_nets] nets"

# Walk down from each gate through buffers and further clock gates to the registers and SRAMs
array set region_of {}
foreach region $regions {
    set nets [driven_nets [region_gate $region]]
    set sinks 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term getIoType] ne "INPUT" || [info exists region_of($inst)]} {
                continue
            }
            set region_of($inst) $region
            if {![$inst isBlock] && ([is_clock_gate $inst] || [is_buffer $inst])} {
                lappend nets {*}[driven_nets $inst]
            } else {
                incr sinks
            }
        }
    }
    if {!$sinks} {
        error "picture: u_gate_$region.u_icg clocks nothing"
    }
    puts "picture: $region has $sinks clock sinks"
}

# Give a block's logic the region that clocks more than half of its registers
array set clocked {}
array set clocked_in {}
foreach inst [$block getInsts] {
    set top [lindex [split [$inst getName] .] 0]
    foreach term [signal_inputs $inst] {
        if {[$term getSigType] eq "CLOCK"} {
            incr clocked($top)
            if {[info exists region_of($inst)]} {
                incr clocked_in($top,$region_of($inst))
            }
            break
        }
    }
}
array set block_region {}
foreach name [lsort [array names clocked_in]] {
    lassign [split $name ,] top region
    if {2 * $clocked_in($name) > $clocked($top)} {
        set block_region($top) $region
        puts "picture: logic of $top drawn as $region"
    }
}

# Draw cells, macros and outlines without wires, pins or physical cells
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

# Colour the regions, then the trunk on top
foreach inst [$block getInsts] {
    set top [lindex [split [$inst getName] .] 0]
    if {[info exists region_of($inst)]} {
        gui::highlight_inst [$inst getName] $group($region_of($inst))
    } elseif {[info exists block_region($top)] && [[$inst getMaster] getType] eq "CORE"} {
        gui::highlight_inst [$inst getName] $group($block_region($top))
    }
}
foreach inst $trunk_cells {
    gui::highlight_inst [$inst getName] $group(trunk)
}
foreach net $trunk_nets {
    gui::highlight_net [$net getName] $group(trunk)
}

# Mark the clock pin, the trunk cells and the regional gates
proc centre {box} {
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
lassign [centre [$port getBBox]] x y
gui::add_label $x [expr {$y - 3}] clk_core "right center" white 12
foreach inst $trunk_cells {
    lassign [centre [$inst getBBox]] x y
    gui::add_label $x $y "\u25cf" center $shade(trunk) 8
}
foreach region $regions {
    set gate [region_gate $region]
    gui::highlight_inst [$gate getName] $group(trunk)
    lassign [centre [$gate getBBox]] x y
    gui::add_label $x $y "\u25c6" center white 14
    gui::add_label [expr {$x + 2.5}] $y $region "left center" white 12
}

# Legend below the die, regions in the first row
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set x 4.0
foreach region $regions {
    gui::add_label $x -7 "\u25a0" "left center" $shade($region) 14
    gui::add_label [expr {$x + 5}] -7 $region "left center" white 12
    set x [expr {$x + 30}]
}
gui::add_label 4 -14 "\u25a0" "left center" $shade(trunk) 14
gui::add_label 9 -14 "clock trunk, \u25cf buffer" "left center" white 12
gui::add_label 84 -14 "\u25c6 regional gate" "left center" white 12
gui::add_label [expr {$width - 2}] -14 "make floorplan-picture" "right center" gray 10

save_image -area [list -3 -19 [expr {$width + 3}] [expr {$height + 3}]] -width 640 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
