Run r04: first routed layout and the first full sign-off
========================================================

``make route`` took the netlist synthesized from the RTL of commit ``7df2651``
(eight route groups, before the UIO rotation fix ``a6d25ec`` and the credit-loop
fanout fix ``61df8d2``) through the clock tree, hold and setup repair at both
corners, global and detailed routing, fill and the GDS merge, with the flow scripts
of commit ``bf75d1c``. ``signoff run signoff/didim_pbr.toml -j 8 --out
build/signoff/full`` then ran every check on it in 50 minutes. The verdict was
SIGNOFF FAIL. Because the layout is older than the RTL and bench it was judged
against, the gate-level and RTL-comparison failures below come from that age and
not from the layout.

.. list-table:: Checks that passed
   :header-rows: 1

   * - Group
     - Checks and main figures
   * - function
     - design, bench (15 items), coverage (99.7% of lines, 99.4% of branches), mutants (30 of 30 and 19 of 20 caught, with the bench as it stood during the run, between ``5887d7d`` and ``0b8e727``)
   * - logic
     - size (56,138 cells), equiv, structure, crossings (86 crossings, all listed)
   * - layout
     - placement (65.0% utilization), macros, grid, routing (0 violations, 0 opens, 0 shorts), power (72.5 mW at TT on the workload, 57.6 mW of it in the macros), ir (0.92% on VDD, 0.88% on VSS, limit 3%)
   * - decks
     - drc (258 rules, no marker), lvs (0 opens, 0 shorts of 83,453 nets)
   * - timing
     - corners, parasitics, sdc, constrained, exceptions; hold at SS, TT and FF (worst +15.6 ps at FF); setup at TT and FF; shift mode at every corner
   * - project
     - goals (4.0 headers per cycle, 11 cycles of latency)

.. code-block:: text

   FAIL  gatesim   synth/test=route_group, synth/test=core_reset, final/...: fails from seed1, seed2, seed3, ones:
                   lanes 0 and 2 took places 1 and 0 of the 5 least congested members in one cycle
   FAIL  rtl       96 of 10773 registers' next states differ from the RTL: u_group.pick_q[0] ... and 91 more
   FAIL  slack     setup/func/SS: -0.001674 ns, xb_crd_id[15] to u_xbar.crd_id_q[15]$_DFF_P_/D; 1 of 22829 endpoints
   FAIL  clocks    slew/func/TT: 102.76 ps (at most 60), u_queue0.sub_queue[5].write_pointer[2]$_DFF_P_/CLK; 22 of 10568 pins over
   FAIL  electrical slew/func/SS: 3 pins over; worst hold57274/Y 0.4801 ns (at most 0.32)
   ERROR record    runs/signoff.csv has no row for didim_pbr
   FAIL  mutants   pending/*: nothing fails under the pending row didim_pbr:mutants

Diagnosis:

* gatesim and rtl: the netlist has the UIO rotation that wraps at three bits, which
  the bench has rejected since ``a6d25ec``, and ``pick_q`` is the register that the
  fix changed. A layout from the present RTL removes both.
* slack: one crossbar input register misses by 1.7 ps at SS. Its input delay is
  580 ps, so the 308 ps left inside the block hold the input buffer, the wire from the
  north edge and the flop's setup. The fix is to place the ``xb_`` input registers
  against their pins and size their input buffers, not to change the budget.
* clocks: 22 register clock pins in ``u_queue0`` see 103 ps of slew at TT against
  60 ps. They sit on one leaf of the port-0 gate's tree, which the tree builder gave
  too many sinks or too long a wire. The leaf needs a smaller cluster or a stronger
  buffer.
* electrical: three hold buffers inserted by repair drive 0.48 ns of slew at SS
  against 0.32 ns. They need a stronger size in the next repair round.
* record: no run has been recorded yet.
* mutants: the sharper bench now catches enough mutants, so the pending row goes.

After the run, ``b2221f2`` gave each SRAM clock pin a buffer of its own and resized
the hold buffers after repair. On that layout the worst clock-pin slew at TT is
29.9 ps and no hold buffer is over its slew limit, by the flow's own routed timing
(``make views``). Sign-off has not judged that layout.

The project's own clock script on the first layout (``make clock-report``) measured
257 ps of insertion delay at SS (limit 350 ps) and 77.2 ps of skew (limit 80 ps),
with every regional-gate enable meeting setup against its own gate by 348 ps or more,
but the six regional gates' arrivals spread over 40.3 ps against 20 ps. The tree is
the tree builder's, not the planned trunk; ``doc/clocking.rst`` says why.
