# Didim-PBR settings of the clock tree, routing and final stages

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export PROJECT_DIR

# Clock tree: SRAM clocks off the tree, regional gates at their sinks, BUFx12 cells, skew bounded
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
# Planned trunk from the clk_core pin to the gates, in place of the tree builder's top (flow/trunk.tcl).
# Each regional gate stands 40% of the way from the trunk's centre to its region's centroid: at the
# centroids the port gates lay 60 to 100 um from the centre, which cost 15 to 20 ps of trunk, while the
# port subtrees have 40 ps to spare.
export GATE_PULL = 0.4
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TRUNK_DELAY_CELL = BUFx2_ASAP7_75t_R
export TRUNK_LAYER = M5
export TRUNK_STEP = 100
export TRUNK_HUB_RADIUS = 30
export TRUNK_TOLERANCE = 8

# Repair margins in ps
export SETUP_SLACK_MARGIN = 0
# Hold is repaired before routing to 5 ps only. With 20 ps, the routed layout's hold cells sat on paths
# with 20 to 60 ps of hold slack at FF, because routing lengthens the estimated data wires, and the
# repair after routing already holds every end to its own 5 ps.
export HOLD_SLACK_MARGIN = 5
# Hold uncertainty at the SRAM clock pins during hold repair is the constraints' 8 ps and 40 more,
# because the SRAM inputs read up to 48 ps less hold slack after extraction than on estimated wires.
export SRAM_HOLD_UNCERTAINTY = 12

# Routing: the repair after global routing goes by corner, as after the tree
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export SKIP_REPORT_METRICS = 1

# Repair on the extracted routed layout, margins in ps
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN = 5
