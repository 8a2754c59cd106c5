# Timing repair by corner

source $::env(HOLD_REPAIR_TCL)

# Read the flow's constraints with the tree in place, for one corner
# mean_clock_arrival needs a corner once two are loaded. Each copy names its own, so that the ports
# count from that corner's mean clock arrival, as at sign-off, which times one corner at a time.
# The flow's copy leaves scan_en free, the functional one holds it at 0 as sign-off does.
proc read_corner_constraints {corner parasitics {mode flow}} {
    set ::clock_tree_built 1
    set channel [open $::env(PROJECT_DIR)/constraints/func.sdc]
    set func [read $channel]
    close $channel
    set channel [open $::env(PROJECT_DIR)/constraints/flow.sdc]
    set flow [read $channel]
    close $channel
    set func [string map [list {[mean_clock_arrival clk_core]} "\[mean_clock_arrival clk_core $corner\]"] $func]

    # Time the crossbar and port-controller ports from the clk_core register nearest the mean arrival,
    # in place of vclk_xbar with one corner's mean as its latency. That register's arrival is right at
    # both corners, so FF hold at the ports is repaired against the FF mean and SS setup against the SS
    # mean in one session, without padding the inputs for a gap that only one corner has.
    set func [string map [list {-clock vclk_xbar} {{*}$core_reference}] $func]
    set func [string map [list "# Port-controller links" "set core_reference \[at_mean_arrival clk_core\]\n\n# Port-controller links"] $func]
    set copy $::env(RESULTS_DIR)/constraints_${mode}_$corner.sdc
    set channel [open $copy w]
    if {$mode eq "func"} {
        puts $channel $func
    } else {
        puts $channel [string map [list {source constraints/func.sdc} $func] $flow]
    }
    close $channel
    uplevel #0 [list source $copy]
    set_propagated_clock [all_clocks]
    {*}$parasitics
    puts "repair: constraints for the $corner corner from $copy"
}

# Report each corner under its own constraints
proc report_corners {stage parasitics {mode flow}} {
    foreach corner {fast slow} {
        read_corner_constraints $corner $parasitics $mode
        puts [format "%s: %-4s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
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

# Let hold repair use the delay cells, which the flow bars elsewhere. Each gives more delay for its area
# than a buffer and draws a small share of a buffer's power.
proc delay_cells {allowed} {
    set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    if {$allowed} {
        unset_dont_use $cells
    } else {
        set_dont_use $cells
    }
}

# Repair setup under the slow corner's constraints, then hold down to the given margin
proc repair_by_corner {parasitics hold_margin} {
    read_corner_constraints slow $parasitics
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

    # Repair hold with the SRAM margin
    sram_hold_margin 1
    delay_cells 1
    repair_hold $hold_margin -setup_margin $::env(SETUP_SLACK_MARGIN)

    # Repair hold in the shift mode as well, where one scan clock drives both trees, so that the
    # crossings between the core and register-port trees are timed for hold there. Its clock takes
    # the place of both functional clocks until the functional constraints are read again.
    uplevel #0 [list source $::env(PROJECT_DIR)/constraints/shift.sdc]
    set_propagated_clock [all_clocks]
    {*}$parasitics
    sram_hold_margin 1
    puts "repair: shift mode constraints"
    repair_hold $hold_margin
    delay_cells 0
    sram_hold_margin 0
    read_corner_constraints slow $parasitics

    # Mend the slew of the hold cells' wires
    repair_design
}
