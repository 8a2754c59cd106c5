Run r07: make signoff on a clean checkout, recorded
===================================================

``make signoff RECORD=1 THREADS=8`` ran on a clean clone of commit ``0be65b2`` (RTL
frozen at ``82e3866``, outline frozen in ``flow/outline.mk``). It synthesized the RTL,
built the layout to GDS with the regional-gate balance and the repair after routing,
wrote the hand-off views, ran every own check with its failing case, and then the
whole sign-off with ``--record``, in 41 minutes (about 7 for the build and the own checks,
35 for the sign-off). The verdict was SIGNOFF PASS, and ``runs/signoff.csv`` holds the
18 figures that it recorded. The routed DEF is identical to the one built in the
working tree with the outline taken from synthesis, so the frozen outline changed
nothing.

The sign-off's summary lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  bench        16 of 16 items passed, 317 s
   PASS  crossings    5 of 5 items passed, 380 s
   PASS  lvs          7 of 7 items passed, 426 s
   PASS  coverage     3 of 3 items passed, 554 s
   PASS  macros       11 of 11 items passed, 568 s
   PASS  electrical   13 of 13 items passed, 847 s
   PASS  parasitics   3 of 3 items passed, 848 s
   PASS  corners      11 of 11 items passed, 851 s
   PASS  slack        36 of 36 items passed, 852 s
   PASS  power        4 of 4 items passed, 889 s
   PASS  ir           2 of 2 items passed, 1138 s
   PASS  routing      6 of 6 items passed, 1182 s
   PASS  rtl          7 of 7 items passed, 1272 s
   PASS  gatesim      24 of 24 items passed, 1306 s
   PASS  drc          3 of 3 items passed, 1389 s
   PASS  mutants      2 of 2 items passed, 1564 s
   PASS  exceptions   3 of 3 items passed, 2074 s
   PASS  clocks       13 of 13 items passed, 2074 s
   PASS  constrained  19 of 19 items passed, 2075 s
   PASS  sdc          21 of 21 items passed, 2076 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS didim_pbr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of run r07
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - func setup slack (ps)
     - +9.9
     - +106.7
     - +143.9
   * - func hold slack (ps)
     - +16.5
     - +18.2
     - +15.7
   * - shift setup slack (ps)
     - +2,529
     -
     -

The worst setup paths at SS run from the route-group masks to the registered UIO
pick (``u_group.mask_q[43]`` to ``u_group.pick_q[66]``, +9.9 ps). Other figures: IR drop
1.32% (limit 3%); 76.9 mW at TT on the workload, 61.1 mW of it in the macros; 78,366
placed cells with 10,859 um2 of cell area; 0 router violations, 0 DRC markers, LVS
clean; coverage 99.75% of lines and 99.38% of branches; mutants 100% overall and 90%
on control; the bench's 4.00 headers per cycle and 11 cycles of latency.

.. list-table:: The project's own checks in the same run
   :header-rows: 1

   * - Check
     - Result
   * - ``clock-report``
     - SS: insertion 295.6 to 345.9 ps, skew 50.3 ps, gates within 9.9 ps, worst enable slack +80.6 ps; FF: 162.8 to 205.9 ps, 43.1 ps, 14.7 ps
   * - ``views`` (own extraction)
     - func setup +5.2 ps at SS, hold +19.6 ps at SS and +17.0 ps at FF
   * - ``scan-flush``
     - 9 chains of 10,784 flops (8 x 1,337 or 1,338 and 85) shift intact
   * - ``xcheck``, ``xcheck-netlist``
     - no control output unknown after reset, RTL and routed netlist
   * - ``utilization``
     - starting 53.85%, final 63.77%
   * - ``slvt-share``
     - 0% (76% RVT, 24% LVT)
   * - ``gated-share``
     - 98.4% (10,616 of 10,792 flops)
   * - ``check-floorplan``, ``equivalence``
     - passed
   * - each ``-fault`` target
     - failed on its bad input, as it must

The own timing reads setup about 5 ps lower than the sign-off at SS, as in run r06.
The hand-off models' sessions, with the constraints' driving cells taken out, read
hold at FF as +8.8 ps, since the inputs then take their slews from the models' own
tables.

Weakness seen in this layout: ``scan_en`` reaches its 11,271 pins through 3,064
buffers in 17 levels. The flow's constraints leave ``scan_en`` free with the
functional period and a 400 ps input delay, so repair builds a fast tree for a net
that only shifts at 200 MHz. It costs area, not timing.

