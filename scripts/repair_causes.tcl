# Setup repair causes

set started [clock milliseconds]
set out $::env(REPAIR_DIR)
set removal_margin 30.0

proc fail {text} {
    puts "repair: FAIL $text"
    exit 1
}

proc elapsed {} {
    upvar #0 started started
    return [format "%.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Read the cell classes of the breakdown
set classes [dict create]
if {[catch {open $::env(REPAIR_INSTANCES)} stream]} {
    fail "cannot read $::env(REPAIR_INSTANCES)"
}
gets $stream header
if {$header ne "instance\tmaster\tclass\tarea_um2"} {
    fail "$::env(REPAIR_INSTANCES) is no breakdown instance table"
}
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master class area
    dict set classes [string map {\\ {}} $name] [list $class $area]
}
close $stream
puts "repair: [dict size $classes] classified cells from $::env(REPAIR_INSTANCES)"

# Read the routed layout, the slow corner and its parasitics
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(REPAIR_LIBS) {
    read_liberty $lib
}
read_def $::env(REPAIR_LAYOUT)
read_spef $::env(REPAIR_SPEF)
puts "repair: read $::env(REPAIR_LAYOUT) and $::env(REPAIR_SPEF), [elapsed]"

# Time the functional mode with the tree in place
# The constraints hold scan_en at 0 themselves.
set clock_tree_built 1
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "repair: worst setup slack %.1f ps at SS, [elapsed]" $worst]

# Names
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc class_of {name} {
    upvar #0 classes classes
    if {[dict exists $classes $name]} {
        return [lindex [dict get $classes $name] 0]
    }
    return macro
}

proc unit_of_name {name} {
    set parts [split $name .]
    if {[llength $parts] == 1} {
        return top
    }
    return [lindex $parts 0]
}

proc slack_of {pin} {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
        return ""
    }
    return $slack
}

proc signal_pins {inst direction} {
    set pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction == $direction"] {
        if {![sta::is_clock $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Cells that repair inserts, which the trace passes through
set inserted {setup_repair hold port_buffers}

# Walk back from a repair cell through inserted cells, along the input with the worst slack
proc original_driver {inst} {
    upvar #0 inserted inserted
    set cell $inst
    for {set steps 0} {$steps < 200} {incr steps} {
        set worst_pin ""
        set worst_slack ""
        foreach pin [signal_pins $cell input] {
            set slack [slack_of $pin]
            if {$worst_pin eq "" || ($slack ne "" && ($worst_slack eq "" || $slack < $worst_slack))} {
                set worst_pin $pin
                set worst_slack $slack
            }
        }
        if {$worst_pin eq ""} {
            return [list "" ""]
        }
        set net [get_nets -of_objects $worst_pin]
        if {$net eq ""} {
            return [list "" ""]
        }
        set driver ""
        foreach pin [get_pins -of_objects $net -filter "direction == output"] {
            set driver $pin
        }
        if {$driver eq ""} {
            set ports [get_ports -of_objects $net]
            if {[llength $ports]} {
                return [list port [get_full_name [lindex $ports 0]]]
            }
            return [list "" ""]
        }
        set cell [$driver instance]
        if {[class_of [plain [get_full_name $cell]]] ni $inserted} {
            return [list pin $driver]
        }
    }
    return [list "" ""]
}

# Count the loads of a driver with inserted cells taken out, as before repair
proc fanout_before_repair {driver} {
    upvar #0 inserted inserted
    set loads 0
    set pending [list [get_nets -of_objects $driver]]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        incr loads [llength [get_ports -of_objects $net]]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [$pin instance]
            if {[class_of [plain [get_full_name $cell]]] in $inserted} {
                foreach output [signal_pins $cell output] {
                    lappend pending [get_nets -of_objects $output]
                }
            } else {
                incr loads
            }
        }
    }
    return $loads
}

# Unit of a repair cell, from the first synthesized cell that it drives, else from its driver
proc unit_of_cell {inst fallback} {
    set pending [signal_pins $inst output]
    set seen [dict create]
    while {[llength $pending] && [dict size $seen] < 500} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [get_nets -of_objects $pin]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [$load instance]
            set name [plain [get_full_name $cell]]
            if {[class_of $name] in {function scan_swap macro}} {
                return [unit_of_name $name]
            }
            lappend pending {*}[signal_pins $cell output]
        }
    }
    return $fallback
}

# Path class of the worst setup path through a pin
proc path_class {pin} {
    set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        return [list unconstrained "" ""]
    }
    set start_pin [$path startpoint]
    set end_pin [$path endpoint]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    # Instance pins carry a slash in their names, ports do not.
    if {[string first / $start_name] < 0} {
        set class "from input port"
    } elseif {[string first / $end_name] < 0} {
        set class "to output port"
    } elseif {[class_of [plain [get_full_name [$end_pin instance]]]] eq "macro"} {
        set class "into SRAM"
    } elseif {[class_of [plain [get_full_name [$start_pin instance]]]] eq "macro"} {
        set class "from SRAM"
    } elseif {[unit_of_name [plain $start_name]] eq [unit_of_name [plain $end_name]]} {
        set class "within unit"
    } else {
        set class "across units"
    }
    return [list $class $start_name $end_name]
}

