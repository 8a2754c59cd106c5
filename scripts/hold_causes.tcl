# Hold cell causes

set started [clock milliseconds]
set step $::env(CAUSES_STEP)
set corner $::env(CAUSES_CORNER)
set layout $::env(CAUSES_LAYOUT)
set signoff $::env(CAUSES_SIGNOFF)
set out $::env(CAUSES_DIR)
set project $::env(PROJECT_DIR)
set platform $::env(PLATFORM_DIR)
# Bound on capture minus launch clock arrival of a scan hop, in ps
set hop_bound 24.0

proc fail {text} {
    puts "causes: FAIL $text"
    exit 1
}

proc need {path what} {
    if {![file readable $path]} {
        fail "no $what at $path"
    }
}

proc elapsed {} {
    return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Check the inputs
if {$step ni {causes sram guard}} {
    fail "unknown step $step, expected causes, sram or guard"
}
need $layout "layout"
set spef $signoff/parasitics/$corner.spef
set reports {}
foreach mode {func shift} {
    dict set reports $mode $signoff/timing/$mode/$corner/sta.tsv
}
if {$step ne "guard"} {
    need $spef "sign-off parasitics"
}
if {$step ne "sram"} {
    dict for {mode report} $reports {
        need $report "sign-off timing of the $mode mode"
    }
}
foreach lib $::env(FLOW_LIBS) {
    need $lib "library"
}
file mkdir $out

# Read the endpoints that recovery acted on, each with the narrowest band of the steps that did
if {$step eq "guard"} {
    set acted $::env(CAUSES_ACTED)
    need $acted "record of the endpoints that recovery acted on"
    set channel [open $acted]
    set header [gets $channel]
    if {$header ne [join {endpoint band_ps step cell} \t]} {
        fail "$acted is not a recovery record: its header is '$header'"
    }
    set acted_band [dict create]
    set acted_steps [dict create]
    set last_step [dict create]
    set line_number 1
    while {[gets $channel line] >= 0} {
        incr line_number
        lassign [split $line \t] name band action cell
        if {[llength [split $line \t]] != 4 || ![string is double -strict $band]} {
            fail "line $line_number of $acted is not an endpoint, a band in ps, a step and a cell"
        }
        if {![dict exists $acted_band $name] || $band < [dict get $acted_band $name]} {
            dict set acted_band $name $band
        }
        dict set acted_steps $name $action 1
        dict set last_step $cell $action
    }
    close $channel
    if {![dict size $acted_band]} {
        fail "$acted lists no endpoints"
    }
    puts "causes: recovery record $acted, [dict size $acted_band] endpoints behind [dict size $last_step] cells"
}

# Read the layout at this corner
suppress_message STA 1212
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $layout"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts "causes: $step step at $corner, layout $layout read in [elapsed]"

# Database lookups
proc sta_name {inst} {
    return [string map {\\[ [ \\] ]} [$inst getName]]
}

proc area {master} {
    upvar #0 units units
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

proc is_buffer {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc is_register {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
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

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Timing queries, in ps
proc slack_of {pin} {
    set value [get_property $pin slack_min]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    if {[regexp "\\($clock \\^\\) r \[-0-9.:]+ f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc worst {args} {
    set values [lsearch -all -inline -not -exact $args ""]
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

proc percentile {values share} {
    if {![llength $values]} {
        return ""
    }
    set sorted [lsort -real $values]
    set index [expr {int(ceil($share / 100.0 * [llength $sorted])) - 1}]
    set index [expr {max(0, min($index, [llength $sorted] - 1))}]
    return [lindex $sorted $index]
}

proc ps {value} {
    if {$value eq ""} {
        return ""
    }
    return [format %.1f $value]
}

proc write_table {path header rows} {
    if {![llength $rows]} {
        fail "[file tail $path] came out empty"
    }
    set channel [open $path w]
    puts $channel [join $header \t]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
    puts "causes: wrote $path, [llength $rows] rows"
}

# Map each register and macro to the clock tree that reaches it
# The trace runs from both clock ports through buffers, inverters and clock gates, and a regional gate
# names the tree below it.
set region [dict create]
set pending {}
foreach port {clk_core clk_mgmt} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no $port port in the layout"
    }
    lappend pending [list [$bterm getNet] $port]
}
set traced [dict create]
while {[llength $pending]} {
    lassign [lindex $pending end] net label
    set pending [lreplace $pending end end]
    if {[dict exists $traced $net]} {
        continue
    }
    dict set traced $net 1
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_buffer $master] || [regexp {^ICG} [$master getName]]} {
            set below $label
            if {[regexp {^(u_gate_[A-Za-z0-9]+)\.} [$inst getName] -> gate] && [regexp {^ICG} [$master getName]]} {
                set below $gate
            }
            foreach next [output_nets $inst] {
                lappend pending [list $next $below]
            }
        } elseif {[is_register $master] || [$master isBlock]} {
            dict set region $inst $label
        }
    }
}
set sinks_by_region [dict create]
dict for {inst label} $region {
    dict incr sinks_by_region $label
}
set parts {}
foreach {label sinks} [lsort -stride 2 $sinks_by_region] {
    lappend parts "$label $sinks"
}
puts "causes: registers and macros by clock tree: [join $parts {, }]"

proc region_of {inst} {
    upvar #0 region region
    if {[dict exists $region $inst]} {
        return [dict get $region $inst]
    }
    return "unclocked"
}

# Registers and macros behind a logic pin, for its region
proc registers_behind {net} {
    set found [dict create]
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending] && [dict size $seen] < 300} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [loads_of $net] {
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[is_register $master] || [$master isBlock]} {
                dict set found $load 1
            } else {
                lappend pending {*}[output_nets $load]
            }
        }
    }
    return [dict keys $found]
}

