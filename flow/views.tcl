# Routed timing of one mode at one corner

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(FINAL_DIR)

# Read the routed layout with this corner's libraries alone
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(ROUTED_DEF)

# Extract the wires, then read the mode's constraints with the tree in place
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst paths and the slack of each kind
set report $out/timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "views: %-5s %-4s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
