# Global route preparation

source $::env(FLOW_DIR)/corner_repair.tcl

# Reserve a fifth of the horizontal tracks for detailed routing, in place of the platform's quarter.
# With a quarter, one track overflowed on three edges beside the bank pins, each with free tracks left.
foreach layer {M2 M4 M6} {
    set_global_routing_layer_adjustment $layer 0.2
}

# Replace the flow's repair step after global routing with the repair by corner, because the flow's
# single copy of the constraints would pad the output ports for hold against the slow clock arrival.
proc ::repair_timing_helper {args} {
    repair_by_corner {estimate_parasitics -global_routing} $::env(HOLD_SLACK_MARGIN)
}
