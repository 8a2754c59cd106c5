Run r17: release 1.3 from a clean checkout
==========================================

Release 1.3 is commit ``3cf6900``: release 1.2's layout with ECO 2 made in metal on
it (runs r15 and r16). ``make signoff RECORD=1 THREADS=8`` ran on a clean clone of
that commit, with an empty ``HOME`` and ``build/`` linked to an empty folder, and then
``signoff run signoff/didim_pbr_eco2.toml --release`` ran on the same checkout. CI ran
on another clean clone of the same commit.

make signoff
------------

The target ran for 3,357 s and exited 0. It rebuilt release 1.2's layout, whose DEF
equals run r14's byte for byte, and ECO 2's, whose DEF equals the development layout
of run r16. Each of the 35 own checks, failing cases and ECO steps passed, among
them on the ECO layout the clock report, the scan flush through every chain, the
four-state reset check of the patched RTL and of the ECO netlist, the floorplan
check, the hand-off with its comparison and the ideal-edge port timing. Both
sign-offs ran side by side at seven jobs each:

.. code-block:: text

   SIGNOFF PASS didim_pbr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS didim_pbr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpts of the ECO 2 sign-off:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  electrical   13 of 13 items passed   (worst slew 0.2609 ns at most 0.32, worst load 15.6 fF at most 23.04)
   PASS  clocks       13 of 13 items passed   (clock slew 54.604 ps at most 60, spare_port2_13/CLK)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        14 of 14 items passed

.. list-table:: ECO 2 against release 1.2, same build
   :header-rows: 1

   * - Figure
     - Release 1.2 (``didim_pbr``)
     - Release 1.3 (``didim_pbr_eco2``)
   * - Cells added, removed, moved, resized
     - not applicable
     - 0, 0, 0, 0
   * - Nets rerouted
     - not applicable
     - 49
   * - Setup at SS, func and shift (ps)
     - +25.1 and +2,593.6
     - +25.1 and +2,471.3
   * - Hold at FF, func and shift (ps)
     - +6.5 and +6.5
     - +6.5 and +6.5
   * - Hold at SS in shift mode (ps)
     - +20.1
     - +10.2
   * - Cell area without taps (um2)
     - 9,504.8
     - 9,504.8
   * - Workload power at TT (mW)
     - 70.23
     - 70.23
   * - Coverage of lines and branches
     - 99.75% and 99.37%
     - 99.75% and 99.37%
   * - Mutants, overall and control
     - 100% and 95%
     - 100% and 95%
   * - Gated share
     - 98.4% (10,628 of 10,806)
     - 98.3% (10,625 of 10,806)
   * - Register-port inputs, ideal edges, hold at FF (ps)
     - +4.1
     - +2.1

The one control mutant that survives is release 1.2's (``pbr_ingress.v:101``). The
draw took two mutants in the patched register port (the load condition of the
address registers and ``done_armed_q``), and the bench caught both. The two lines
left uncovered are release 1.2's (``pbr_credit_counters.v:73`` and ``74``). Insertion, skew and
regional-gate arrivals within ``clk_core`` are unchanged (278.3 to 320.4 ps at SS,
42.1 ps of skew, gates within 7.4 ps), since the three reclocked flops left
``clk_core``.

Release check
-------------

``signoff run signoff/didim_pbr_eco2.toml --release`` on the same checkout, after the
record above, ran in 1,713 s and passed with nothing open:

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS didim_pbr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

``.ci/run`` on a clean clone of ``3cf6900`` with an empty ``HOME`` passed in 978 s,
beside the release check. It ran ``make test``: the function checks of release 1.2 and
of ECO 2's patched sources (lock, design and bench), the four-state reset check of
both RTLs with their failing cases, placement with the floorplan check, equivalence of
the placed netlist and the early sign-off.

What was not run
----------------

``make model`` is outside ``make signoff`` and CI; it was run in the working tree
(run r16) and closes with 15 passed and 2 failed, the two runs of the shipped rule's
power-up drop, which are listed as open.