# Trace a hold cell forward through buffers to the pins that it delays, as the cell breakdown does
# Each end is {kind instance pin}, with an empty instance for an output port.
proc hold_ends {inst} {
    set ends {}
    set seen [dict create]
    set pending [output_nets $inst]
    while {[llength $pending] && [dict size $seen] < 500} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            lappend ends [list "output port" "" [$bterm getName]]
        }
        foreach iterm [loads_of $net] {
            set load [$iterm getInst]
            set master [$load getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend ends [list "SRAM input" $load $pin]
            } elseif {[is_register $master]} {
                switch -- $pin {
                    D {lappend ends [list "register D" $load $pin]}
                    SI {lappend ends [list "register SI" $load $pin]}
                    default {lappend ends [list "register $pin" $load $pin]}
                }
            } elseif {[regexp {^ICG} [$master getName]]} {
                lappend ends [list "clock gate $pin" $load $pin]
            } elseif {[is_buffer $master]} {
                lappend pending {*}[output_nets $load]
            } else {
                lappend ends [list "logic" $load $pin]
            }
        }
    }
    return $ends
}

proc class_of {ends} {
    set kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
    if {![llength $kinds]} {
        return "no load"
    }
    if {[llength $kinds] > 1} {
        return "several"
    }
    return [lindex $kinds 0]
}

proc regions_of {ends} {
    set labels [dict create]
    foreach end $ends {
        lassign $end kind inst pin
        if {$inst eq ""} {
            dict set labels "output port" 1
        } elseif {$kind eq "logic" || [string match "clock gate*" $kind]} {
            foreach net [output_nets $inst] {
                foreach register [registers_behind $net] {
                    dict set labels [region_of $register] 1
                }
            }
        } else {
            dict set labels [region_of $inst] 1
        }
    }
    set labels [dict keys $labels]
    if {![llength $labels]} {
        return "none"
    }
    if {[llength $labels] > 1} {
        return "several"
    }
    return [lindex $labels 0]
}

# Collect the hold cells and the pins behind them
set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold} [$inst getName]]} {
        lappend hold_cells $inst
    }
}
if {![llength $hold_cells]} {
    fail "no hold cells in $layout"
}
set cell_ends [dict create]
set cells_at_pin [dict create]
set end_iterms [dict create]
foreach inst $hold_cells {
    set ends [hold_ends $inst]
    dict set cell_ends $inst $ends
    foreach end $ends {
        lassign $end kind load pin
        if {$load ne ""} {
            dict lappend cells_at_pin "[sta_name $load]/$pin" $inst
            dict set end_iterms "[sta_name $load]/$pin" [$load findITerm $pin]
        }
    }
}
puts "causes: [llength $hold_cells] hold cells traced to their pins in [elapsed]"

