# Abstract with a moved pin
# A bad input for flow/handoff_compare.tcl, which must fail on the place of pc0_valid.
# Usage: tclsh pin_moved.tcl GOOD.lef BAD.lef

lassign $argv good bad
set stream [open $good]
set lines [split [read $stream] \n]
close $stream

# Shift every shape of pc0_valid 1 um east, along the edge it sits on
set inside 0
set moved 0
set result {}
foreach line $lines {
    if {[string trim $line] eq "PIN pc0_valid"} {
        set inside 1
    } elseif {[string trim $line] eq "END pc0_valid"} {
        set inside 0
    } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
        set line [format "%s%.3f %s %.3f %s%s" $head [expr {$x1 + 1.0}] $y1 [expr {$x2 + 1.0}] $y2 $tail]
        incr moved
    }
    lappend result $line
}
if {!$moved} {
    puts "fault: no shape of pc0_valid in $good"
    exit 1
}

set stream [open $bad w]
puts -nonewline $stream [join $result \n]
close $stream
puts "fault: pc0_valid moved 1 um east in $bad"
