# Tightened clock limits
# A bad input for scripts/clock_report.tcl, which must fail on the insertion delay.

set max_insertion 100.0