# Read the mode's constraints with the tree in place
set ::clock_tree_built 1
proc read_mode {mode} {
    upvar #0 project project
    if {$mode eq "func"} {
        read_sdc $project/constraints/func.sdc
    } else {
        # The shift constraints go over the functional ones, as the flow reads them, and its clock takes
        # the place of both functional clocks.
        uplevel #0 [list source $project/constraints/shift.sdc]
    }
    set_propagated_clock [all_clocks]
}

# Read the sign-off's hold slack of each endpoint, in ps
proc signoff_slacks {report} {
    set slacks [dict create]
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![string match "slack\tmin\t*" $line]} {
            continue
        }
        set fields [split $line \t]
        dict set slacks [lindex $fields 5] [expr {[lindex $fields 4] * 1000.0}]
    }
    close $channel
    if {![dict size $slacks]} {
        fail "no hold slack in $report"
    }
    return $slacks
}

proc endpoint_kind {name} {
    if {[string first / $name] < 0} {
        return "port"
    }
    set pin [lindex [split $name /] end]
    set cell [get_cells -quiet [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {[llength $cell] && [string match fake* [get_property $cell ref_name]]} {
        return "SRAM input"
    }
    switch -- $pin {
        D {return "register D"}
        SI {return "register SI"}
    }
    return "other"
}

# This session's hold slack at every endpoint that the sign-off timed
proc endpoint_slacks {names} {
    set slacks [dict create]
    foreach name $names {
        if {[string first / $name] < 0} {
            set object [get_ports -quiet $name]
        } else {
            set object [get_pins -quiet $name]
        }
        if {![llength $object]} {
            dict set slacks $name missing
        } else {
            dict set slacks $name [slack_of $object]
        }
    }
    return $slacks
}

# Difference percentiles, sign-off minus this session, negative where this session is more optimistic
proc difference_line {label differences own} {
    set between 0
    foreach value $own {
        incr between [expr {$value >= 5.0 && $value < 10.0}]
    }
    return [format "causes: %-28s %6d endpoints, sign-off minus own: 1%% %6.1f, 5%% %6.1f, median %6.1f, worst %6.1f ps, own slack 5 to 10 ps at %d" \
        $label [llength $differences] [percentile $differences 1] [percentile $differences 5] \
        [percentile $differences 50] [worst {*}$differences] $between]
}

# Time each SRAM clock pin against the registers that launch into its inputs
proc sram_rows {corner} {
    upvar #0 cells_at_pin cells_at_pin
    set rows {}
    foreach macro [get_cells -filter "ref_name =~ fake*" *] {
        set macro_name [get_full_name $macro]
        set inputs [get_pins -of_objects $macro -filter "direction == input && !is_clock"]
        foreach clock_pin [get_pins -of_objects $macro -filter "is_clock"] {
            set arrival [clock_arrival $clock_pin clk_core]

            # Keep the input pins that this clock pin checks
            set checked {}
            foreach pin $inputs {
                if {![catch {get_timing_edges -from $clock_pin -to $pin} edges] && [llength $edges]} {
                    lappend checked $pin
                }
            }
            if {![llength $checked]} {
                continue
            }

            # Arrivals at the registers that launch into those pins
            set launches {}
            foreach start [get_fanin -to $checked -startpoints_only] {
                if {[catch {get_property $start is_clock} is_clock] || !$is_clock} {
                    continue
                }
                if {[string match "$macro_name/*" [get_full_name $start]]} {
                    continue
                }
                set time [clock_arrival $start clk_core]
                if {$time ne ""} {
                    lappend launches $time
                }
            }

            # Worst hold slack and hold cells at those pins
            set slacks {}
            set cells [dict create]
            foreach pin $checked {
                lappend slacks [slack_of $pin]
                set name [get_full_name $pin]
                if {[dict exists $cells_at_pin $name]} {
                    foreach cell [dict get $cells_at_pin $name] {
                        dict set cells $cell 1
                    }
                }
            }
            set low ""
            set mean ""
            set high ""
            set minus_mean ""
            set minus_earliest ""
            if {[llength $launches]} {
                set low [tcl::mathfunc::min {*}$launches]
                set high [tcl::mathfunc::max {*}$launches]
                set mean [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]
                if {$arrival ne ""} {
                    set minus_mean [expr {$arrival - $mean}]
                    set minus_earliest [expr {$arrival - $low}]
                }
            }
            lappend rows [list $corner $macro_name [lindex [split [get_full_name $clock_pin] /] end] \
                [get_property $macro ref_name] [ps $arrival] [llength $launches] [ps $low] [ps $mean] [ps $high] \
                [ps $minus_mean] [ps $minus_earliest] [ps [worst {*}$slacks]] [llength $checked] [dict size $cells]]
        }
    }
    return $rows
}
set sram_header {corner macro clock_pin master arrival_ps launching_registers launch_min_ps launch_mean_ps
    launch_max_ps minus_mean_ps minus_earliest_ps worst_hold_ps input_pins hold_cells}

proc sram_summary {rows} {
    foreach row $rows {
        lassign $row corner macro pin master arrival launches low mean high minus_mean minus_earliest slack inputs cells
        puts [format "causes: %s %-36s %-5s arrival %6s ps, launch %6s to %6s ps (mean %6s), later than mean by %6s ps, worst hold %6s ps, %4d hold cells" \
            $corner $macro $pin $arrival $low $high $mean $minus_mean $slack $cells]
    }
}

# SRAM clock arrivals at a second corner, added to the table of the first
if {$step eq "sram"} {
    read_spef $spef
    read_mode func
    set rows [sram_rows $corner]
    set table $out/sram_clock.tsv
    set kept {}
    if {[file readable $table]} {
        set channel [open $table]
        gets $channel
        while {[gets $channel line] >= 0} {
            if {[lindex [split $line \t] 0] ne $corner} {
                lappend kept [split $line \t]
            }
        }
        close $channel
    }
    write_table $table $sram_header [concat $kept $rows]
    sram_summary $rows
    puts "causes: PASS sram step at $corner in [elapsed]"
    exit 0
}

# Own timing of the endpoints, with the flow's extraction and constraints, against the sign-off's
if {$step eq "guard"} {
    set ::env(RESULTS_DIR) $out
    source $platform/setRC.tcl
    set extract [list extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules]
    {*}$extract
    source $project/flow/corner_repair.tcl
    set same_spef [dict create]
    if {[file readable $out/endpoints.tsv]} {
        set channel [open $out/endpoints.tsv]
        gets $channel
        while {[gets $channel line] >= 0} {
            lassign [split $line \t] mode name slack
            dict set same_spef $mode,$name $slack
        }
        close $channel
    }
    set rows {}
    set lines {}
    set measured [dict create]
    foreach mode {func shift} {
        if {$mode eq "func"} {
            read_corner_constraints fast $extract func
        } else {
            uplevel #0 [list source $project/constraints/shift.sdc]
            set_propagated_clock [all_clocks]
            {*}$extract
        }
        set signed [signoff_slacks [dict get $reports $mode]]
        set own [endpoint_slacks [dict keys $signed]]
        set differences [dict create]
        set own_values [dict create]
        set engine [dict create]
        set unmatched 0
        dict for {name signoff_slack} $signed {
            set own_slack [dict get $own $name]
            set kind [endpoint_kind $name]
            if {$own_slack in {"" missing}} {
                incr unmatched
                lappend rows [list $mode $kind $name $own_slack [ps $signoff_slack] "" ""]
                continue
            }
            set difference [expr {$signoff_slack - $own_slack}]
            set reference ""
            if {[dict exists $same_spef $mode,$name] && [string is double -strict [dict get $same_spef $mode,$name]]} {
                set reference [dict get $same_spef $mode,$name]
                dict lappend engine all [expr {$signoff_slack - $reference}]
            }
            lappend rows [list $mode $kind $name [ps $own_slack] [ps $signoff_slack] [ps $difference] [ps $reference]]
            dict set measured $name $mode [list $own_slack $signoff_slack]
            foreach key [list all $kind] {
                dict lappend differences $key $difference
                dict lappend own_values $key $own_slack
            }
        }
        puts "causes: $mode mode, [dict size $signed] sign-off endpoints, $unmatched without own hold timing, in [elapsed]"
        foreach key [concat all [lsort [lsearch -all -inline -not -exact [dict keys $differences] all]]] {
            lappend lines [difference_line "$mode $key" [dict get $differences $key] [dict get $own_values $key]]
        }
        if {[dict exists $engine all]} {
            set values [dict get $engine all]
            lappend lines [format "causes: %-28s %6d endpoints, sign-off minus this tool on the sign-off parasitics: 1%% %6.1f, median %6.1f, 99%% %6.1f ps" \
                "$mode same parasitics" [llength $values] [percentile $values 1] [percentile $values 50] [percentile $values 99]]
        }
    }
    write_table $out/guard_band.tsv {mode kind endpoint own_ps signoff_ps signoff_minus_own_ps same_parasitics_ps} $rows
    foreach line $lines {
        puts $line
    }

    # Check that the cells which recovery left in place are in this layout, so that the record is its own
    set missing {}
    dict for {cell action} $last_step {
        if {$action in {"delay cell" "repair resized"} && [$block findInst $cell] eq "NULL"} {
            lappend missing $cell
        }
    }
    if {[llength $missing]} {
        fail "the recovery record $acted is not this layout's: [llength $missing] cells that recovery left in place are missing, first [lindex $missing 0]"
    }

    # Own minus sign-off hold slack at each endpoint that recovery acted on, the worse mode, against its band
    set acted_rows {}
    set over {}
    set untimed {}
    set widest ""
    dict for {name band} $acted_band {
        if {![dict exists $measured $name]} {
            lappend untimed $name
            continue
        }
        set excess ""
        set cells {}
        foreach mode {func shift} {
            set own_slack ""
            set signoff_slack ""
            if {[dict exists $measured $name $mode]} {
                lassign [dict get $measured $name $mode] own_slack signoff_slack
                set excess [tcl::mathfunc::max {*}[concat $excess [expr {$own_slack - $signoff_slack}]]]
            }
            lappend cells [ps $own_slack] [ps $signoff_slack]
        }
        set steps [join [dict keys [dict get $acted_steps $name]] ,]
        set row [list $name [ps $band] $steps {*}$cells [ps $excess] [expr {$excess > $band}]]
        lappend acted_rows $row
        if {$excess > $band} {
            lappend over $row
        }
        if {$widest eq "" || $excess - $band > [lindex $widest 7] - [lindex $widest 1]} {
            set widest $row
        }
    }
    write_table $out/acted_guard.tsv {endpoint band_ps steps func_own_ps func_signoff_ps shift_own_ps shift_signoff_ps
        own_minus_signoff_ps over_band} $acted_rows
    set bands [dict create]
    dict for {name band} $acted_band {
        dict incr bands [ps $band]
    }
    set parts {}
    foreach {band count} [lsort -stride 2 -real -decreasing $bands] {
        lappend parts "$count at $band ps"
    }
    puts "causes: recovery acted on [dict size $acted_band] endpoints ([join $parts {, }]), [llength $untimed] of them without hold slack in the own or the sign-off timing"
    puts [format "causes: nearest to its band: %s, own minus sign-off %s ps against %s ps (%s)" \
        [lindex $widest 0] [lindex $widest 7] [lindex $widest 1] [lindex $widest 2]]

    # The widest difference where recovery did not act, for the band's headroom
    set outside ""
    dict for {name modes} $measured {
        if {[dict exists $acted_band $name]} {
            continue
        }
        dict for {mode pair} $modes {
            set difference [expr {[lindex $pair 0] - [lindex $pair 1]}]
            if {$outside eq "" || $difference > [lindex $outside 1]} {
                set outside [list $name $difference [lindex $pair 0] $mode]
            }
        }
    }
    if {$outside ne ""} {
        puts [format "causes: widest where recovery did not act: %s, own minus sign-off %.1f ps at %.1f ps of own slack (%s)" \
            {*}$outside]
    }
    if {[llength $untimed]} {
        fail "[llength $untimed] endpoints that recovery acted on lack hold slack in the own or the sign-off timing, first [lindex $untimed 0]"
    }
    if {[llength $over]} {
        set worst [lindex [lsort -real -decreasing -index 7 $over] 0]
        fail [format "%d endpoints that recovery acted on read more own hold slack than sign-off by over their band, worst %s by %s ps against %s ps (%s), see %s" \
            [llength $over] [lindex $worst 0] [lindex $worst 7] [lindex $worst 1] [lindex $worst 2] $out/acted_guard.tsv]
    }
    puts "causes: PASS guard step in [elapsed]"
    exit 0
}

# Time the hold cells, the SRAM clocks and the scan hops on the sign-off's parasitics
read_spef $spef
set slack [dict create]
set pin_slack [dict create]
set endpoint_rows {}
foreach mode {func shift} {
    read_mode $mode
    puts "causes: $mode mode constraints read, hold WNS [ps [worst_slack -min]] ps, in [elapsed]"
    foreach inst $hold_cells {
        set name [sta_name $inst]
        set output [lindex [output_nets $inst] 0]
        set pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
            }
        }
        dict set slack $inst $mode [expr {$pin eq "" ? "" : [slack_of $pin]}]
    }

    # Slack at the pins behind the hold cells
    foreach name [dict keys $cells_at_pin] {
        dict set pin_slack $name $mode [slack_of [get_pins $name]]
    }

    # This tool's slack of the sign-off's endpoints on the same parasitics
    set signed [signoff_slacks [dict get $reports $mode]]
    dict for {name value} [endpoint_slacks [dict keys $signed]] {
        lappend endpoint_rows [list $mode $name [ps $value]]
    }

    if {$mode eq "func"} {
        set rows [sram_rows $corner]
        write_table $out/sram_clock.tsv $sram_header $rows
        sram_summary $rows
        continue
    }

    # Walk every scan hop back from the SI pin to the flop that launches it
    set hop_rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match SDF* [$master getName]]} {
            continue
        }
        set scan_in [$inst findITerm SI]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            continue
        }
        set net [$scan_in getNet]
        set cells {}
        set launch ""
        set launch_name ""
        for {set hops 0} {$hops < 50} {incr hops} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                if {[llength [$net getBTerms]]} {
                    set launch_name [[lindex [$net getBTerms] 0] getName]
                }
                break
            }
            set from [$driver getInst]
            if {[is_register [$from getMaster]]} {
                set launch $from
                set launch_name "[sta_name $from]/[[$driver getMTerm] getName]"
                break
            }
            if {![is_buffer [$from getMaster]]} {
                set launch_name "[sta_name $from] (logic)"
                break
            }
            if {[regexp {^hold} [$from getName]]} {
                lappend cells [$from getName]
            }
            set net [[input_iterm $from] getNet]
        }

        set capture_time [clock_arrival [get_pins [sta_name $inst]/CLK] clk_scan]
        set launch_time ""
        set length ""
        set launch_region "port"
        if {$launch ne ""} {
            set launch_time [clock_arrival [get_pins [sta_name $launch]/CLK] clk_scan]
            lassign [center $launch] x0 y0
            lassign [center $inst] x1 y1
            set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $units}]
            set launch_region [region_of $launch]
        }
        set capture_region [region_of $inst]
        set skew ""
        if {$launch_time ne "" && $capture_time ne ""} {
            set skew [expr {$capture_time - $launch_time}]
        }
        if {$launch eq ""} {
            set spread "from port or logic"
        } elseif {$launch_region eq $capture_region} {
            set spread "same tree"
        } elseif {"clk_mgmt" in [list $launch_region $capture_region]} {
            set spread "across clk_mgmt and clk_core"
        } else {
            set spread "across regional trees"
        }
        lappend hop_rows [list [sta_name $inst]/SI $launch_name [ps $launch_time] [ps $capture_time] [ps $skew] \
            [expr {$length eq "" ? "" : [format %.1f $length]}] [llength $cells] [join $cells ,] \
            [ps [slack_of [get_pins [sta_name $inst]/SI]]] $launch_region $capture_region $spread]
    }
    write_table $out/scan_hops.tsv {capture_pin launch_pin launch_ps capture_ps capture_minus_launch_ps length_um
        hold_cells hold_cell_names shift_hold_slack_ps launch_region capture_region spread} $hop_rows
}
set endpoint_table $out/endpoints.tsv
write_table $endpoint_table {mode endpoint slack_ps} $endpoint_rows

