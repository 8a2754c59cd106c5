# Setup repair at placement

# Bar the same cells as the flow's own repair steps
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup only, because hold needs the clock tree, then legalize again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
