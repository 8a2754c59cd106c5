Run r08: planned clock trunk, shift-mode scan_en and the hold margin
====================================================================

Run r07 signed off with the tree builder's whole ``clk_core`` tree and a balance of
the regional gates after it. That left the latest sink 4.1 ps under the 350 ps
insertion limit, built ``scan_en`` a tree of 3,064 buffers, and gave no account of the
2,500 um2 that the layout adds to the synthesized cells. The runs below were made in
the working tree with ``make route THREADS=8``, ``make views``, ``make clock-report``
and ``make cell-breakdown``, each on the routed layout of the commit named. They are
layout builds and own checks only. The sign-off command judged none of them. Run r09
is the clean sign-off of the result.

Clock trunk
-----------

The tree builder still builds the trees below the fifteen gates, but the regional
gates are now held where the flow places them, 40% of the way from the trunk's centre
to their regions' centroids (``doc/clocking.rst``, section Regional gates). Held at
the centroids or pulled all the way in, they ended in the same places, because the
tree builder moves an unfixed gate into its subtree. ``flow/trunk.tcl`` then replaces
the builder's buffers above the gates with a root under the pin, one centre buffer
that drives the six gates, and hubs for the other endpoints. The regions' register
arrivals are equalized by buffers after the port gates, and the always-on and header
gates and the three root registers get delay cells in front.

The first trunk used chains of repeaters every 60 um from the root to each hub. It
put the gates at 148 to 164 ps and the registers at 375 ps on estimated wires, since
the root drove ten chains and each 55 um stage cost about 28 ps, almost all of it in
the buffer. Repeaters every 100 um, one centre buffer for the six gates and the gates
held 40% of the way in brought the gates to 81 to 85 ps and the registers to 305 to
315 ps.

``clk_mgmt`` is delayed after its pin to the core registers' mean arrival (eight
``BUFx2_ASAP7_75t_R`` cells), because both pins carry ``clk_scan`` in shift mode. Before
that, shift-mode hold repair put eleven hold buffers on ``u_regs.address_q[0]/D``
behind ``u_mgmt.request_addr_q[0]``, and about ten on each of the 34 register-port
outputs.

.. code-block:: text

   trunk: port0  gate   83.7 ps, subtree  197.7 ps
   trunk: table  gate   81.1 ps, subtree  230.6 ps
   trunk: port0  registers at  313.7 ps for  311.6, 2 buffers after the gate
   trunk: clk_mgmt registers at  303.7 ps for  310.4, 8 buffers after the pin
   clock: slow 10719 sinks, insertion 287.1 to 338.4 ps, skew 51.3 ps
   clock: slow latest u_queue3.u_lower.u_macro/rclk, earliest u_xbar.headers[1].header_q[70]$_DFF_P_/CLK
   clock: slow regional gates within 3.4 ps

.. list-table:: Clock figures, routed and extracted
   :header-rows: 1

   * - Figure
     - r07 (``0be65b2``)
     - trunk (``8371eef``)
     - with ``clk_mgmt`` (``819395a``)
     - hold margin 5 ps (``5c792fc``)
   * - Insertion at SS (ps)
     - 295.6 to 345.9
     - 285.5 to 337.3
     - 287.1 to 338.4
     - 288.4 to 336.4
   * - Margin to 350 ps (ps)
     - 4.1
     - 12.7
     - 11.6
     - 13.6
   * - Skew at SS / FF (ps)
     - 50.3 / 43.1
     - 51.7 / 43.9
     - 51.3 / 44.0
     - 48.0 / 41.7
   * - Regional gates within, SS / FF (ps)
     - 9.9 / 14.7
     - 3.4 / 3.2
     - 3.4 / 3.3
     - 3.2 / 3.0
   * - Clock tree cells
     - 901 (236.2 um2)
     - 899 (230.6 um2)
     - 907 (231.2 um2)
     - 907 (231.2 um2)
   * - Clock power at TT (mW)
     - 9.79
     - not run
     - 9.71
     - not run
   * - Setup at SS, own timing (ps)
     - +5.2
     - +16.3
     - +8.4
     - +7.5
   * - Hold at FF, own timing (ps)
     - +17.0
     - +15.1
     - +16.8
     - +7.9

Clock power is OpenROAD's ``report_power`` at TT on the extracted layout with the
default activity, read by a one-off script (not committed), so it compares the two
trees and is not the workload figure. The arrival at the crossbar and port-controller
registers against the mean is what the sign-off's clocks check judges at the port
registers. Run r09 reports it.