# Cell delay from input to output, the smaller edge
proc cell_delay {inst} {
    set input [input_iterm $inst]
    if {$input eq ""} {
        return ""
    }
    set name [sta_name $inst]
    set delays {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} {
            continue
        }
        set from $name/[[$input getMTerm] getName]
        set to $name/[[$output getMTerm] getName]
        if {[catch {get_timing_edges -from $from -to $to} edges]} {
            continue
        }
        foreach edge $edges {
            lappend delays [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
        }
    }
    return [worst {*}[lsearch -all -inline -regexp $delays {^-?[0-9.]+(e[-+]?[0-9]+)?$}]]
}
set delay [dict create]
foreach inst $hold_cells {
    dict set delay $inst [cell_delay $inst]
}

# Estimate which hold cells could go while every pin behind them keeps the given slack
# Each pin gives up the cells in series before it, shortest delay first, as far as its slack allows,
# and a cell goes only where every pin behind it gives it up. Wires and changed loads are left out.
set keeps {0 5 10}
set removable [dict create]
set chosen [dict create]
dict for {name iterm} $end_iterms {
    set chain {}
    set net [$iterm getNet]
    for {set hops 0} {$hops < 50 && $net ne "NULL"} {incr hops} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
            break
        }
        set from [$driver getInst]
        if {[dict exists $delay $from] && [dict get $delay $from] ne ""} {
            lappend chain [list $from [dict get $delay $from]]
        }
        set input [input_iterm $from]
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    set pin_worst [worst {*}[dict values [dict get $pin_slack $name]]]
    foreach keep $keeps {
        set budget [expr {$pin_worst eq "" ? 0.0 : $pin_worst - $keep}]
        foreach link [lsort -real -index 1 $chain] {
            lassign $link cell cell_delay
            if {$cell_delay > $budget} {
                break
            }
            set budget [expr {$budget - $cell_delay}]
            dict set chosen $keep $cell $name 1
        }
    }
}
foreach inst $hold_cells {
    set pins {}
    set ports 0
    foreach end [dict get $cell_ends $inst] {
        lassign $end kind load pin
        if {$load eq ""} {
            incr ports
        } else {
            lappend pins "[sta_name $load]/$pin"
        }
    }
    set pins [lsort -unique $pins]
    foreach keep $keeps {
        set given 0
        if {[dict exists $chosen $keep $inst]} {
            set given [dict size [dict get $chosen $keep $inst]]
        }
        dict set removable $inst $keep [expr {!$ports && [llength $pins] && $given == [llength $pins]}]
    }
}

