# Cell breakdown by origin

set started [clock milliseconds]
set netlist $::env(BREAKDOWN_NETLIST)
set layout $::env(BREAKDOWN_LAYOUT)
# Setup repair rebuilds cones of logic (remap cells), which took up to 1.6% of the synthesized cells here.
set missing_limit_pct 3.0

proc fail {text} {
    puts "breakdown: FAIL $text"
    exit 1
}

proc area {master} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

if {[info exists ::env(BREAKDOWN_CSV)]} {
    file delete $::env(BREAKDOWN_CSV)
}
if {[info exists ::env(BREAKDOWN_INSTANCES)]} {
    file delete $::env(BREAKDOWN_INSTANCES)
}
set hold_limit ""
if {[info exists ::env(BREAKDOWN_HOLD_LIMIT)]} {
    set hold_limit $::env(BREAKDOWN_HOLD_LIMIT)
    if {![string is integer -strict $hold_limit] || $hold_limit < 0} {
        fail "hold cell limit $hold_limit is not a count"
    }
}

# Read the layout
puts "breakdown: reading $layout"
if {![file readable $layout]} {
    fail "cannot read $layout"
}
if {[file extension $layout] eq ".odb"} {
    set reading [list read_db $layout]
} else {
    set reading {}
    foreach lef $::env(FLOW_LEFS) {
        lappend reading [list read_lef $lef]
    }
    lappend reading [list read_def $layout]
    set reading [join $reading \n]
}
if {[catch {uplevel #0 $reading} message]} {
    fail "cannot read $layout: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $layout"
}

# Read the synthesized instances
# The layout escapes brackets in instance names and drops the Verilog escape, so the names are
# rewritten the same way before they are compared.
puts "breakdown: reading $netlist"
if {[catch {open $netlist} stream]} {
    fail "cannot read $netlist"
}
set text [read $stream]
close $stream
set headers [regexp -all -inline -line {^  (\w+) (\\?\S+) +\($} $text]
set closings [llength [regexp -all -inline -line {^  \);$} $text]]
if {[llength $headers] == 0} {
    fail "no instances in $netlist"
}
if {[llength $headers] / 3 != $closings} {
    fail "[expr {[llength $headers] / 3}] instance headers but $closings instance ends in $netlist"
}
unset text
set synthesized [dict create]
foreach {- master name} $headers {
    if {[string index $name 0] eq "\\"} {
        set name [string range $name 1 end]
    }
    dict set synthesized [string map {[ \\[ ] \\]} $name] $master
}
unset headers

# Sum the synthesized cells
set synth_cells 0
set synth_area 0.0
set synth_macros 0
dict for {name master_name} $synthesized {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no LEF master $master_name for $name in $netlist"
    }
    if {[$master isBlock]} {
        incr synth_macros
    } else {
        incr synth_cells
        set synth_area [expr {$synth_area + [area $master]}]
    }
}
puts [format "breakdown: synthesized netlist %d cells, %.1f um2, %d macros" $synth_cells $synth_area $synth_macros]

if {[info exists ::env(BREAKDOWN_FAULT)]} {
    puts "breakdown: applying $::env(BREAKDOWN_FAULT)"
    source $::env(BREAKDOWN_FAULT)
}

# Master kinds
proc is_fill {master} {
    return [expr {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc is_buffer {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc is_removable {master_name} {
    return [regexp {^(BUF|INV|CKINV|HB|TIEHI|TIELO)} $master_name]
}

# Cell function, without drive strength and threshold voltage
proc family {master_name} {
    if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name -> stem]} {
        return [regsub {_ASAP7_75t_[A-Z]+$} $master_name {}]
    }
    return [string map {CKINVDC INV} [regsub {^HB[0-9]+$} $stem BUF]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc drives_clock {inst} {
    upvar #0 clock_nets clock_nets
    foreach net [output_nets $inst] {
        if {[dict exists $clock_nets $net]} {
            return 1
        }
    }
    return 0
}

proc add_area {table key value} {
    upvar $table areas
    if {![dict exists $areas $key]} {
        dict set areas $key 0.0
    }
    dict set areas $key [expr {[dict get $areas $key] + $value}]
}

proc name_prefix {name} {
    if {[regexp {^[A-Za-z]+(_[A-Za-z]+)*} $name prefix]} {
        return $prefix
    }
    return $name
}

# Mark the clock nets: those the layout calls clock nets, and those traced from the clock ports
# through buffers, inverters and gates
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets $net 1
    }
}
set pending {}
foreach port {clk_core clk_mgmt clk_scan} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
    }
}
if {![llength $pending]} {
    fail "no clock port in the layout"
}
set traced [dict create]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $traced $net]} {
        continue
    }
    dict set traced $net 1
    dict set clock_nets $net 1
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_buffer $master] || [regexp {^ICG} [$master getName]]} {
            lappend pending {*}[output_nets $inst]
        }
    }
}
puts "breakdown: [dict size $clock_nets] clock nets"

