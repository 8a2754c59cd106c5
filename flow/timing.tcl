# Placed timing

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(PLACED_DEF)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set out $::env(PLACE_DIR)

read_sdc constraints/$::env(TIMING_MODE).sdc
estimate_parasitics -placement

set mode $::env(TIMING_MODE)
set report $out/timing_$mode.rpt
report_checks -path_delay max -group_path_count 3 -format full -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -format full -digits 1 >> $report
check_setup -verbose -unconstrained_endpoints >> $report
puts [format "timing: %-5s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps" $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