# Write one row per hold cell
set cell_rows {}
set groups [dict create]
foreach inst $hold_cells {
    set master [$inst getMaster]
    set ends [dict get $cell_ends $inst]
    set class [class_of $ends]
    set tree [regions_of $ends]
    set func [dict get $slack $inst func]
    set shift [dict get $slack $inst shift]
    set worst_slack [worst $func $shift]
    set cell_delay [dict get $delay $inst]
    set without ""
    if {$worst_slack ne "" && $cell_delay ne ""} {
        set without [expr {$worst_slack - $cell_delay}]
    }
    set flags [lmap keep $keeps {dict get $removable $inst $keep}]
    set cell_area [area $master]
    lappend cell_rows [list [$inst getName] [$master getName] [format %.4f $cell_area] $class $tree \
        [ps $func] [ps $shift] [ps $worst_slack] [ps $cell_delay] [ps $without] [llength $ends] {*}$flags]
    foreach key [list "class\t$class" "region\t$tree" "class_region\t$class / $tree" "all\tall"] {
        dict lappend groups $key [list $cell_area $worst_slack $without $flags]
    }
}
write_table $out/hold_cells.tsv {cell master area_um2 class region func_slack_ps shift_slack_ps worst_slack_ps
    cell_delay_ps slack_without_ps ends removable_keep_0ps removable_keep_5ps removable_keep_10ps} $cell_rows