# Trace every setup repair cell
set table [open $out/repair_cells.tsv w]
puts $table "instance\tmaster\tarea_um2\tunit\tdriver\tdriver_fanout\tpath_class\tslack_ps\tstartpoint\tendpoint"
set traced 0
set fanouts [dict create]
set rows {}
foreach name [lsort [dict keys $classes]] {
    lassign [dict get $classes $name] class area
    if {$class ne "setup_repair"} {
        continue
    }
    set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {$inst eq ""} {
        fail "no cell $name in the timing graph"
    }
    set outputs [signal_pins $inst output]
    set slack ""
    foreach pin $outputs {
        set pin_slack [slack_of $pin]
        if {$pin_slack ne "" && ($slack eq "" || $pin_slack < $slack)} {
            set slack $pin_slack
        }
    }
    lassign [original_driver $inst] kind driver
    if {$kind eq "pin"} {
        set driver_name [plain [get_full_name $driver]]
        if {![dict exists $fanouts $driver_name]} {
            dict set fanouts $driver_name [fanout_before_repair $driver]
        }
        set fanout [dict get $fanouts $driver_name]
        set fallback [unit_of_name [plain $driver_name]]
    } elseif {$kind eq "port"} {
        set driver_name "port $driver"
        set fanout ""
        set fallback "input ports"
    } else {
        set driver_name "none"
        set fanout ""
        set fallback unknown
    }
    set unit [unit_of_cell $inst $fallback]
    lassign [path_class [lindex $outputs 0]] path start end
    set slack_text [expr {$slack eq "" ? "" : [format %.1f $slack]}]
    puts $table [join [list [plain $name] [get_property $inst ref_name] $area $unit [plain $driver_name] $fanout $path \
        $slack_text [plain $start] [plain $end]] \t]
    lappend rows [list $unit $path $area $slack [plain $driver_name] $fanout]
    if {[incr traced] % 500 == 0} {
        puts "repair: traced $traced repair cells, [elapsed]"
    }
}
close $table
puts "repair: traced $traced repair cells into $out/repair_cells.tsv, [elapsed]"

# Sum by unit and path class
set path_classes {"within unit" "across units" "from input port" "to output port" "into SRAM" "from SRAM" unconstrained}
set cells [dict create]
set areas [dict create]
set units [dict create]
foreach row $rows {
    lassign $row unit path area
    dict incr units $unit
    dict incr cells "$unit,$path"
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
}
puts [format "repair: %-17s %6s %8s  %s" unit cells um2 [join [lmap path $path_classes {format %16s $path}] ""]]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    set counts [lmap path $path_classes {
        format %16d [expr {[dict exists $cells "$unit,$path"] ? [dict get $cells "$unit,$path"] : 0}]
    }]
    puts [format "repair: %-17s %6d %8.1f  %s" $unit $count [dict get $areas $unit] [join $counts ""]]
}
set totals [lmap path $path_classes {
    set total 0
    foreach row $rows {
        if {[lindex $row 1] eq $path} {
            incr total
        }
    }
    format %16d $total
}]
puts [format "repair: %-17s %6d %8s  %s" total [llength $rows] "" [join $totals ""]]

# Rank the original drivers by the repair cells that serve them
set served [dict create]
set driver_area [dict create]
set driver_slack [dict create]
foreach row $rows {
    lassign $row unit path area slack driver fanout
    dict incr served $driver
    dict set driver_area $driver [expr {[dict exists $driver_area $driver] ? [dict get $driver_area $driver] + $area : $area}]
    if {$slack ne "" && (![dict exists $driver_slack $driver] || $slack < [dict get $driver_slack $driver])} {
        dict set driver_slack $driver $slack
    }
}
puts "repair: [dict size $served] original drivers, the 20 with most repair cells:"
foreach {driver count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $served] 0 39] {
    set fanout [expr {[dict exists $fanouts $driver] ? [dict get $fanouts $driver] : "-"}]
    set slack [expr {[dict exists $driver_slack $driver] ? [format %.1f [dict get $driver_slack $driver]] : "-"}]
    puts [format "repair:   %4d cells %6.1f um2 fanout %5s worst %7s ps  %s" $count [dict get $driver_area $driver] \
        $fanout $slack $driver]
}

# Count the cells on paths with slack to spare
set spare 0
set spare_area 0.0
foreach row $rows {
    lassign $row unit path area slack
    if {$slack ne "" && $slack > $removal_margin} {
        incr spare
        set spare_area [expr {$spare_area + $area}]
    }
}
puts [format "repair: %d repair cells (%.1f um2) sit on paths with over %.0f ps of setup slack" \
    $spare $spare_area $removal_margin]
foreach bound {0 10 20 30 50 100} {
    set below 0
    foreach row $rows {
        set slack [lindex $row 3]
        if {$slack ne "" && $slack <= $bound} {
            incr below
        }
    }
    puts "repair:   slack at most $bound ps: $below cells"
}

# Write the worst setup slack through every standard cell, for the threshold voltage estimate
set slacks [open $out/cell_slacks.tsv w]
puts $slacks "instance\tslack_ps"
foreach name [lsort [dict keys $classes]] {
    set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {$inst eq ""} {
        continue
    }
    set slack ""
    foreach pin [get_pins -of_objects $inst] {
        set pin_slack [slack_of $pin]
        if {$pin_slack ne "" && ($slack eq "" || $pin_slack < $slack)} {
            set slack $pin_slack
        }
    }
    puts $slacks "$name\t[expr {$slack eq "" ? "" : [format %.1f $slack]}]"
}
close $slacks
puts "repair: wrote $out/cell_slacks.tsv, [elapsed]"
