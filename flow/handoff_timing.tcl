# Hand-off timing view at one corner

set started [clock milliseconds]
set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)

# Read the routed layout with this corner's libraries alone, so that no other corner's delays reach the view
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints with the tree in place
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again, because the port loads of the constraints are timed wrongly until then
read_spef $::env(HANDOFF_SPEF)
puts [format "handoff: %s at %s, setup WNS %.1f ps, hold WNS %.1f ps" $::env(HANDOFF_SDC) $corner \
    [worst_slack -max] [worst_slack -min]]

# Write the Liberty model, named as its file, or the standalone constraints
if {[file extension $view] eq ".lib"} {
    write_timing_model -library_name [file rootname [file tail $view]] -cell_name $::env(DESIGN_NAME) $view
} else {
    write_sdc -digits 4 $view
}
puts [format "handoff: wrote %s in %.1f s" $view [expr {([clock milliseconds] - $started) / 1000.0}]]
