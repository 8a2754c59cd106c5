# Clock-to-output of the Liberty models by corner
# Usage: tclsh handoff_compare.tcl "OUTPUT..." SLOW.lib ... FAST.lib

lassign $argv outputs
set models [lrange $argv 1 end]

proc fail {text} {
    puts "handoff: FAIL $text"
    exit 1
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

# Read the models
if {[llength $outputs] == 0 || [llength $models] < 2} {
    fail "name the outputs and at least two models"
}
set texts {}
foreach model $models {
    set stream [open $model]
    lappend texts [read $stream]
    close $stream
    puts "handoff: read $model"
}

# Compare each output from the slowest model to the fastest
set faults 0
foreach pin $outputs {
    set delays {}
    set clocks {}
    foreach text $texts {
        lassign [clock_to_output $text $pin] clock delay
        lappend clocks $clock
        lappend delays $delay
    }
    puts [format "handoff: %-18s from %-9s %s ps" $pin [lindex $clocks 0] [join [lmap delay $delays {format %7.1f $delay}] ", "]]
    foreach slower [lrange $delays 0 end-1] faster [lrange $delays 1 end] {
        if {$faster >= $slower} {
            puts "handoff: FAIL $pin is no faster in a faster corner's model"
            incr faults
            break
        }
    }
}
if {$faults > 0} {
    puts "handoff: FAIL $faults outputs out of corner order"
    exit 1
}
puts "handoff: clock-to-output falls from each model to the next, PASS"
