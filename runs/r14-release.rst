Run r14: release 1.2
====================

Release 1.2 is the layout that ``make signoff`` builds on the main line from release
1.1's RTL. This record covers two runs of ``make signoff RECORD=1`` on clean
checkouts, each in an empty ``build/`` with an empty ``HOME``: the first release
candidate ``5c20da2``, and the release commit ``4629f49``, which differs from it in
one rule of the SRAM clock offset.

The first candidate
-------------------

The candidate built to GDS and passed every own check and failing case. The sign-off
ended in SIGNOFF FAIL with 27 checks passed and one failed, ``gatesim``: 12 of its 24
items failed, every run with seed 2.

.. code-block:: text

   [9] ERROR link: mgmt_ack 1, mgmt_rdata a675d682, mgmt_err 1 while rst_mgmt_n holds the port in reset

The register port clears at the third ``clk_mgmt`` edge after ``rst_mgmt_n`` falls,
and the testbench's monitor checks every edge whose second predecessor saw the pin
low. Its history of the pin, ``mgmt_pin_seen``, has no start value. In four-state
simulation it starts unknown and the first two edges are not checked, but the
gate-level runs start every variable at random. A copy of the bench built outside the
project, with one line that prints the history, showed it on the failing seed:

.. code-block:: text

   [5000] dbg: seen=00 held=1 ack=1     first edge, monitor not yet on
   [9000] dbg: seen=00 held=1 ack=1     second edge: checked, one edge early
   [13000] dbg: seen=01 held=1 ack=0    third edge: the port is clear

With seed 3 the history starts at ``10`` and the second edge is not checked. The
testbench is locked, so the check stays as it is: whether a seed fails depends on how
the netlist orders the random start values, and release 1.1's netlist happened to
pass all three seeds.

The candidate's clock report gave 78.4 ps of skew within ``clk_core`` at SS, 1.6 ps
under the limit, because the SRAM offset rule's 5 ps tolerance let the clock pin of
``u_lookup.banks[0]`` run 44 ps ahead of its registers. The release commit keeps each
SRAM clock pin within the 39 ps offset, which gave 42.1 ps.

The release run
---------------

``make signoff RECORD=1`` on a clean checkout of ``4629f49`` took 2,640 s (44
minutes). It rebuilt synthesis through GDS, passed every own check and failing case
(views, both four-state reset checks, the floorplan check, equivalence of the placed
netlist, the early sign-off, the clock report, scan flush, utilization, SLVT share,
gated share, the cell breakdown with the hold cell limit and both its failing cases,
and the hand-off with its failing case), and ended in:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1818 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS didim_pbr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: hold-causes passed
   signoff: hold-causes-fault passed
   signoff: power-by-class passed

``signoff run signoff/didim_pbr.toml --release`` on the same checkout, with the
recorded ``runs/signoff.csv``, then passed with nothing open in 1,811 s:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS didim_pbr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run``) on another clean clone of ``4629f49`` with an empty ``HOME`` passed in
576 s, beside the release check.

The recovery stage's log:

.. code-block:: text

   power: recovering slack above 12.0 ps of own setup slack at SS
   power: 11224 cells resized, 676 threshold swaps, 54 moved, 0 removed, 22839 nets to route again
   hold: 2386 hold cells, 2386 traced to 1950 endpoints, keeping 15.0 ps at FF
   hold: 9 hold cells removed
   hold: 34 hold cells merged into the delay cells before them, 64 cells made delay cells
   cells: 70473 at the start, 71004 now, 2917 hold cells

The hold repairs inserted 12 cells at placement, 541 after the tree, 1,785 on global
routes, 48 after routing and 574 after the recovery (the stage logs). The scan reorder
found 2 hops over 24 ps at FF and swapped 1.

Before and after
----------------

Cells by class from ``make cell-breakdown``, and workload power at TT from the
sign-off's power of each instance (``make power-by-class``), against release 1.1
(run r11, traced in run r12).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells 1.1
     - Cells 1.2
     - Area 1.1 (um2)
     - Area 1.2 (um2)
     - Power 1.1 (mW)
     - Power 1.2 (mW)
   * - Function logic
     - 43,629
     - 43,906
     - 4,808.4
     - 4,624.2
     - 1.555
     - 1.449
   * - Scan flops
     - 10,784
     - 10,784
     - 3,931.2
     - 3,932.2
     - 5.704
     - 5.715
   * - Clock tree
     - 925
     - 1,008
     - 235.7
     - 257.7
     - 3.959
     - 4.089
   * - Hold cells
     - 8,278
     - 2,917
     - 686.5
     - 195.1
     - 1.399
     - 0.316
   * - Setup repair
     - 3,859
     - 3,767
     - 344.1
     - 305.7
     - 0.544
     - 0.487
   * - Port buffers
     - 1,337
     - 1,339
     - 104.0
     - 95.0
     - 0.583
     - 0.509
   * - ``scan_en`` tree
     - 610
     - 631
     - 57.4
     - 59.0
     - 0.000
     - 0.000
   * - Ties, spares, others
     - 674
     - 644
     - 38.8
     - 35.3
     - 0.008
     - 0.007
   * - Without taps
     - 70,096
     - 64,996
     - 10,206.3
     - 9,504.8
     - 13.752
     - 12.573

The macros draw 57.63 and 57.66 mW, so the workload power is 71.38 and 70.23 mW. The
clock tree grew by the four SRAM clock buffers of the split queue pins and by the
branches that feed the early pins.

.. list-table:: Hold cells by the pins they delay
   :header-rows: 1

   * - Pins
     - Release 1.1
     - Release 1.2
   * - Register D only
     - 3,770
     - 1,454
   * - Register SI only
     - 2,079
     - 962
   * - SRAM inputs only
     - 2,141
     - 448
   * - Logic and output ports only
     - 114
     - 44
   * - Several kinds
     - 174
     - 9

At FF, the SRAM clock pins now arrive 0.7 to 15.1 ps before the mean of the registers
that launch into them (0.9 to 13.8 ps for the table banks, 0.7 to 15.1 ps for the
queue write clocks), against 12 to 20 ps after in release 1.1. The upper queues' read
clocks stay 10.3 to 12.2 ps after, as planned. The offset is met in tree levels, so it
is smaller at FF than the 22 ps that the plan estimated.

Guard bands on the new layout
-----------------------------

``make hold-causes`` compared the own hold timing with the sign-off's again on the
release layout:

.. code-block:: text

   causes: func all            23850 endpoints, sign-off minus own: 1%   -4.6, 5%   -3.3, median   -0.6, worst   -9.5 ps
   causes: func register D     10715 endpoints, sign-off minus own: 1%   -5.0, 5%   -3.7, median   -0.3, worst   -9.5 ps
   causes: func register SI    10796 endpoints, sign-off minus own: 1%   -2.9, 5%   -1.9, median   -0.6, worst   -7.5 ps
   causes: func SRAM input      1232 endpoints, sign-off minus own: 1%   -5.1, 5%   -4.2, median   -1.6, worst   -6.1 ps

One register endpoint read 9.5 ps more hold slack in the own timing than at sign-off,
0.9 ps beyond the worst of release 1.1 on which the 10 ps band was set. The sign-off's
worst hold at FF is +6.5 ps in both modes, against the own +10.1 ps after the routed
repair. The band held, with less room than measured.

What was not run
----------------

The hand-off's models were compared with flat timing port by port, as before, but
the register-port inputs were not timed with ideal edges on this layout.

