# Hold repair with the router's own command

# Pad only the ends that miss the margin. By default the repair also keeps slack in hand at the ends
# near the margin, and three failing ends of a routed layout took 1,813 hold cells.
proc repair_hold {hold_margin args} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose {*}$args
}