# Mark the scan_en tree: buffers and inverters fed from the port through buffers alone
set scan_tree [dict create]
set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no scan_en port in the layout"
}
set pending [list [$bterm getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_buffer [$inst getMaster]] && ![dict exists $synthesized [$inst getName]]
            && ![dict exists $scan_tree $inst]} {
            dict set scan_tree $inst 1
            lappend pending {*}[output_nets $inst]
        }
    }
}

# Classify every cell
set classes {
    function     "function logic"
    scan_swap    "scan swap"
    taps_ties    "taps and ties"
    clock_tree   "clock tree"
    scan_en_tree "scan_en tree"
    setup_repair "setup repair"
    hold         "hold cells"
    port_buffers "port buffers"
    spare        "spare cells"
    other        "other"
}
foreach {class label} $classes {
    set count($class) 0
    set class_area($class) 0.0
    set prefixes($class) [dict create]
    set members($class) {}
}
set fill_cells 0
set fill_area 0.0
set macros 0
set macro_area 0.0
set layout_cells 0
set layout_area 0.0
set tap_cells 0
set tap_area 0.0
set resize_delta 0.0
set resized 0
set swap_delta 0.0
set others {}
set present [dict create]

foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set cell_area [area $master]
    if {[dict exists $synthesized $name]} {
        dict set present $name 1
    }
    if {[is_fill $master]} {
        incr fill_cells
        set fill_area [expr {$fill_area + $cell_area}]
        continue
    }
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr layout_cells
    set layout_area [expr {$layout_area + $cell_area}]
    set original ""
    if {[dict exists $synthesized $name]} {
        set original [dict get $synthesized $name]
    }

    # Pick the class, the first rule that fits
    # A spare group holds a tie cell of its own, so spare names are matched before the masters.
    if {$original eq "" && [regexp {^spare} $name]} {
        set class spare
    } elseif {[regexp {^(TAPCELL|TIEHI|TIELO)} $master_name]} {
        set class taps_ties
        if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
            incr tap_cells
            set tap_area [expr {$tap_area + $cell_area}]
        }
    } elseif {$original ne "" && [family $original] eq [family $master_name]} {
        set class function
        if {$original ne $master_name} {
            incr resized
            set resize_delta [expr {$resize_delta + $cell_area - [area [$db findMaster $original]]}]
        }
    } elseif {$original ne "" && [string match DFF* [family $original]] && [string match SDF* [family $master_name]]} {
        set class scan_swap
        set swap_delta [expr {$swap_delta + $cell_area - [area [$db findMaster $original]]}]
    } elseif {[regexp {^clk} $name]} {
        set class clock_tree
    } elseif {[is_buffer $master] && [drives_clock $inst]} {
        set class clock_tree
    } elseif {[dict exists $scan_tree $inst]} {
        set class scan_en_tree
    } elseif {$original eq "" && [regexp {^(rebuffer|split|clone|remap|gate_clone|load_slew|max_cap|max_length|wire)} $name]} {
        set class setup_repair
    } elseif {$original eq "" && [regexp {^hold} $name]} {
        set class hold
    } elseif {$original eq "" && [regexp {^(input|output)[0-9]+$} $name]} {
        set class port_buffers
    } elseif {$original eq "" && [regexp {^(HB|DLY)} $master_name]} {
        set class hold
    } else {
        set class other
        lappend others "$name ($master_name)"
    }
    incr count($class)
    lappend members($class) $inst
    set class_area($class) [expr {$class_area($class) + $cell_area}]
    if {$class eq "taps_ties"} {
        dict incr prefixes($class) [family $master_name]
    } elseif {$class ni {function scan_swap}} {
        dict incr prefixes($class) [name_prefix $name]
    }
}
if {$layout_cells == 0} {
    fail "no standard cells in $layout"
}

