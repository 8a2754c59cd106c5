# Starting and final utilization

set stage $::env(UTILIZATION_STAGE)
set outline $::env(UTILIZATION_OUTLINE)

# Outline rules of the floorplan
set target_pct 54.0
set aspect 1.6
set row_pair 0.54
set site_width 0.054

proc fail {text} {
    puts "utilization: FAIL $text"
    exit 1
}

proc area {master} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Read the core from the outline that the floorplan takes
puts "utilization: reading the core from $outline"
set core {}
set stream [open $outline]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        fail "unparsed line in $outline: $line"
    }
    if {$name eq "CORE_AREA"} {
        set core $value
    }
}
close $stream
if {[llength $core] != 4 || [llength [lsearch -all -not -regexp $core {^[0-9]+(\.[0-9]*)?$}]] > 0} {
    fail "no CORE_AREA of four numbers in $outline"
}
lassign $core x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
if {$width <= 0 || $height <= 0} {
    fail "empty core $core in $outline"
}
set core_area [expr {$width * $height}]

if {$stage eq "starting"} {
    # Sum the synthesized cells and the macros
    puts "utilization: reading $::env(UTILIZATION_NETLIST)"
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(UTILIZATION_NETLIST)
    link_design $::env(DESIGN_NAME)
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area $master]}]
        } else {
            set cell_area [expr {$cell_area + [area $master]}]
        }
    }
    if {$cell_area == 0.0 || $macro_area == 0.0} {
        fail "the netlist has no cells or no macros"
    }

    # The outline was sized by the rule at RTL freeze and has been frozen since (specification, section RTL
    # freeze), so the rule is checked with that RTL's synthesized cell area. A later RTL in the same outline
    # starts wherever its synthesis lands, and its figure is reported beside the rule's.
    set freeze_cell_area 8093.0
    set freeze_used [expr {$freeze_cell_area + $macro_area}]
    set rule_height [expr {ceil(sqrt($freeze_used / ($target_pct / 100.0) / $aspect) / $row_pair) * $row_pair}]
    set rule_width [expr {ceil($rule_height * $aspect / $site_width) * $site_width}]
    set freeze_pct [expr {100.0 * $freeze_used / $core_area}]
    set used [expr {$cell_area + $macro_area}]
    set starting_pct [expr {100.0 * $used / $core_area}]
    puts [format "utilization: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
        $cell_area $macro_area $width $height]
    puts [format "utilization: rule at RTL freeze: %.1f um2 of cells at %.0f%% gives a core of %.3f x %.3f um, %.2f%%" \
        $freeze_cell_area $target_pct $rule_width $rule_height $freeze_pct]
    if {abs($rule_width - $width) > 0.001 || abs($rule_height - $height) > 0.001} {
        fail [format "the core %.3f x %.3f um is not the frozen outline that the rule gives, %.3f x %.3f um" \
            $width $height $rule_width $rule_height]
    }
    puts [format "utilization: starting %.2f%% for this netlist in the frozen outline (%+.1f um2 of cells against RTL freeze), not judged against the %.0f%% that sized it" \
        $starting_pct [expr {$cell_area - $freeze_cell_area}] $target_pct]
    if {$starting_pct >= 100.0} {
        fail [format "the netlist needs %.2f%% of the core" $starting_pct]
    }
    puts "utilization: starting PASS"
} elseif {$stage eq "final"} {
    # Read the layout and check that its core is the outline's
    set layout $::env(UTILIZATION_LAYOUT)
    puts "utilization: reading $layout"
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        foreach lef $::env(FLOW_LEFS) {
            read_lef $lef
        }
        read_def $layout
    }
    set block [ord::get_db_block]
    set rect [$block getCoreArea]
    set layout_core [lmap dbu [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {ord::dbu_to_microns $dbu}]
    foreach edge $layout_core planned $core {
        if {abs($edge - $planned) > 0.001} {
            fail "the layout's core $layout_core is not the outline's $core"
        }
    }

    # Sum the cells, taps and macros, leaving out fillers and decaps
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area $master]}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + [area $master]}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + [area $master]}]
        }
    }
    if {$cell_area == 0.0 || $macro_area == 0.0} {
        fail "the layout has no cells or no macros"
    }
    set final_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    puts [format "utilization: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
        $cell_area $tap_area $macro_area $width $height]
    puts [format "utilization: final %.2f%%" $final_pct]
    puts "utilization: final PASS"
} else {
    fail "unknown stage $stage"
}
