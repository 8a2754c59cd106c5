Run r09: make signoff on a clean checkout after the closure work
=================================================================

``make signoff RECORD=1 THREADS=8`` ran on a clean clone of commit ``2be5cd7``, with
an empty environment apart from the tools' paths and a new, empty ``HOME``. It
rebuilt synthesis, the layout with the planned trunk, the shift-mode ``scan_en``
requirement, the ``clk_mgmt`` delay, the 5 ps hold margin before routing and the
spare cells, then the hand-off views, all 23 own checks and failing cases, and the
whole sign-off with ``--record``. It took 37 minutes (about 9 for the build and the
own checks, 28 for the sign-off). The verdict was SIGNOFF PASS with the new
``die_area_um2`` goal, and ``runs/signoff.csv`` holds its 18 figures.

The routed layout is the one built in the working tree from the same scripts (``make
route`` gave the same repair figures to 0.1 ps), so the development runs of run r08
lead straight to it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 422 s
   PASS  clocks       13 of 13 items passed, 1650 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS didim_pbr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check (lock, placement, size, structure, grid, design, crossings,
coverage, macros, lvs, parasitics, electrical, corners, equiv, bench, power, rtl,
ir, routing, gatesim, drc, mutants, exceptions, constrained, sdc) passed.

.. list-table:: Sign-off figures, run r07 against run r09
   :header-rows: 1

   * - Figure
     - r07
     - r09
   * - Setup, functional, SS / TT / FF (ps)
     - +9.9 / +106.7 / +143.9
     - +11.8 / +121.2 / +165.7
   * - Hold, functional, SS / TT / FF (ps)
     - +16.5 / +18.2 / +15.7
     - +27.7 / +13.1 / +7.5
   * - Setup, shift, SS (ps)
     - +2,529
     - +2,604.0
   * - Hold, shift, SS / TT / FF (ps)
     - not read
     - +29.7 / +22.9 / +12.0
   * - Placed cells
     - 78,366
     - 70,096
   * - Cell area (um2)
     - 10,859
     - 10,206
   * - Final utilization
     - 63.77%
     - 61.57%
   * - Wire length (um)
     - not read
     - 557,690
   * - Workload power at TT (mW)
     - 76.9
     - 76.2 (61.1 in the macros, 4.6 in the clock)
   * - Static IR drop
     - 1.32%
     - 1.31% (9.2 mV)
   * - Coverage, lines and branches
     - 99.75% / 99.38%
     - 99.75% / 99.38%
   * - Mutants, overall and control
     - 100% / 90%
     - 100% / 90%
   * - Die area (um2)
     - 31,183.1
     - 31,183.1, goal at most 31,200
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Hold at FF fell from +15.7 to +7.5 ps, as intended by the 5 ps margin before routing
(run r08), and stays above the repair's own 5 ps after routing.

Own checks
----------

.. code-block:: text

   clock: slow 10731 sinks, insertion 294.9 to 336.4 ps, skew 41.5 ps
   clock: slow regional gates within 3.4 ps
   clock: fast 10731 sinks, insertion 166.0 to 195.4 ps, skew 29.4 ps
   clock: fast regional gates within 3.2 ps
   gated: 10628 of 10804 flops behind a gate whose enable can fall, 98.4%
   slvt: SLVT share 0.0%, at most 32%
   utilization: starting 53.85%, target 54% less at most 0.44 points of rounding
   utilization: final 61.57%
   scan: PASS: 9 chains of 10796 flops shift 5440 bits intact
   breakdown: hold cells         8278 cells     686.4 um2
   breakdown: spare cells          90 cells      11.1 um2
   breakdown: without taps       70096 cells   10205.9 um2
   every view agrees, PASS

The scan chains hold 1,337, 1,337, 1,344, 1,337, 1,339, 1,340, 1,337, 1,340 and 85
flops, the twelve spare flops included. Each own check's failing case failed as it
must.

.. list-table:: Routed cells by class, run r09: cells (um2)
   :header-rows: 1

   * - Class
     - Cells
   * - Function logic
     - 43,654 (4,811.2)
   * - Scan swap
     - 10,784 (3,931.2)
   * - Taps and ties
     - 6,546 (199.0)
   * - Clock tree
     - 925 (235.7)
   * - ``scan_en`` tree
     - 610 (57.4)
   * - Setup repair
     - 3,864 (344.6)
   * - Hold cells
     - 8,278 (686.4)
   * - Port buffers
     - 1,337 (104.0)
   * - Spare cells
     - 90 (11.1)
   * - Total without taps
     - 70,096 (10,205.9)

Hand-off views
--------------

``make handoff`` wrote the views of commit ``2be5cd7``. The comparison held the LEF
abstract to the routed DEF (1,346 pins, die 222.102 by 140.4 um, wires on M1 to M9,
VDD and VSS on M9) and every model to the routed netlist, port by port. The worst
per-port differences, model minus flat, were:

.. list-table:: Model against flat timing by port group, worst differences (ps)
   :header-rows: 1

   * - Group
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``pc0`` to ``pc3`` in
     - -0.39 / -0.59
     - -0.36 / +0.31
     - -0.24 / +0.25
   * - ``pc0`` to ``pc3`` out
     - -0.56 / -0.30
     - -0.49 / -0.27
     - -0.25 / -0.13
   * - ``xb`` in
     - -2.45 / +0.47
     - -0.35 / +0.55
     - +0.36 / +0.40
   * - ``xb`` out
     - -0.58 / -0.63
     - -0.51 / -0.44
     - -0.27 / -0.26
   * - ``mgmt`` in
     - -0.13 / +0.14
     - +0.06 / +0.07
     - +0.06 / -0.06
   * - ``mgmt`` out
     - -0.74 / -0.32
     - -0.62 / -0.22
     - -0.41 / -0.13
   * - ``scan`` in
     - +1.10 / -0.92
     - +1.67 / +1.04
     - +1.25 / -1.08
   * - ``scan`` out
     - -0.42 / -0.63
     - -0.60 / -0.40
     - -0.49 / -0.35

The tolerance is 3.0 ps optimistic and 4.0 ps pessimistic per port, after the
driving cell's arrival, which differed by at most 8.0 ps on the scan inputs against
a limit of 15 ps. The models leave out the shared clock path credit at outputs timed
against a register's clock pin, up to 34.9 ps at the register-port outputs at SS,
which makes them pessimistic there. Shift mode has no model and was not compared.

``MANIFEST.txt`` of the run:

.. code-block:: text

   Hand-off views of didim_pbr
   Layout build/final/didim_pbr.odb, commit 2be5cd7
   9ec9e3d16ed41123b9fe306fdfb88c1b47258c147164afa6ea81163b3c26433d  didim_pbr.gds
   cef7ae03fd20a4fa32cb7a5bdd5894c3b28c239c64726ba2fb4849fef588241b  didim_pbr.lef
   5b5011d653e3c1ebe8df5c0ffa09def65d8a987895a92298eea73c58a6d2df87  didim_pbr_ss.lib
   b665b84f1305cbfc5238429f4eb775e5fa8be50863ae171ee463911871e51f7b  didim_pbr_tt.lib
   7d304facd66501769e816d4616359692a2e7986c526929f332f47f1cae8bbd83  didim_pbr_ff.lib

The views stay out of the repository.

Not run
-------

``make signoff`` does not run CI's function checks a second time outside the sign-off
command, and the protocol models (``make model``) were not run. The three reservation
rows of ``signoff/pending`` are the project's own and were not judged by this run.
