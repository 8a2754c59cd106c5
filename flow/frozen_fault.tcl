# Start DEF with a moved pin
# A bad start for the sign-off's frozen check, which must report the pin's new shape.
# Usage: tclsh frozen_fault.tcl GOOD.def BAD.def PIN

lassign $argv good bad pin
set stream [open $good]
set lines [split [read $stream] \n]
close $stream

# Move the pin 0.192 um (four M4 tracks) north along the east edge, under half the pin pitch there
set units 0
set inside 0
set current ""
set moved 0
set result {}
foreach line $lines {
    regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^\s*PINS\M} $line]} {
        set inside 1
    } elseif {[regexp {^\s*END PINS} $line]} {
        set inside 0
    } elseif {$inside && [regexp {^\s*- (\S+) } $line -> name]} {
        set current $name
    }
    if {$inside && $current eq $pin && [regexp {^(.*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$} $line -> head x y tail]} {
        set line "$head$x [expr {$y + round(0.192 * $units)}]$tail"
        incr moved
    }
    lappend result $line
}
if {!$units || $moved != 1} {
    puts "fault: found $moved placed shapes of $pin in $good, not one"
    exit 1
}

set stream [open $bad w]
puts -nonewline $stream [join $result \n]
close $stream
puts "fault: $pin moved 0.192 um north in $bad"