# Report the classes
set class_cells 0
set class_sum 0.0
foreach {class label} $classes {
    set class_cells [expr {$class_cells + $count($class)}]
    set class_sum [expr {$class_sum + $class_area($class)}]
    puts [format "breakdown: %-15s %7d cells %9.1f um2" $label $count($class) $class_area($class)]
}
puts [format "breakdown: %-15s %7d cells %9.1f um2" total $class_cells $class_sum]
puts [format "breakdown: without taps     %7d cells %9.1f um2" \
    [expr {$class_cells - $tap_cells}] [expr {$class_sum - $tap_area}]]
puts [format "breakdown: fill and decap   %7d cells %9.1f um2, not counted" $fill_cells $fill_area]
puts [format "breakdown: macros           %7d       %9.1f um2, not counted" $macros $macro_area]
puts [format "breakdown: resizing changed %d function cells by %+.1f um2, the scan swap added %+.1f um2" \
    $resized $resize_delta $swap_delta]
foreach {class label} $classes {
    if {[dict size $prefixes($class)] == 0} {
        continue
    }
    set parts {}
    foreach {prefix cells} [lsort -stride 2 -index 1 -integer -decreasing $prefixes($class)] {
        lappend parts "$prefix $cells"
    }
    puts "breakdown: $label by name: [join $parts {, }]"
}
if {[llength $others]} {
    puts "breakdown: first other cells: [join [lrange $others 0 19] {, }]"
}

# Trace a hold cell forward through buffers to the pins that it delays
proc hold_ends {inst} {
    set ends [dict create]
    set seen [dict create]
    set pending [output_nets $inst]
    while {[llength $pending] && [dict size $seen] < 500} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[llength [$net getBTerms]]} {
            dict set ends "output ports" 1
        }
        foreach iterm [loads_of $net] {
            set load [$iterm getInst]
            set master [$load getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                dict set ends "SRAM pins" 1
            } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
                switch -- $pin {
                    D {dict set ends "register D" 1}
                    SI {dict set ends "register SI" 1}
                    default {dict set ends "register $pin" 1}
                }
            } elseif {[regexp {^ICG} [$master getName]]} {
                dict set ends "clock gate $pin" 1
            } elseif {[is_buffer $master]} {
                lappend pending {*}[output_nets $load]
            } else {
                dict set ends "logic" 1
            }
        }
    }
    return [dict keys $ends]
}

# Find the unit of a repair cell from the first synthesized cell that it drives, else from its driver
proc unit_of {inst} {
    upvar #0 synthesized synthesized
    set seen [dict create]
    set pending [output_nets $inst]
    set ports 0
    while {[llength $pending] && [dict size $seen] < 500} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[llength [$net getBTerms]]} {
            set ports 1
        }
        foreach iterm [loads_of $net] {
            set load [$iterm getInst]
            if {[dict exists $synthesized [$load getName]]} {
                return [unit_name [$load getName]]
            }
            lappend pending {*}[output_nets $load]
        }
    }
    if {$ports} {
        return "output ports"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [driver_of [$iterm getNet]]
            if {$driver ne "" && [dict exists $synthesized [[$driver getInst] getName]]} {
                return [unit_name [[$driver getInst] getName]]
            }
        }
    }
    return "unknown"
}

proc unit_name {name} {
    set parts [split $name .]
    if {[llength $parts] == 1} {
        return top
    }
    return [lindex $parts 0]
}

