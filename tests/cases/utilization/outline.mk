# Outline too large for the netlist
# A bad input for scripts/utilization.tcl, which must fail on it.
export CORE_AREA = 2.160 2.160 232.200 145.980
export DIE_AREA = 0.000 0.000 234.360 148.140
