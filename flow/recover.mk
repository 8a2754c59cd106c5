# Didim-PBR settings of power and hold recovery on the routed layout

# Power recovery on the repaired route keeps this floor of own SS setup slack at every endpoint (ps), or
# the own worst slack if that is lower: above it the recovery first repairs setup and then takes every
# change back. The own setup timing read 2 to 9 ps below sign-off at SS on the recovered layouts.
export POWER_RECOVERY_FLOOR = 12
# Delay cells that hold recovery puts in place of a chain of hold cells, with their delay at FF under a
# light load (ps, the kit's Liberty less about 10%), and the own SS setup slack (ps) through a chain that
# lets hold recovery do so
export HOLD_DELAY_STEPS = HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 25 HB4xp67_ASAP7_75t_R 33
export HOLD_SWAP_SETUP = 80
# Hold recovery keeps the repair margin and this guard band of own FF hold slack (ps), and it keeps every
# hold cell whose fanout reaches an output port. On release 2.0's layout the own timing read up to
# 12.5 ps more hold slack than sign-off at a register and up to 14.9 ps at the crossbar request outputs,
# so the outputs are left out rather than the band raised for all 2,069 endpoints that recovery traces.
# The rest of the band allows for coupling, which neither timer models.
export HOLD_RECOVERY_GUARD = 13
# The routed hold repair after it keeps the margin and a narrower band. Under 30 ps of own slack the own
# timing read at most 6.7 ps more than sign-off on release 2.0's layout, and at most 3.8 ps under 20 ps.
export HOLD_REPAIR_GUARD = 7
# Room (ps) that hold recovery leaves on top of each removed cell's delay, for the routing that follows
export HOLD_RECOVERY_ROOM = 1
