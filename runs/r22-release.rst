Runs r19 to r22: release 2.0
============================

Release 2.0 is commit ``d23b2a3``: release 2.0's RTL laid out in release 1.3's
outline, ports, pins and pin order. Four runs led to it. Run r19 was the first
candidate, with release 1.3's bench. Runs r20 to r22 each ran ``make signoff RECORD=1
THREADS=8`` on a clean clone of a commit, with an empty ``HOME`` and ``build/`` linked to
an empty folder. Run r20 signed off, and two findings on its commit led to two more
commits and runs r21 and r22. Run r22, on the release commit, was followed by
``signoff run signoff/didim_pbr.toml --release`` on the same checkout.

Candidate (run r19)
-------------------

Run r19 built commit ``d265a34`` in a clone: the layout to GDS, every own check and the
full sign-off. The bench was still release 1.3's, whose reservation checks expect
release 1.3's timeout, so the sign-off's bench, gatesim, coverage and mutant checks
failed there, as expected. The layout checks and goals passed (9 of 9): setup at SS
+17.3 ps, hold at FF +7.3 ps in both modes, cell area 9,684.6 um2, workload power
70.38 mW, IR drop 1.22%, and a skew over all registers of 36.75 ps, back from release
1.3's 60.4 ps now that the three reclocked spare flops are ordinary register-port
registers.

First clean run (run r20)
-------------------------

Run r20 built commit ``59b78a8`` (the revised bench, ``make bench-late`` and the
clocking guide's figures). ``make signoff`` ran for about 85 minutes. It built release
1.3's floorplan DEF, the layout to GDS, every own check and failing case (31 targets,
``bench-late`` with its three runs among them), the hand-off and the analyses, and
ended in

.. code-block:: text

   SIGNOFF PASS didim_pbr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the same layout figures as run r19. Two findings on this commit kept it from
release, and ``--release`` was not run on it:

* The four-state simulator had not run release 2.0's bench. Run there, all twelve runs
  passed at seed 1, but ``core_reset`` with the synchronizer model and
  ``+sync_extra_edge`` failed at seed 1 (``ready did not fall after rst_core_n``, then
  the watchdog). Verilator failed the same way at seeds 7, 9, 11 and 14 of 1 to 16;
  ``make bench-late`` had run seed 1 only. The run's access phase pulls a 6-cycle core
  reset (5.3 ns) right after an acknowledge. Only one ``clk_mgmt`` edge samples it, and
  when that edge resolves late the register port never sees the reset, so the block
  held the request through the clear as the interface page allows for a short reset.
  The page called a reset short below one ``clk_mgmt`` cycle, which ignores the extra
  edge that the clear's own margin allows for. Commit ``7931564`` states two cycles,
  ``1f9ba59`` lets the bench accept both outcomes of such a reset and adds resets of two
  cycles, which the port must see, and ``96edb91`` runs ``make bench-late`` at 4 seeds of
  ``mgmt_reset`` and 16 of ``core_reset``. The RTL did not change.
* ``make hold-causes`` compared own and sign-off hold endpoint by endpoint at FF. The
  own timing read up to 12.5 ps more slack than sign-off (one endpoint with 175 ps),
  against the 10 ps band of hold recovery, and up to 6.3 ps more in shift mode at
  endpoints under 30 ps, against the 5 ps band of the routed hold repair. Commit
  ``d23b2a3`` raises the bands to 13 and 7 ps.

.. list-table:: Own hold against sign-off at FF, run r20 (worst difference, sign-off minus own)
   :header-rows: 1

   * - Own slack
     - func
     - shift
   * - under 15 ps
     - -3.7 ps (1,199 endpoints)
     - -3.7 ps (1,208)
   * - 15 to 20 ps
     - -3.8 ps (2,023)
     - -3.8 ps (2,089)
   * - 20 to 30 ps
     - -4.8 ps (6,595)
     - -6.3 ps (6,523)
   * - 30 to 60 ps
     - -8.2 ps (6,401)
     - -8.2 ps (6,505)
   * - 60 ps and over
     - -12.5 ps (7,849)
     - -12.5 ps (7,778)

Bench correction (run r21)
--------------------------