``scan_en``
-----------

``constraints/flow.sdc`` freed ``scan_en`` from its case analysis so that shift paths
are repaired, but then timed it against the 888 ps core period with the functional
input delay of 400 ps. The repair built a tree of 3,064 buffers in 17 levels for
11,271 pins, 3,046 of them ``rebuffer`` cells of setup repair. ``scan_en`` is now given
2.5 ns by ``set_max_delay``, inside the 3 ns that shift mode leaves after the tester's
2 ns at ``clk_scan``. The testbench fails a functional run in which ``scan_en`` is not
low at a ``clk_core`` edge. With ``scan_en`` driven high in a copy of the bench, run
``single_subqueue`` printed the error at every edge and ended in BENCH FAIL.

.. list-table:: ``scan_en`` tree, routed
   :header-rows: 1

   * - Figure
     - r07
     - ``8371eef``
     - ``819395a``
   * - Buffers
     - 3,064
     - 636
     - 613
   * - Area (um2)
     - 255.1
     - 61.0
     - 58.5
   * - Levels
     - 17
     - 22
     - not counted

The tree has more levels now, of small cells, because 2.5 ns leave repair free to
build it for area. Shift-mode timing on the routed layout of ``8371eef`` (``make
views``): setup +2,570.8 ps at SS and +2,770.4 ps at FF, hold +36.6 ps at SS and
+15.1 ps at FF, against +2,531.8, +2,758.3, +19.6 and +17.2 ps in run r07.

Where the cells come from
-------------------------

``make cell-breakdown`` puts every routed cell in one class against the synthesized
netlist (56,424 cells, 8,093 um2). Fill, decap and the macros are not counted.

.. list-table:: Routed cells by class: cells (um2)
   :header-rows: 1

   * - Class
     - r07
     - ``8371eef``
     - ``819395a``
     - ``5c792fc``
   * - Function logic
     - 44,160 (4,867.6)
     - 43,352 (4,793.7)
     - 43,780 (4,828.1)
     - 43,864 (4,837.1)
   * - Scan swap
     - 10,784 (3,932.0)
     - 10,784 (3,931.2)
     - 10,784 (3,931.2)
     - 10,784 (3,931.2)
   * - Taps and ties
     - 6,546 (199.0)
     - 6,546 (199.0)
     - 6,546 (199.0)
     - 6,546 (199.0)
   * - Clock tree
     - 901 (236.2)
     - 899 (230.6)
     - 907 (231.2)
     - 907 (231.2)
   * - ``scan_en`` tree
     - 3,064 (255.1)
     - 636 (61.0)
     - 613 (58.5)
     - 613 (58.5)
   * - Setup repair
     - 4,349 (323.5)
     - 4,411 (426.8)
     - 3,813 (343.6)
     - 3,676 (323.0)
   * - Hold cells
     - 13,216 (1,116.1)
     - 10,682 (924.6)
     - 10,708 (894.7)
     - 8,597 (707.3)
   * - Port buffers
     - 1,338 (104.0)
     - 1,339 (111.2)
     - 1,337 (107.6)
     - 1,338 (105.6)
   * - Total without taps
     - 78,366 (10,858.8)
     - 72,657 (10,503.3)
     - 72,496 (10,419.0)
     - 70,333 (10,218.2)

The hold cells were the largest class. On the layout of ``819395a`` they were traced
to the pins they delay: 4,124 only into register D pins, 3,215 only into scan inputs,
2,452 only into SRAM pins and 747 into pins of several kinds. At FF in functional mode
the worst hold slack through them was 20 to 60 ps, 5,300 of them at 40 ps or more,
against the 5 ps to which the repair after routing holds every end. The repair before
routing had padded them to 20 ps on estimated wires, which routing then lengthened.
With 5 ps before routing (``5c792fc``) there are 2,111 fewer hold cells, and hold at
FF reads +7.9 ps.

The register-port outputs lost their hold cells (342 to 31) with the ``clk_mgmt``
delay. Setup repair is mostly ``rebuffer`` and ``remap`` cells in the credit counters
and the route-group masks (``u_credit`` 1,845 and ``u_group`` 1,502 cells at
``8371eef``). Its count moves by 10 to 15% between runs as the timing moves, and it
was not traced further. The SRAM inputs need 50 ps of hold by their model, which no
change here touches.

Not run here
------------

None of these layouts went through the sign-off command, the hand-off views or the
scan flush. Spare cells were added after these runs (``doc/floorplan.rst``, section
Spare cells), so run r09 holds the final figures.
