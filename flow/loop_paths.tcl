# Credit loop paths at placement

# Read the placed design with the SS libraries
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(PLACED_DEF)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Time the functional mode with ideal clocks and wires estimated from the placement
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Collect the loop's registers by name
set reservations [get_cells -quiet {u_credit.u_reservations.*}]
set launches [get_cells -quiet {u_credit.lanes*u_lane.v1_valid*}]
set counters [get_cells -quiet {u_credit.u_counters.count_q*}]
foreach {name cells} [list reservation $reservations launch $launches counter $counters] {
    if {[llength $cells] == 0} {
        puts "loop: FAIL no $name registers found"
        exit 1
    }
    puts [format "loop: %d %s cells" [llength $cells] $name]
}

# Report the worst path of each kind
set report $::env(LOOP_REPORT)
set channel [open $report w]
close $channel
foreach {label from to} [list holder-to-launch $reservations $launches any-to-launch {} $launches \
                             any-to-counter {} $counters] {
    set select [list -to $to -path_delay max]
    if {$from ne ""} {
        lappend select -from $from
    }
    set paths [find_timing_paths {*}$select]
    if {[llength $paths] == 0} {
        puts "loop: FAIL no $label path"
        exit 1
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set pins [llength [get_property $path points]]
    puts [format "loop: %-17s slack %6.1f ps, %d pins from %s" $label [get_property $path slack] $pins $start]
    report_checks {*}$select -format full -digits 1 >> $report
}