# Summarize by class and by region
set summary_rows {}
foreach key [lsort [dict keys $groups]] {
    set members [dict get $groups $key]
    set cell_area 0.0
    set slacks {}
    set over10 0
    set over20 0
    set over40 0
    set spare 0
    set gone {0 0 0}
    foreach member $members {
        lassign $member member_area member_slack member_without member_flags
        set gone [lmap count $gone flag $member_flags {expr {$count + $flag}}]
        set cell_area [expr {$cell_area + $member_area}]
        if {$member_slack ne ""} {
            lappend slacks $member_slack
            incr over10 [expr {$member_slack > 10.0}]
            incr over20 [expr {$member_slack > 20.0}]
            incr over40 [expr {$member_slack > 40.0}]
        }
        if {$member_without ne "" && $member_without > 0.0} {
            incr spare
        }
    }
    lassign [split $key \t] group label
    lappend summary_rows [list $group $label [llength $members] [format %.2f $cell_area] [ps [worst {*}$slacks]] \
        [ps [percentile $slacks 10]] [ps [percentile $slacks 50]] $over10 $over20 $over40 $spare {*}$gone]
}
write_table $out/hold_summary.tsv {group label cells area_um2 min_slack_ps p10_slack_ps median_slack_ps
    over_10ps over_20ps over_40ps positive_without_cell removable_keep_0ps removable_keep_5ps removable_keep_10ps} $summary_rows
