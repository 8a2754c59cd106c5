# Hand-off view comparison
# Usage: tclsh handoff_compare.tcl ?-outputs "PIN..." -models "SS.lib TT.lib FF.lib"? ?-abstract LEF -layout DEF?
#     ?-clock_pins "PIN..." -libraries "LIB..."? ?-slacks "SCENE FLAT RESOLVED MODEL ..."? ?-table FILE?
# A scene is a corner (ss) for the functional mode, or shift_ and a corner (shift_ss) for shift mode.

# Limits in ps, port by port, on model slack minus flat slack under the same constraints. A model above the flat
# slack is optimistic, the dangerous way. The driving cells of the constraints reach a model input later or earlier
# than the routed net, because the model pin's capacitance lumps the internal wire, and that moves the model's hold
# and setup slack by as much. This drive is taken off the input slacks and checked on its own. Measured at SS, TT
# and FF on three layouts, the rest was at most 2.4 ps optimistic and 2.5 ps pessimistic. The drive ran from -2.6
# to 8.5 ps, and its largest, at the scan inputs, grew from 5.2 ps as their internal wires changed.
set optimism_limit 3.0
set pessimism_limit 4.0
set drive_limit 15.0

set options [dict create -outputs {} -models {} -abstract {} -layout {} -clock_pins {} -libraries {} -slacks {} -table {}]
foreach {option value} $argv {
    if {![dict exists $options $option]} {
        puts "handoff: FAIL unknown option $option"
        exit 1
    }
    dict set options $option $value
}
set faults 0
set lines {}

proc fail {text} {
    puts "handoff: FAIL $text"
    exit 1
}

# Report a fault and go on
proc fault {text} {
    global faults lines
    puts "handoff: FAIL $text"
    lappend lines "FAIL $text"
    incr faults
}

proc note {text} {
    global lines
    puts "handoff: $text"
    lappend lines $text
}

proc read_file {path} {
    if {[catch {open $path} stream]} {
        fail "cannot read $path"
    }
    set text [read $stream]
    close $stream
    return $text
}

# Text of the group whose opening brace follows position start
proc group {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    for {set at $open} {$at < [string length $text]} {incr at} {
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" {
                if {[incr depth -1] == 0} {
                    return [string range $text $open $at]
                }
            }
        }
    }
    fail "unbalanced braces after position $start"
}