Run r21 built commit ``96edb91``, the corrected pages and bench with the old guard bands.
Its layout equals run r20's, and each of its 29 own checks and failing cases passed,
``make bench-late`` with its 20 runs among them. Its sign-off was stopped after 30
minutes, once run r22 had started, so that run r22 had the cores.

Release (run r22)
-----------------

Run r22 built commit ``d23b2a3``. ``make signoff RECORD=1 THREADS=8`` ran for 5,151 s
and exited 0. It built release 1.3's floorplan DEF, the layout to GDS, every own check
and failing case, the hand-off and the analyses, and ended in

.. code-block:: text

   SIGNOFF PASS didim_pbr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpts:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 471 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       4 of 4 items passed, 580 s
   PASS  equiv        6 of 6 items passed, 614 s
   PASS  slack        36 of 36 items passed, 676 s
   PASS  rtl          7 of 7 items passed, 1325 s
           note: not a full proof: 39 of 35106 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 2023 s
           note: survivor 107 (control): rtl/pbr_reservations.v:182
   PASS  gatesim      24 of 24 items passed, 2029 s
   PASS  clocks       13 of 13 items passed, 2732 s
   PASS  goals        9 of 9 items passed, 0 s

Only the hold repair changed the layout against run r20: hold recovery kept 18 ps of
own FF slack in place of 15, removed 1 hold cell in place of 6, and the routed hold
repair padded to 12 ps in place of 10.

.. list-table:: Runs r20 and r22, same RTL
   :header-rows: 1

   * - Figure
     - Run r20 (bands 10 and 5 ps)
     - Run r22 (bands 13 and 7 ps)
   * - Hold cells
     - 3,068
     - 3,432
   * - Hold at FF, func and shift (ps)
     - +7.3 and +7.3
     - +9.0 and +9.0
   * - Setup at SS, func and shift (ps)
     - +17.3 and +2,588.5
     - +17.3 and +2,586.7
   * - Cell area without taps (um2)
     - 9,684.6
     - 9,705.8
   * - Final utilization
     - 59.81%
     - 59.88%
   * - Workload power at TT (mW)
     - 70.38
     - 70.39
   * - Skew over all registers, sign-off (ps)
     - 36.75
     - 36.74
   * - Insertion at SS, skew within ``clk_core`` (ps)
     - 299.6 to 343.7, 44.1
     - 299.6 to 343.7, 44.1
   * - Own hold against sign-off, largest difference (ps)
     - 12.5
     - 14.9

On run r22's layout the own timing read up to 14.9 ps more hold slack than sign-off, at
the output ``xb_req_hdr[315]`` with 66.8 ps of own slack, which is more than the new 13 ps band,
while under 20 ps of own slack it read at most 3.8 ps more, as on run r20. The bands
were not raised a second time (README, weaknesses). The coverage (lines 99.76%,
branches 99.39%) and mutant figures (100% and 95%, the one survivor above) equal run
r20's. The bench's reservation figures are unchanged: every bound held with at most 1
last credit lost per other lane and 3 with burst returns, the blocked sub-queue took
0.217 of its egress port's credits with a longest wait of 960 cycles, and with slots in
a quarter of cycles a lane lost up to 13 last credits in a row.

Release check
-------------

``signoff run signoff/didim_pbr.toml --release`` on the same checkout, after the record
above, ran in 2,567 s and passed with nothing open:

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS didim_pbr: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

``.ci/run`` on a clean clone of ``d23b2a3`` with an empty ``HOME`` passed in 1,746 s,
beside run r22's sign-off. It ran ``make test``: the sign-off's lock, design, bench,
coverage and mutant checks, the four-state reset check with its failing case,
``make bench-late`` (20 runs), placement with the floorplan check, equivalence of the
placed netlist and the early sign-off.

What was not run
----------------

``make model`` is outside ``make signoff`` and CI. It ran in the working tree of commit
``d23b2a3`` on this machine, beside runs r21 and r22, in 1,190 s with four threads, and
ended with 28 passed and 1 failed, the listed miss ``lane_stalled_sub_queue``. The bench
in the four-state simulator was run by hand on commits ``59b78a8`` and ``7931564``
(``tb/README.rst``), not in ``make signoff``.