# Sort the hold cells by the pins that they delay
set hold_only [dict create]
set hold_only_area [dict create]
set hold_any [dict create]
set hold_several 0
foreach inst $members(hold) {
    set ends [hold_ends $inst]
    foreach kind $ends {
        dict incr hold_any $kind
    }
    if {[llength $ends] == 1} {
        dict incr hold_only [lindex $ends 0]
        add_area hold_only_area [lindex $ends 0] [area [$inst getMaster]]
    } elseif {[llength $ends] == 0} {
        dict incr hold_only "no load"
        add_area hold_only_area "no load" [area [$inst getMaster]]
    } else {
        incr hold_several
    }
}
foreach {kind cells} [lsort -stride 2 -index 1 -integer -decreasing $hold_any] {
    set only [expr {[dict exists $hold_only $kind] ? [dict get $hold_only $kind] : 0}]
    set only_area [expr {[dict exists $hold_only_area $kind] ? [dict get $hold_only_area $kind] : 0.0}]
    puts [format "breakdown: hold cells into %-16s %6d only (%6.1f um2), %6d with other pins" \
        $kind $only $only_area [expr {$cells - $only}]]
}
puts "breakdown: hold cells into pins of several kinds $hold_several"
if {[dict exists $hold_only "no load"]} {
    puts "breakdown: hold cells without loads [dict get $hold_only {no load}]"
}

# Group the setup repair cells by unit
set setup_units [dict create]
set setup_unit_area [dict create]
foreach inst $members(setup_repair) {
    set unit [unit_of $inst]
    dict incr setup_units $unit
    add_area setup_unit_area $unit [area [$inst getMaster]]
}
foreach {unit cells} [lsort -stride 2 -index 1 -integer -decreasing $setup_units] {
    puts [format "breakdown: setup repair in %-14s %6d cells %8.1f um2" $unit $cells [dict get $setup_unit_area $unit]]
}

# Check the sums and the synthesized cells that the layout lacks
set status 0
if {$class_cells != $layout_cells || abs($class_sum - $layout_area) > 0.01} {
    puts [format "breakdown: FAIL the classes hold %d cells and %.1f um2, the layout %d cells and %.1f um2" \
        $class_cells $class_sum $layout_cells $layout_area]
    set status 1
}
# Repair may remove synthesized buffers and inverters, and the tie repair gives every pin a tie of
# its own, so only the other missing cells count against the limit.
set removed_buffers 0
set removed_logic {}
dict for {name master_name} $synthesized {
    if {[dict exists $present $name]} {
        continue
    }
    if {[is_removable $master_name]} {
        incr removed_buffers
    } else {
        lappend removed_logic $name
    }
}
set missing_pct [expr {100.0 * [llength $removed_logic] / [dict size $synthesized]}]
puts "breakdown: $removed_buffers synthesized buffers, inverters and ties are gone, as repair may remove them"
puts [format "breakdown: %d other synthesized cells are gone, %.2f%% of %d, at most %.1f%%" \
    [llength $removed_logic] $missing_pct [dict size $synthesized] $missing_limit_pct]
if {[llength $removed_logic]} {
    puts "breakdown: first gone: [join [lrange $removed_logic 0 9] {, }]"
}
if {$missing_pct > $missing_limit_pct} {
    puts [format "breakdown: FAIL %.2f%% of the synthesized cells are missing from the layout" $missing_pct]
    set status 1
}
if {$hold_limit ne "" && $count(hold) > $hold_limit} {
    puts "breakdown: FAIL $count(hold) hold cells, over the limit of $hold_limit"
    set status 1
}
if {$status} {
    exit 1
}

# Write the table
if {[info exists ::env(BREAKDOWN_CSV)]} {
    set csv [open $::env(BREAKDOWN_CSV) w]
    puts $csv "class,cells,area_um2"
    foreach {class label} $classes {
        puts $csv [format "%s,%d,%.3f" $class $count($class) $class_area($class)]
    }
    puts $csv [format "total,%d,%.3f" $class_cells $class_sum]
    close $csv
    puts "breakdown: wrote $::env(BREAKDOWN_CSV)"
}

# Write the class of every cell
if {[info exists ::env(BREAKDOWN_INSTANCES)]} {
    set listing [open $::env(BREAKDOWN_INSTANCES) w]
    puts $listing "instance\tmaster\tclass\tarea_um2"
    foreach {class label} $classes {
        foreach inst $members($class) {
            set master [$inst getMaster]
            puts $listing [format "%s\t%s\t%s\t%.4f" [$inst getName] [$master getName] $class [area $master]]
        }
    }
    close $listing
    puts "breakdown: wrote $::env(BREAKDOWN_INSTANCES)"
}
puts [format "breakdown: PASS in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
