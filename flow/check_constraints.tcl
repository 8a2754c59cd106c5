# Constraint check

# Read the constraints again and stop at any query that matches nothing, which the timer only warns of.
namespace eval unmatched {}

proc unmatched::query {command args} {
    set found [uplevel 1 [list ::unmatched::$command {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraints: '$command $args' matches nothing"
    }
    return $found
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
    rename ::$command ::unmatched::$command
    interp alias {} ::$command {} ::unmatched::query $command
}
set failed [catch {source $::env(FLOW_SDC_FILE)} message]
foreach command $queries {
    interp alias {} ::$command {}
    rename ::unmatched::$command ::$command
}
if {$failed} {
    error $message
}
puts "constraints: every query of $::env(FLOW_SDC_FILE) matches"
