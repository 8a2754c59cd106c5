Run r12: where release 1.1's hold and repair cells come from
===========================================================

Release 1.1's routed layout holds 70,096 cells without taps (10,206.3 um2). Before any
change to the flow, its hold cells, setup-repair cells, area and power were traced to
their causes on that layout, with the sign-off's own parasitics and figures of run
r11 (the clean checkout of ``f24e103``). Three make targets did it, each on the
release 1.1 build of run r11:

.. code-block:: text

   make hold-causes   CAUSES_LAYOUT=<r11>/eco1/final/didim_pbr.odb CAUSES_SIGNOFF=<r11>/signoff/eco1
   make power-by-class RECOVERY_LAYOUT=<r11>/eco1/final/didim_pbr.def RECOVERY_SIGNOFF=<r11>/signoff/eco1 \
                       RECOVERY_NETLIST=<r11>/synth/didim_pbr.v

``scripts/hold_causes.tcl`` times the layout at FF (one corner a session) on the
sign-off's SPEF, and matches the sign-off's endpoint hold slack within 0.3 ps on the
optimistic side (worst 7.1 ps against 7.17 ps). ``scripts/repair_causes.tcl`` times
it at SS on the sign-off's SPEF and reads 11.1 ps of setup slack against the
sign-off's 11.6 ps, on the same endpoint. ``scripts/power_by_class.py`` joins the
cell classes of ``scripts/cell_breakdown.tcl`` with the sign-off's power of each
instance on the workload run at TT.

Hold cells
----------

Each hold cell is counted by the pins it delays, with the worst hold slack at FF of
the paths through it over both modes (ps).

.. list-table::
   :header-rows: 1

   * - Pins delayed
     - Cells
     - Area (um2)
     - Slack min
     - 10%
     - Median
     - Over 20 ps
   * - Register D only
     - 3,770
     - 315.2
     - 7.6
     - 27.3
     - 33.0
     - 3,709
   * - Register SI only
     - 2,079
     - 161.0
     - 9.9
     - 22.3
     - 28.2
     - 1,982
   * - SRAM inputs only
     - 2,141
     - 187.1
     - 20.8
     - 25.1
     - 32.1
     - 2,141
   * - Logic, output ports
     - 114
     - 9.5
     - 27.8
     - 30.6
     - 39.0
     - 114
   * - Several kinds
     - 174
     - 13.7
     - 7.1
     - 24.8
     - 32.3
     - 170
   * - All
     - 8,278
     - 686.4
     - 7.1
     - 24.8
     - 31.6
     - 8,116

By clock region the medians lie between 27.7 ps (table) and 34.3 ps (the ungated
``clk_core`` registers), and only the 62 cells of ``clk_mgmt`` sit near the margin
(median 12.5 ps). The hold cells are 4,247 BUFx2, 3,084 BUFx4, 480 HB1xp67 and 460
HB2xp67.

The cells came from the hold repair after the clock tree, which inserted 5,128 in
functional mode and 310 in shift mode on placement wires to a margin of 5 ps, then
2,414 on global routes and 370 after routing (the logs of run r11). Routing lengthened the data wires that
the placement estimate had short, so the paths through these cells kept a median of
31.6 ps at FF, against the 5 ps that the repair aimed for.

SRAM inputs
-----------

The SRAM model asks 50 ps of hold at every input. The clock pins of the 16 macros
arrive after the registers that launch into them, which is where the SRAM hold cells
come from (arrivals are SRAM clock pin minus the mean of the launching registers).

.. list-table::
   :header-rows: 1

   * - Pins
     - At FF (ps)
     - At SS (ps)
     - Worst hold at FF (ps)
     - Hold cells
   * - Header queue ``wclk`` (8)
     - +11.7 to +17.7
     - +20.0 to +27.8
     - 20.8 to 23.8
     - 1,922
   * - Header queue ``rclk`` (8)
     - +12.6 to +20.5
     - +21.0 to +32.3
     - 24.1 to 31.2
     - 8 to 29 each
   * - Routing table ``clk`` (8)
     - -2.0 to +8.1
     - -4.3 to +6.2
     - 20.8 to 31.8
     - 35 to 69 each

Each macro has its own clock buffer, fed like the nearest register leaf, and its
clock pin's load makes it the latest sink of its tree (the queue macros are the
design's latest sinks at 336.4 ps at SS). The setup slack at SS at the SRAM inputs
is what an early clock costs there:

.. code-block:: text

   u_lookup.banks[*]      addr_in  min 0.0871 ns   ce_in 0.1365   we_in 0.1779   wd_in 0.3413
   u_queue*.u_lower       raddr_in min 0.4143 ns   waddr_in 0.2464   wdata_in 0.4674
   u_queue*.u_upper       raddr_in min 0.0116 ns   waddr_in 0.2445   wdata_in 0.4797

