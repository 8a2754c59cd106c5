# Repair on the extracted routed layout with the router's own command

# Price area low against slack, and close the ends within reach where the worst stays missed
set_opt_config -area_per_period $::env(REPAIR_AREA_PER_PERIOD) -close_reachable 1

# Hold is padded only at the ends that miss the margin, as in tools/hold_repair.tcl
proc routed_repair {setup_margin hold_margin rules route_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds 4 -more_rounds \
        -extract_args [list -ext_model_file $rules] -route_args $route_args -skip_layers \
        -hold_args [list -hold_missed_only]
}