foreach row $summary_rows {
    lassign $row group label cells cell_area low p10 median over10 over20 over40 spare gone0 gone5 gone10
    if {$group eq "class_region"} {
        continue
    }
    puts [format "causes: hold %-6s %-22s %5d cells %8.2f um2, slack min %6s p10 %6s median %6s ps, over 10/20/40 ps %5d %5d %5d, positive without the cell %5d, removable keeping 0/5/10 ps %5d %5d %5d" \
        $group $label $cells $cell_area $low $p10 $median $over10 $over20 $over40 $spare $gone0 $gone5 $gone10]
}

# Summarize the scan hops over the bound
set over {}
foreach row $hop_rows {
    set skew [lindex $row 4]
    if {$skew ne "" && $skew > $hop_bound} {
        lappend over $row
    }
}
set spreads [dict create]
set pairs [dict create]
set over_cells 0
foreach row $over {
    dict incr spreads [lindex $row 11]
    dict incr pairs "[lindex $row 9] -> [lindex $row 10]"
    incr over_cells [lindex $row 6]
}
set all_cells 0
foreach row $hop_rows {
    incr all_cells [lindex $row 6]
}
set skews [lsearch -all -inline -not -exact [lmap row $hop_rows {lindex $row 4}] ""]
puts [format "causes: scan %d hops with %d hold cells, capture minus launch median %s, 99%% %s, max %s ps" \
    [llength $hop_rows] $all_cells [ps [percentile $skews 50]] [ps [percentile $skews 99]] [ps [tcl::mathfunc::max {*}$skews]]]
puts [format "causes: scan %d hops over %.0f ps with %d hold cells" [llength $over] $hop_bound $over_cells]
foreach {spread hops} [lsort -stride 2 -index 1 -integer -decreasing $spreads] {
    puts "causes: scan over the bound, $spread: $hops hops"
}
foreach {pair hops} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 23] {
    puts "causes: scan over the bound, $pair: $hops hops"
}
puts "causes: PASS causes step at $corner in [elapsed]"
