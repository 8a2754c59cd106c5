# Timing closure on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/corner_repair.tcl
source $::env(ROUTED_REPAIR_TCL)

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set extract [list extract_parasitics -for_timing -ext_model_file $rules]
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed 1 -verbose 0]

# Extract first, so that the constraints take the mean clock arrival from the routed clock wires
{*}$extract
report_corners eco_before $extract func

# Repair setup and hold in the functional mode on extracted wires, with scan_en held at 0
read_corner_constraints slow $extract func
delay_cells 1
routed_repair $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $rules $route_args

# Repair hold in the shift mode, where one scan clock drives both trees
uplevel #0 [list source $::env(PROJECT_DIR)/constraints/shift.sdc]
set_propagated_clock [all_clocks]
{*}$extract
puts "eco: shift mode constraints"
routed_repair 0 $::env(ECO_HOLD_MARGIN) $rules $route_args
delay_cells 0

# Report again and save the repaired layout for the fill cells
report_corners eco_after $extract func
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