# Late clock-to-output at the least load, the larger of rise and fall, with its clock
# The model keeps early times in the groups with an sdf_cond, so those are skipped.
proc clock_to_output {text pin} {
    set at [string first "pin(\"$pin\")" $text]
    if {$at < 0} {
        fail "no pin $pin"
    }
    set body [group $text $at]
    set found {}
    set from 0
    while {[set at [string first "timing()" $body $from]] >= 0} {
        set arc [group $body $at]
        set from [expr {$at + [string length $arc]}]
        if {![regexp {timing_type\s*:\s*rising_edge} $arc] || [regexp {sdf_cond} $arc]} {
            continue
        }
        if {![regexp {related_pin\s*:\s*"([^"]+)"} $arc -> clock]} {
            fail "an arc of $pin has no related pin"
        }
        set delay {}
        foreach table {cell_rise cell_fall} {
            set pattern [string cat $table {\([^)]*\)\s*\{\s*values\("([-0-9.e]+)}]
            if {![regexp $pattern $arc -> value]} {
                fail "no $table values in an arc of $pin"
            }
            lappend delay $value
        }
        lappend found [list $clock [tcl::mathfunc::max {*}$delay]]
    }
    if {[llength $found] != 1} {
        fail "$pin has [llength $found] late arcs from a rising clock edge, not one"
    }
    return [lindex $found 0]
}

# Compare each output from the slowest model to the fastest
proc compare_corners {outputs models} {
    if {[llength $outputs] == 0 || [llength $models] < 2} {
        fail "name the outputs and at least two models"
    }
    set texts [lmap model $models { read_file $model }]
    note "clock-to-output of [join [lmap model $models { file tail $model }] {, }]"
    set late 0
    foreach pin $outputs {
        set delays {}
        set clocks {}
        foreach text $texts {
            lassign [clock_to_output $text $pin] clock delay
            lappend clocks $clock
            lappend delays $delay
        }
        note [format "  %-18s from %-9s %s ps" $pin [lindex $clocks 0] [join [lmap delay $delays {format %7.1f $delay}] ", "]]
        foreach slower [lrange $delays 0 end-1] faster [lrange $delays 1 end] {
            if {$faster >= $slower} {
                fault "$pin is no faster in a faster corner's model"
                incr late
                break
            }
        }
    }
    if {$late > 0} {
        fault "$late outputs out of corner order"
    } else {
        note "clock-to-output falls from each model to the next"
    }
}

# Each clock pin must stay a clock pin in every model, with its insertion and the arcs that hang on it
proc check_clock_pins {pins libraries} {
    if {![llength $pins] || ![llength $libraries]} {
        fail "name the clock pins and at least one model"
    }
    set before $::faults
    note "clock pins of the models, with the arcs related to each"
    foreach library $libraries {
        set text [read_file $library]
        set name [file tail $library]
        set counts {}
        foreach pin $pins {
            set at [string first "pin(\"$pin\")" $text]
            if {$at < 0} {
                fault "$name has no pin $pin"
                continue
            }
            set body [group $text $at]
            set arcs [regexp -all "related_pin\\s*:\\s*\"$pin\"" $text]
            lappend counts "$pin $arcs"
            if {![regexp {clock\s*:\s*true} $body]} {
                fault "$pin is no clock pin in $name"
            } elseif {![regexp {max_clock_tree_path} $body] || ![regexp {min_clock_tree_path} $body]} {
                fault "$pin has no clock insertion in $name"
            } elseif {$arcs == 0} {
                fault "no arc of $name is related to $pin"
            }
        }
        note [format "  %-28s %s" $name [join $counts {, }]]
    }
    if {$::faults == $before} {
        note "every model keeps [join $pins { and }] as clock pins"
    }
}

# Size, pins and obstructions of the LEF abstract, in microns from the die's lower left corner
proc read_abstract {path} {
    set size {}
    set origin {0 0}
    set directions {}
    set uses {}
    set shapes {}
    set blocked {}
    set pin ""
    set section ""
    set layer ""
    foreach line [split [read_file $path] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
            ORIGIN { set origin [lrange $words 1 2] }
            PIN {
                set pin [lindex $words 1]
                set section pin
                dict set uses $pin SIGNAL
                dict set directions $pin ""
            }
            DIRECTION { dict set directions $pin [lindex $words 1] }
            USE { dict set uses $pin [lindex $words 1] }
            OBS { set section obs }
            LAYER { set layer [lindex $words 1] }
            RECT {
                lassign [lrange $words 1 4] x1 y1 x2 y2
                lassign $origin dx dy
                set rect [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
                if {$section eq "pin"} {
                    dict lappend shapes $pin [list $layer {*}$rect]
                } elseif {$section eq "obs"} {
                    dict lappend blocked $layer $rect
                }
            }
            END {
                if {($section eq "pin" && [lindex $words 1] eq $pin) || ($section eq "obs" && [llength $words] == 1)} {
                    set section ""
                }
            }
        }
    }
    set pins {}
    foreach pin [dict keys $directions] {
        set pin_shapes [expr {[dict exists $shapes $pin] ? [dict get $shapes $pin] : {}}]
        dict set pins $pin [dict create direction [dict get $directions $pin] use [dict get $uses $pin] shapes $pin_shapes]
    }
    return [dict create size $size pins $pins blocked $blocked]
}

# Point of a pin shape in the die, for a pin placed at x y with its orientation
proc place_point {x y orient px py} {
    switch -- $orient {
        N  { list [expr {$px + $x}] [expr {$py + $y}] }
        S  { list [expr {$px - $x}] [expr {$py - $y}] }
        W  { list [expr {$px - $y}] [expr {$py + $x}] }
        E  { list [expr {$px + $y}] [expr {$py - $x}] }
        FN { list [expr {$px - $x}] [expr {$py + $y}] }
        FS { list [expr {$px + $x}] [expr {$py - $y}] }
        FW { list [expr {$px + $y}] [expr {$py + $x}] }
        FE { list [expr {$px - $y}] [expr {$py - $x}] }
        default { fail "unknown orientation $orient" }
    }
}

# Die, pins and wired layers of the routed DEF, in microns from the die's lower left corner
proc read_layout {path} {
    set layout [dict create units {} die {} pins {} layers {}]
    if {[catch {open $path} stream]} {
        fail "cannot read $path"
    }
    set section ""
    set statement ""
    set pins {}
    while {[gets $stream line] >= 0} {
        if {$section eq "NETS" || $section eq "SPECIALNETS"} {
            if {[regexp {^END (SPECIAL)?NETS} $line]} {
                set section ""
            } elseif {[regexp {(?:ROUTED|NEW|FIXED|COVER) (\w+)} $line -> layer]} {
                dict set layout layers $layer 1
            }
            continue
        }
        if {$section eq "PINS"} {
            if {[string match "END PINS*" $line]} {
                set section ""
                continue
            }
            append statement " " $line
            if {[string index [string trimright $line] end] eq ";"} {
                lappend pins $statement
                set statement ""
            }
            continue
        }
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            dict set layout units $units
        } elseif {[regexp {^DIEAREA (.*);} $line -> points]} {
            dict set layout die [regexp -all -inline {[-0-9]+} $points]
        } else {
            regexp {^(PINS|NETS|SPECIALNETS) } $line -> section
        }
    }
    close $stream
    set units [dict get $layout units]
    set die [dict get $layout die]
    if {$units eq "" || [llength $die] != 4 || ![llength $pins]} {
        fail "$path has no units, no rectangular die area or no pins"
    }
    lassign $die x0 y0

    foreach statement $pins {
        if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
            fail "unparsed pin in $path: [string range $statement 0 80]"
        }
        set name [string map {\\ {}} $name]
        set direction [expr {[regexp {\+ DIRECTION (\w+)} $statement -> word] ? $word : ""}]
        set use [expr {[regexp {\+ USE (\w+)} $statement -> word] ? $word : "SIGNAL"}]
        set shapes {}
        foreach port [lrange [split [regsub -all {\+ PORT} $statement \x01] \x01] 1 end] {
            if {![regexp {\+ (?:PLACED|FIXED|COVER) \( ([-0-9]+) ([-0-9]+) \) (\w+)} $port -> px py orient]} {
                fail "pin $name in $path is not placed"
            }
            foreach {-> layer x1 y1 x2 y2} [regexp -all -inline \
                    {\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* \( ([-0-9]+) ([-0-9]+) \) \( ([-0-9]+) ([-0-9]+) \)} $port] {
                lassign [place_point $x1 $y1 $orient $px $py] ax1 ay1
                lassign [place_point $x2 $y2 $orient $px $py] ax2 ay2
                set rect [lmap value [list [expr {min($ax1, $ax2) - $x0}] [expr {min($ay1, $ay2) - $y0}] \
                    [expr {max($ax1, $ax2) - $x0}] [expr {max($ay1, $ay2) - $y0}]] { expr {double($value) / $units} }]
                lappend shapes [list $layer {*}$rect]
            }
        }
        if {![llength $shapes]} {
            fail "pin $name in $path has no shape"
        }
        dict set layout pins $name [dict create direction $direction use $use shapes $shapes]
    }
    dict set layout size [lmap {low high} [list $x0 [lindex $die 2] $y0 [lindex $die 3]] { expr {double($high - $low) / $units} }]
    return $layout
}

proc near {a b tolerance} {
    expr {abs($a - $b) <= $tolerance}
}

# The abstract against the routed layout: size, pins, supplies and obstructions
proc compare_abstract {lef def} {
    set abstract [read_abstract $lef]
    set layout [read_layout $def]
    set tolerance [expr {1.0 / [dict get $layout units]}]
    note "abstract [file tail $lef] against [file tail $def], tolerance $tolerance um"
    set before $::faults

    lassign [dict get $layout size] width height
    if {[llength [dict get $abstract size]] != 2} {
        fault "the abstract has no SIZE"
    } else {
        lassign [dict get $abstract size] lef_width lef_height
        if {![near $width $lef_width $tolerance] || ![near $height $lef_height $tolerance]} {
            fault "SIZE $lef_width by $lef_height is not the die, $width by $height um"
        }
    }

    set lef_pins [dict get $abstract pins]
    set def_pins [dict get $layout pins]
    foreach name [dict keys $def_pins] {
        if {![dict exists $lef_pins $name]} {
            fault "pin $name of the layout is missing from the abstract"
            continue
        }
        set pin [dict get $def_pins $name]
        set lef_pin [dict get $lef_pins $name]
        foreach key {direction use} {
            if {[dict get $pin $key] ne [dict get $lef_pin $key]} {
                fault "pin $name is [string tolower [dict get $lef_pin $key]] in the abstract,\
                    [string tolower [dict get $pin $key]] in the layout"
            }
        }
        set shapes [lsort [dict get $pin shapes]]
        set lef_shapes [lsort [dict get $lef_pin shapes]]
        if {[llength $shapes] != [llength $lef_shapes]} {
            fault "pin $name has [llength $lef_shapes] shapes in the abstract, [llength $shapes] in the layout"
            continue
        }
        foreach shape $shapes lef_shape $lef_shapes {
            set same [expr {[lindex $shape 0] eq [lindex $lef_shape 0]}]
            foreach value [lrange $shape 1 end] lef_value [lrange $lef_shape 1 end] {
                set same [expr {$same && [near $value $lef_value $tolerance]}]
            }
            if {!$same} {
                set places [lmap item [list $lef_shape $shape] { format "%s %.3f %.3f %.3f %.3f" {*}$item }]
                fault "pin $name is at [lindex $places 0] in the abstract, [lindex $places 1] um in the layout"
                break
            }
        }
    }
    foreach name [dict keys $lef_pins] {
        if {![dict exists $def_pins $name]} {
            fault "pin $name of the abstract is not in the layout"
        }
    }

    set layers [lsort -dictionary [dict keys [dict get $layout layers]]]
    if {![llength $layers]} {
        fail "no wires found in $def"
    }

    # Supplies on the top wired layer
    set top [lindex $layers end]
    foreach use {POWER GROUND} {
        set supplies {}
        dict for {name pin} $lef_pins {
            if {[dict get $pin use] ne $use} {
                continue
            }
            set pin_layers [lsort -unique [lmap shape [dict get $pin shapes] { lindex $shape 0 }]]
            if {$top ni $pin_layers} {
                fault "supply pin $name is on $pin_layers, not on the top layer $top"
            }
            lappend supplies "$name on $pin_layers"
        }
        if {![llength $supplies]} {
            fault "the abstract has no [string tolower $use] pin"
        } else {
            note "  [string tolower $use] [join $supplies {, }]"
        }
    }

    # Every wired layer blocked over the whole die
    set blocked [dict get $abstract blocked]
    foreach layer $layers {
        set whole 0
        if {[dict exists $blocked $layer]} {
            foreach rect [dict get $blocked $layer] {
                lassign $rect x1 y1 x2 y2
                if {$x1 <= $tolerance && $y1 <= $tolerance && $x2 >= $width - $tolerance && $y2 >= $height - $tolerance} {
                    set whole 1
                }
            }
        }
        if {!$whole} {
            fault "layer $layer carries wires but is not blocked over the whole die"
        }
    }
    note "  [dict size $def_pins] pins, die $width by $height um, wires on [join $layers { }]"
    if {$::faults == $before} {
        note "the abstract matches the layout"
    }
}

# Slack of each port: port -> {group direction setup hold setup_arrival hold_arrival}
proc read_slacks {path} {
    set slacks {}
    foreach line [split [string trim [read_file $path]] \n] {
        if {[llength $line] != 7} {
            fail "unparsed line in $path: $line"
        }
        dict set slacks [lindex $line 2] [lreplace $line 2 2]
    }
    if {![dict size $slacks]} {
        fail "no slacks in $path"
    }
    return $slacks
}

# Least of the values that are timed, or none
proc least {values} {
    set timed [lsearch -all -inline -not -exact $values none]
    if {![llength $timed]} {
        return none
    }
    format %.2f [tcl::mathfunc::min {*}$timed]
}

# Value of the largest size, with its sign
proc largest {values} {
    if {![llength $values]} {
        return -
    }
    set found [lindex $values 0]
    foreach value $values {
        if {abs($value) > abs($found)} {
            set found $value
        }
    }
    format %+.2f $found
}

# Worst port of a group past a limit, as a fault
proc past_limit {label kind differences limit sign text} {
    set past {}
    foreach item $differences {
        lassign $item port value
        if {$sign * $value > $limit} {
            lappend past [list $port [expr {$sign * $value}]]
        }
    }
    if {[llength $past]} {
        lassign [lindex [lsort -real -decreasing -index 1 $past] 0] port value
        set count [llength $past]
        fault [format "%s: %s of the model is %.2f ps %s at %s (%d %s past %.1f ps)" $label $kind $value $text \
            $port $count [expr {$count == 1 ? "port" : "ports"}] $limit]
    }
}

# Model against flat netlist, by port group and scene
proc compare_slacks {scenes} {
    global optimism_limit pessimism_limit drive_limit
    note "Port slack in ps of the routed netlist (flat) with the mode's constraints, and of the model in the"
    note "harness with the same constraints resolved to clock edges. Credit is the flat slack that the resolved"
    note "constraints lose on the common clock path. Drive is how much later the driving cells reach the model's"
    note "inputs than the routed nets. A difference is model minus flat under the resolved constraints, with the"
    note "drive taken off, and the largest of the group's ports is shown."
    note [format "Limits: %.1f ps over zero, %.1f ps under, drive %.1f ps." $optimism_limit $pessimism_limit $drive_limit]
    set format "  %-5s %-4s %-5s %-6s %9s %9s %9s %10s %10s %11s %6s %10s %9s"
    note [format $format Group Side Mode Corner "Flat set" "Model set" "Flat hold" "Model hold" "Credit set" \
        "Credit hold" Drive "Setup diff" "Hold diff"]
    if {[llength $scenes] % 4} {
        fail "give each scene's flat, resolved and model slacks"
    }
    foreach {scene flat_path resolved_path model_path} $scenes {
        if {![regexp {^(?:(shift)_)?(ss|tt|ff)$} $scene -> mode corner]} {
            fail "unknown scene $scene"
        }
        set mode [expr {$mode eq "" ? "func" : $mode}]
        set corner [string toupper $corner]
        set views [lmap path [list $flat_path $resolved_path $model_path] { read_slacks $path }]
        lassign $views flat resolved model

        # Ports of each group and side, groups in the order of the flat slacks
        set groups {}
        set order {}
        dict for {port values} $flat {
            lassign $values group direction
            dict lappend groups [list $group $direction] $port
            if {$group ni $order} {
                lappend order $group
            }
        }
        foreach key [concat {*}[lmap group $order { list [list $group in] [list $group out] }]] {
            if {![dict exists $groups $key]} {
                continue
            }
            lassign $key group direction
            set ports [dict get $groups $key]
            set label "$group $direction, $mode at $corner"
            set missing {}
            foreach port $ports {
                if {![dict exists $resolved $port] || ![dict exists $model $port]} {
                    lappend missing $port
                }
            }
            if {[llength $missing]} {
                fault "$label: [join $missing {, }] missing from the resolved or the model's slacks"
                continue
            }
            set worst {}
            foreach view $views {
                lappend worst [least [lmap port $ports { lindex [dict get $view $port] 2 }]] \
                    [least [lmap port $ports { lindex [dict get $view $port] 3 }]]
            }
            lassign $worst flat_setup flat_hold resolved_setup resolved_hold model_setup model_hold

            # Differences port by port, from the input pins
            set setups {}
            set holds {}
            set drives {}
            foreach port $ports {
                lassign [dict get $resolved $port] - - setup hold setup_arrival hold_arrival
                lassign [dict get $model $port] - - model_port_setup model_port_hold model_setup_arrival model_hold_arrival
                set port_drives {}
                foreach kind {setup hold} sign {1 -1} routed [list $setup $hold] modelled [list $model_port_setup $model_port_hold] \
                        arrival [list $setup_arrival $hold_arrival] model_arrival [list $model_setup_arrival $model_hold_arrival] {
                    if {($routed eq "none") != ($modelled eq "none")} {
                        fault "$label: $kind at $port is timed in one view only"
                    }
                    if {"none" in [list $routed $modelled]} {
                        continue
                    }
                    set drive 0.0
                    if {$direction eq "in"} {
                        set drive [expr {$model_arrival - $arrival}]
                        lappend port_drives $drive
                    }
                    lappend ${kind}s [list $port [expr {$modelled - $routed + $sign * $drive}]]
                }
                if {[llength $port_drives]} {
                    lappend drives [list $port [largest $port_drives]]
                }
            }
            if {"none" in [list $flat_setup $flat_hold $model_setup $model_hold]} {
                fault "$label: not timed in every view"
            }
            set credits {}
            foreach flat_value [list $flat_setup $flat_hold] resolved_value [list $resolved_setup $resolved_hold] {
                if {"none" in [list $flat_value $resolved_value]} {
                    lappend credits -
                } else {
                    lappend credits [format %.2f [expr {$flat_value - $resolved_value}]]
                }
            }
            set drive [largest [lmap item $drives { lindex $item 1 }]]
            note [format $format $group $direction $mode $corner $flat_setup $model_setup $flat_hold $model_hold {*}$credits \
                [string trimleft $drive +] [largest [lmap item $setups { lindex $item 1 }]] \
                [largest [lmap item $holds { lindex $item 1 }]]]
            foreach kind {setup hold} differences [list $setups $holds] {
                past_limit $label $kind $differences $optimism_limit 1 optimistic
                past_limit $label $kind $differences $pessimism_limit -1 pessimistic
            }
            past_limit $label drive $drives $drive_limit 1 late
            past_limit $label drive $drives $drive_limit -1 early
        }
    }
}

# Run the checks that have their inputs
set ran 0
if {[dict get $options -models] ne ""} {
    compare_corners [dict get $options -outputs] [dict get $options -models]
    incr ran
}
if {[dict get $options -clock_pins] ne "" || [dict get $options -libraries] ne ""} {
    check_clock_pins [dict get $options -clock_pins] [dict get $options -libraries]
    incr ran
}
if {[dict get $options -abstract] ne "" || [dict get $options -layout] ne ""} {
    compare_abstract [dict get $options -abstract] [dict get $options -layout]
    incr ran
}
if {[dict get $options -slacks] ne ""} {
    compare_slacks [dict get $options -slacks]
    incr ran
}
if {!$ran} {
    fail "nothing to compare"
}

if {$faults > 0} {
    note "faults found: $faults, FAIL"
} else {
    note "every view agrees, PASS"
}
if {[dict get $options -table] ne ""} {
    set stream [open [dict get $options -table] w]
    puts $stream [join $lines \n]
    close $stream
}
exit [expr {$faults > 0}]
