# Timing repair by corner

# Read the flow's constraints with the tree in place, for one corner
# mean_clock_arrival needs a corner once two are loaded. Each copy names its own, so that the ports
# count from that corner's mean clock arrival, as at sign-off, which times one corner at a time.
proc read_corner_constraints {corner parasitics} {
    set ::clock_tree_built 1
    set channel [open $::env(PROJECT_DIR)/constraints/func.sdc]
    set func [read $channel]
    close $channel
    set channel [open $::env(PROJECT_DIR)/constraints/flow.sdc]
    set flow [read $channel]
    close $channel
    set func [string map [list {[mean_clock_arrival clk_core]} "\[mean_clock_arrival clk_core $corner\]"] $func]
    set copy $::env(RESULTS_DIR)/constraints_$corner.sdc
    set channel [open $copy w]
    puts $channel [string map [list {source constraints/func.sdc} $func] $flow]
    close $channel
    uplevel #0 [list source $copy]
    set_propagated_clock [all_clocks]
    {*}$parasitics
    puts "repair: constraints for the $corner corner from $copy"
}

# Report each corner under its own constraints
proc report_corners {stage parasitics} {
    foreach corner {fast slow} {
        read_corner_constraints $corner $parasitics
        puts [format "%s: %-4s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}

# Move the hold side of the virtual clock's ports by the gap between the two corners' mean arrivals
# This lets fast-corner hold see the fast mean, as at sign-off, while setup keeps the slow one. Inputs
# then read that gap too early at the slow corner, which can only add hold cells there.
proc move_port_hold {parasitics} {
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_core fast]}]
    set_input_delay -clock vclk_xbar -min [expr {-$gap}] [concat $::port_inputs $::xbar_inputs]
    set_output_delay -clock vclk_xbar -min $gap [concat $::port_outputs $::xbar_outputs]
    {*}$parasitics
    puts [format "repair: port hold moved by %.1f ps" $gap]
}

# Widen the hold uncertainty at the SRAM clock pins for hold repair, or clear it again
proc sram_hold_margin {on} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "is_clock"]
    if {$on} {
        set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $pins
    } else {
        unset_clock_uncertainty -hold $pins
    }
}

# Repair setup under the slow corner's constraints, then hold with the ports moved
proc repair_by_corner {parasitics} {
    read_corner_constraints slow $parasitics
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

    move_port_hold $parasitics
    sram_hold_margin 1
    repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

    # Repair hold in the shift mode as well, where one scan clock drives both trees, so that the
    # crossings between the core and register-port trees are timed for hold there. Its clock takes
    # the place of both functional clocks until the functional constraints are read again.
    uplevel #0 [list source $::env(PROJECT_DIR)/constraints/shift.sdc]
    set_propagated_clock [all_clocks]
    {*}$parasitics
    sram_hold_margin 1
    puts "repair: shift mode constraints"
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    sram_hold_margin 0
    read_corner_constraints slow $parasitics

    # Mend the slew of the hold cells' wires
    repair_design
}
