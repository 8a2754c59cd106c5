# Placed timing

# Read the placed design with the SS libraries
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(PLACED_DEF)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set out $::env(PLACE_DIR)

# Time one mode with ideal clocks and wires estimated from the placement
read_sdc constraints/$::env(TIMING_MODE).sdc
estimate_parasitics -placement

set mode $::env(TIMING_MODE)
set report $out/timing_$mode.rpt
report_checks -path_delay max -group_path_count 3 -format full -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -format full -digits 1 >> $report
check_setup -verbose -unconstrained_endpoints >> $report
puts [format "timing: %-5s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps" $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Failing endpoints by unit
set failing $out/failing_$mode.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1 > $failing
set channel [open $failing]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s.*\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> endpoint slack]} {
        set unit [lindex [split $endpoint ./] 0]
        incr count($unit)
        if {![info exists worst($unit)] || $slack < $worst($unit)} {
            set worst($unit) $slack
        }
    }
}
close $channel
foreach unit [lsort [array names count]] {
    puts [format "timing: %-5s %-14s %6d failing endpoints, worst %7.1f ps" $mode $unit $count($unit) $worst($unit)]
}