The upper queues' read address comes from the credit loop's reservation registers
(``u_credit.lanes[2].u_lane.res_sq[1]`` to ``u_queue2.u_upper.u_macro/raddr_in[3]``
is the design's worst setup path), so their read clock must stay with its registers.
Every other SRAM clock pin has at least 87 ps of input setup to give.

Scan inputs
-----------

Of 10,796 scan hops, none has a capture clock more than 24 ps after its launch at FF
in shift mode. Capture minus launch has a median of 0.0 ps, 9.3 ps at the 99th
percentile and 16.1 ps at worst. The hops within one regional tree (9,693) carry 583
hold cells, the 1,094 hops between regional trees carry 1,635, and no hop crosses
between the ``clk_core`` and ``clk_mgmt`` trees. Hops without a hold cell have at
least 11.8 ps of shift hold slack at FF. The scan-input hold cells are therefore
padding from the repair on placement wires, not skew beyond the bound, and the
restitch that the plan asks for has no hop to move on this layout.

Setup-repair cells
------------------

The layout holds 3,859 setup-repair cells (2,911 buffers, 936 rebuilt gates, 12 slew
buffers; 344.1 um2) outside the ``scan_en`` tree.

.. code-block:: text

   repair: unit               cells      um2       within unit    across units from input port  to output port       into SRAM
   repair: u_credit            1810    154.5              1314             473               5               5              13
   repair: u_group             1122    114.8               529             592               0               1               0
   repair: u_lookup             399     36.3               154             139               0               0             106
   repair: u_xbar               148     10.1                62              76               1               9               0
   repair: u_regs                92      7.2                64              28               0               0               0
   repair: total               3859                       2225            1455               6              15             158

They serve 2,313 drivers, and only 234 of the cells serve drivers with 100 loads or
more (the credit counters' shared enable with 905 loads takes 64). At SS, 3,828 of
them (341.1 um2, 0.54 mW) sit on paths with more than 30 ps of setup slack and 2,160
on paths with more than 100 ps, so most no longer serve a late path. The placement
step's own repair, under ideal clocks, had taken the placed slack from +8.9 ps to
+39.9 ps with 941 buffers and 29,421 threshold swaps. The repairs after the tree and
on global routes added 223 and 281 buffers.

Guard band for hold recovery
----------------------------

The flow's own hold timing (its extraction of the routed layout and its constraints
for the fast corner) was compared with the sign-off's endpoint by endpoint at FF.
Sign-off minus own, in ps (negative where the own timing is optimistic):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - 1%
     - 5%
     - Median
     - Worst
   * - All, functional mode
     - 23,850
     - -5.0
     - -3.2
     - -0.6
     - -8.6
   * - SRAM inputs
     - 1,232
     - -6.7
     - -4.3
     - -1.6
     - -8.6
   * - Register D
     - 10,715
     - -5.4
     - -4.0
     - -0.4
     - -7.1
   * - Register SI
     - 10,796
     - -3.1
     - -2.1
     - -0.7
     - -7.6

Shift mode gives the same figures at the registers and SRAMs. Pricing every net
exactly in the own extraction changed nothing, and the own timer on the sign-off's
parasitics agrees within 0.3 ps, so the difference is the extraction's. The guard
band is 10 ps: the worst endpoint's 8.6 ps and 1.4 ps for coupling, which neither
timer models. Hold recovery keeps 15 ps of own hold slack at FF in both modes (the
routed repair's 5 ps and the band).

Area and power by class
-----------------------

Workload power at TT of the standard cells is 13.75 mW of the 71.38 mW (the macros
draw 57.63 mW).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power (mW)
   * - Function logic
     - 43,629
     - 4,808.4
     - 1.555
   * - Scan flops
     - 10,784
     - 3,931.2
     - 5.704
   * - Clock tree
     - 925
     - 235.7
     - 3.959
   * - Hold cells
     - 8,278
     - 686.5
     - 1.399
   * - Setup repair
     - 3,859
     - 344.1
     - 0.544
   * - Port buffers
     - 1,337
     - 104.0
     - 0.583
   * - ``scan_en`` tree
     - 610
     - 57.4
     - 0.000
   * - Ties, spares, others
     - 674
     - 38.8
     - 0.008

The hold cells' power is almost all in the BUFx2 and BUFx4 cells (1.357 mW), which
toggle with their drivers in functional mode; the 940 HB cells draw 0.042 mW. LVT
cells outside the clock tree leak 0.014 mW, so swapping every one of them to RVT
would save at most 0.013 mW: threshold swaps are no lever for the power target.

Budget
------

The targets ask for 406 um2 and 0.70 mW less than release 1.1.

.. list-table::
   :header-rows: 1

   * - Lever
     - Area (um2)
     - Power (mW)
   * - Hold cells down to 4,000 (4,278 fewer at 0.083 um2 and 0.17 uW each)
     - -355
     - -0.72
   * - Setup-repair cells on paths with over 30 ps, half of them
     - -170
     - -0.27
   * - Power recovery (sizing down, LVT to RVT)
     - -10
     - -0.02
   * - Reserve: SRAM clock buffers and hold cells that the routed repair puts back
     - +60
     - +0.15
   * - Total
     - -475
     - -0.86

SRAM hold uncertainty
---------------------

The layout settings said that the SRAM hold uncertainty during hold repair is "the
constraints' 8 ps and 40 more", with a value of 12 ps. The value is meant. It was 48
ps until the repair after routing became a stage of its own, when it put hold cells
into the setup-critical SRAM address cones, and it was cut to 12 ps. An uncertainty on
a pin takes the place of the clock's 8 ps there, so the setting adds 4 ps at the
SRAM clock pins.

Not measured
------------

Why cells with about 30 ps of slack were inserted was read from the stage logs, not
timed at each stage. The removal estimates take each cell's gate delay alone, without
the change in wire and load.
