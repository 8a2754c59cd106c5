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
# On placement estimates the planned trunk put the gates within 35 ps but left 260 ps of skew and
# 416 ps of latency at the registers, against 27 ps and 320 ps from the tree builder alone, so it stays off.
export CTS_TRUNK ?= 0
export TRUNK_MAX_SKEW = 10
# After the tree: late regional gates move up the trunk, early ones get a delay cell in front, and the
# registers below a gate that moved up get their arrival back from buffers after the gate.
export GATE_BALANCE ?= 1
export GATE_BALANCE_TOLERANCE = 12
export GATE_DELAY_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Repair margins in ps
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20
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
