# Port slack of the routed netlist or of its Liberty model

set started [clock milliseconds]
set_thread_count $::env(HANDOFF_THREADS)
set view $::env(HANDOFF_PORT_VIEW)
set scene $::env(HANDOFF_SCENE)
set work $::env(HANDOFF_WORK)
set design $::env(DESIGN_NAME)
set harness ${design}_harness

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}

# Time the routed netlist with the mode's constraints, as the models were written, or with the same
# constraints resolved for the harness. The model is timed in the harness with the resolved ones.
if {$view eq "model"} {
    read_liberty $::env(HANDOFF_MODEL)
    read_verilog $work/ports_$scene.v
    link_design $harness
    read_sdc $work/ports_$scene.sdc
    set_propagated_clock [all_clocks]
} else {
    read_db $::env(HANDOFF_DB)
    read_spef $::env(HANDOFF_SPEF)
    set clock_tree_built 1
    read_sdc [expr {$view eq "flat" ? $::env(HANDOFF_SDC) : "$work/ports_$scene.sdc"}]
    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)
}
puts "handoff: $view $scene, [llength [get_ports *]] ports"

# Worst path from an input or to an output, as its slack and the arrival at the input after its driver
proc worst_path {port side delay} {
    set worst {none none}
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
            set arrival -
            if {$side eq "-from"} {
                set arrival [format %.2f [get_property [lindex [get_property $path points] 0] arrival]]
            }
            set worst [list [format %.2f $slack] $arrival]
        }
    }
    return $worst
}

# Setup and hold of every port in the groups, with the input arrivals
set records {}
foreach group $::env(HANDOFF_GROUPS) {
    set ports [get_ports ${group}_*]
    if {![llength $ports]} {
        puts "handoff: FAIL no port matches ${group}_*"
        exit 1
    }
    set count 0
    foreach port $ports {
        switch [get_property $port direction] {
            input { lassign {in -from} direction side }
            output { lassign {out -to} direction side }
            default { continue }
        }
        lassign [worst_path $port $side max] setup setup_arrival
        lassign [worst_path $port $side min] hold hold_arrival
        lappend records [join [list $group $direction [get_full_name $port] $setup $hold $setup_arrival $hold_arrival] \t]
        incr count
    }
    puts "handoff: $view $scene $group, $count ports"
}

# Write the slacks last, so that a session that fails leaves none
proc write_slacks {records} {
    set stream [open $::env(HANDOFF_SLACKS) w]
    puts $stream [join $records \n]
    close $stream
    puts [format "handoff: wrote %s in %.1f s" $::env(HANDOFF_SLACKS) [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

if {$view ne "flat"} {
    write_slacks $records
    exit
}

# Write a harness that holds the block as one cell, with the same port names
set directions {}
set bits {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set name [get_full_name $port]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name index]} {
        dict lappend bits $name $index
    }
    dict set directions $name $direction
}
set names [lsort [dict keys $directions]]
set stream [open $work/ports_$scene.v w]
puts $stream "module $harness ([join $names {, }]);"
foreach name $names {
    set range ""
    if {[dict exists $bits $name]} {
        set indices [dict get $bits $name]
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $stream "  [dict get $directions $name] $range$name;"
}
puts $stream "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $stream "endmodule"
close $stream

# Clock arrival at a pin, early and late, from a rising edge
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        puts "handoff: FAIL no rising arrival of $clock at $pin"
        exit 1
    }
    return [list $early $late]
}

# Resolve the port delays that count from a register's clock pin, which the harness lacks.
# A delay from the pin's arrival becomes a delay from the clock edge. Inputs add the launching arrival
# (late for max, early for min), and outputs take off the capturing one (early for max, late for min).
write_sdc -digits 6 $work/ports_${scene}_flat.sdc
set in [open $work/ports_${scene}_flat.sdc]
set out [open $work/ports_$scene.sdc w]
set resolved 0
set pattern {^(set_(input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
while {[gets $in line] >= 0} {
    if {[string match "current_design *" $line]} {
        continue
    }
    if {![regexp $pattern $line -> command kind value options pin ports]} {
        if {[string match "*-reference_pin*" $line]} {
            puts "handoff: FAIL cannot resolve: $line"
            exit 1
        }
        puts $out $line
        continue
    }
    if {[string match "*-clock_fall*" $options] || ![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
        puts "handoff: FAIL cannot resolve: $line"
        exit 1
    }
    lassign [clock_arrival $pin $clock] early late
    set sides [expr {[string match "*-max*" $options] ? "max" : [string match "*-min*" $options] ? "min" : "max min"}]
    regsub -all -- { -(max|min)} $options "" options
    foreach side $sides {
        if {$kind eq "input"} {
            set shift [expr {$side eq "max" ? $late : $early}]
        } else {
            set shift [expr {$side eq "max" ? -$early : -$late}]
        }
        puts $out "$command [format %.6f [expr {$value + $shift}]] $options -$side $ports"
        incr resolved
    }
}
close $in
close $out
puts "handoff: wrote $work/ports_$scene.v and $work/ports_$scene.sdc, $resolved port delays resolved"
write_slacks $records
