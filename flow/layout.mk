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

# Scan hops whose capture clock arrives more than this after the launch at FF (ps) are reordered, with
# new hops no longer than the cap (um). SDFHx1's SI hold at FF, the 8 ps uncertainty, 5% OCV and the
# 5 ps margin leave about 24 ps, and each SI pin sits on the previous flop's functional QN net.
export SCAN_HOP_BOUND = 24
export SCAN_HOP_CAP = 15

# Repair margins in ps
export SETUP_SLACK_MARGIN = 0
# Hold is repaired on global routes to 5 ps, and after the tree only where it misses by more than 20 ps.
# Repaired to 5 ps on placement wires, 5,128 hold cells went in after the tree, and the routed layout
# kept a median of 31 ps of hold slack at FF through its hold cells.
export CTS_HOLD_MARGIN = -20
export HOLD_SLACK_MARGIN = 5
# Hold uncertainty at the SRAM clock pins during hold repair before routing. It takes the place of the
# constraints' 8 ps at those pins, so it adds 4 ps; 48 put hold cells into setup-critical address cones.
export SRAM_HOLD_UNCERTAINTY = 12
# SRAM clock pins run ahead of the registers on their nearest leaf by this offset at SS (ps), except the
# read clocks of the upper header queues, whose read address comes from the credit loop with little setup
export SRAM_CLOCK_OFFSET = 39
export SRAM_CLOCK_ON_TIME = u_queue*.u_upper.u_macro/rclk

# Routing: the repair after global routing goes by corner, as after the tree
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export SKIP_REPORT_METRICS = 1

# Repair on the extracted routed layout, margins in ps
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN = 5

# Hold repair may use the delay cells, which the flow bars elsewhere
export HOLD_DELAY_CELLS = */HB?xp67_ASAP7_75t_R

# Power and hold recovery after the routed repair
include $(dir $(lastword $(MAKEFILE_LIST)))recover.mk
