Run r24: release 2.1
====================

Release 2.1 is commit ``81d7ab1``: release 2.0's RTL with one reservation slot per
sub-queue, laid out anew in release 1.3's outline, ports, pins and pin order. Run r24 ran
``make signoff RECORD=1 THREADS=8`` on a clean clone of that commit, with an empty
``HOME`` and ``build/`` linked to an empty folder, and then ``signoff run
signoff/didim_pbr.toml --release`` on the same checkout. The layout came out the same as
the second trial layout of run r23, which ran the same RTL and flow in a working build.

CI before the release
---------------------

``.ci/run`` ran alone on a clean clone of ``81d7ab1`` with an empty ``HOME`` and passed
in 1,448 s. Its function checks caught all 30 mutants drawn over all modules and 18 of
20 in control logic, with ``rtl/pbr_reservations.v:235`` and the old
``rtl/pbr_ingress.v:101`` surviving.

make signoff
------------

``make signoff RECORD=1 THREADS=8`` ran from 20:49 to 22:09 (80 minutes). Synthesis gave
58,178 cells (58,162 at the sign-off's count), the same netlist as the trial. The power
recovery at a 12 ps margin was taken back and made again at 14 ps (12,883 cells resized),
and hold recovery removed 12 hold cells and acted on 59 endpoints, as in the trial. The
sign-off ended in

.. code-block:: text

   PASS  bench        16 of 16 items passed, 368 s
   PASS  coverage     3 of 3 items passed, 480 s
   PASS  slack        36 of 36 items passed, 518 s
   PASS  lvs          7 of 7 items passed, 840 s
   PASS  power        4 of 4 items passed, 1462 s
   PASS  drc          3 of 3 items passed, 1807 s
   PASS  gatesim      24 of 24 items passed, 1847 s
   PASS  mutants      2 of 2 items passed, 1958 s
   PASS  sdc          21 of 21 items passed, 2652 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS didim_pbr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS read +20.6 ps in functional mode and +2,594.3 ps in shift mode, hold at FF
+10.1 ps in both, the workload power 70.37 mW at TT, the cell area without taps
9,781.5 um2, IR drop 1.22%, the skew over all registers 38.2 ps, coverage 99.77% of lines
and 99.40% of branches, and the mutants 100% overall and 90% in control logic. The two
control survivors were ``rtl/pbr_reservations.v:235`` (``event_arrival[3]`` stuck at 0 in
the choice of a new place's slot) and ``rtl/pbr_ingress.v:101``, release 1.0's survivor
that cannot be seen at the ports.

Own checks
----------

Every own check and its failing case passed (29 targets before the sign-off, among them
the hand-off and its comparison with flat timing, the frozen pins and outline, and ``make
bench-late``, and three analyses after it).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run r24)
     - Release 2.0 (run r22)
   * - Insertion delay at SS and FF (``make clock-report``)
     - 282.6 to 339.0 ps, 162.3 to 196.3 ps
     - 299.6 to 343.7 ps, 169.1 to 199.6 ps
   * - Skew within ``clk_core`` at SS and FF
     - 56.3 ps, 34.0 ps
     - 44.1 ps, 30.4 ps
   * - Arrivals at the regional gates
     - within 3.7 ps at SS, 3.5 ps at FF
     - within 3.9 ps and 3.8 ps
   * - Regional-gate enable setup, worst at SS
     - +41.9 ps (``vc``)
     - +74.6 ps (``port1``)
   * - Flops behind a gate whose enable can fall
     - 98.3% (10,821 of 11,004)
     - 98.3% (10,736 of 10,919)
   * - Utilization, start and final
     - 54.70% and 60.13%
     - 54.29% and 59.88%
   * - Cell area without taps
     - 9,781.5 um2
     - 9,705.8 um2
   * - Hold cells
     - 3,620
     - 3,432
   * - Register-port inputs with ideal edges, hold at FF
     - +18.4 ps (``mgmt_addr[5]``)
     - +15.2 ps (``mgmt_wdata[30]``)
   * - SLVT share
     - 0%
     - 0%

The earliest sink at SS is an SRAM clock pin of the lookup (282.6 ps), so the skew within
``clk_core`` rose by 12.2 ps, within its 80 ps limit. The ``vc`` gate's enable now ORs the
32 slots' holds, and keeps 41.9 ps.

The hand-off's models agree with flat timing in every group, mode and corner (``make
handoff``, ``build/handoff/compare.txt``). The largest differences, model minus flat,
were +2.54 ps of setup at the crossbar inputs at SS and +2.06 ps of hold at the scan
inputs at TT, within the 3.0 ps limit.

``make hold-causes`` read the recovery's record of the 59 endpoints that it acted on (50
at the 13 ps band, 9 at 7 ps). The own timing read at most 3.9 ps more hold slack than
sign-off there, and 0.7 ps at the endpoints of the 7 ps band. The widest difference
anywhere was 8.4 ps, at an endpoint with 142.6 ps of own slack that recovery did not act
on, and no hold cell reached an output port. ``make hold-causes-fault`` failed on the
record with its bands set to 0 ps, as it must (41 endpoints over, worst 3.9 ps).

.. code-block:: text

   causes: recovery acted on 59 endpoints (50 at 13.0 ps, 9 at 7.0 ps), 0 of them without hold slack in the own or the sign-off timing
   causes: nearest to its band: u_xbar.cong_q[31]$_DFF_P_/D, own minus sign-off 0.7 ps against 7.0 ps (repair resized)
   causes: widest where recovery did not act: u_credit.lanes[1].u_lane.port_select_q[50]$_DFFE_PP_/SI, own minus sign-off 8.4 ps at 142.6 ps of own slack (func)
   causes: PASS, tables in build/causes

--release
---------

``signoff run signoff/didim_pbr.toml -j 14 --release --out build/signoff/release`` on the
same checkout ran from 22:09 to 22:56 and passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2071 s
   PASS  mutants      2 of 2 items passed, 2106 s
   PASS  sdc          21 of 21 items passed, 2803 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS didim_pbr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on all 32 of its items. ``runs/signoff.csv`` holds the figures
that ``make signoff RECORD=1`` recorded in this run.

After the release
-----------------

Commit ``373e5d5`` adds the bench phase ``dropped_head`` to ``shared_counter`` for the
surviving control mutant of ``rtl/pbr_reservations.v:235``. ``signoff run
signoff/didim_pbr.toml --only mutants`` on a clean clone of that commit, run at low
priority beside the sign-off above, passed in 836 s and caught 30 of 30 mutants over all
modules and 19 of 20 in control logic (100% and 95%), with only
``rtl/pbr_ingress.v:101`` left.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 836 s
           note: survivor 108 (control): rtl/pbr_ingress.v:101: u_ingress3.accepted stuck at 1 as the condition of 'if (accepted) begin', in the logic of u_ingress3.s1_hdr

That commit changes only the bench, so the layout and its sign-off above stand for it,
but the sign-off's bench, gate-level and coverage checks were not run again on it here;
CI runs the bench, coverage and mutant checks on the main line.

