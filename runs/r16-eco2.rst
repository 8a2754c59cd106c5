Run r16: ECO 2, the register port after its own reset, in metal on release 1.2
==========================================================================

ECO 2 changes the register port's rule after ``rst_mgmt_n`` (interface page, section
Register-port protocol; review rows G1 to G4) and is made in metal only on release
1.2's routed database. This record covers the development runs in the working tree:
the RTL and bench patches, the model, the layout attempts and the sign-off of the ECO
layout. The feasibility count that came first is run r15. The release run on a clean
checkout is run r17.

RTL patch
---------

Three versions of ``eco/eco2/rtl.patch`` were run on the bench. The first held a
request that the reset found registered until its echo, and let the host's lowering
of ``mgmt_req`` drop it as before. The host lowers ``mgmt_req`` with ``rst_mgmt_n``,
two edges before the reset acts, so the reset found nothing registered, and the
bench's one-edge reset at 5 ns performed the abandoned write with the pins of a write
that was never raised (``HBR map entry 0000013b reads 000011d2``). The second held an
unacknowledged request until ``mgmt_ack`` rose, which let ``mgmt_ack`` rise two cycles
after ``mgmt_req`` fell (16 errors of the existing ``mgmt_reset`` checks). The third,
released, holds a request that the host lowers like one that the reset finds: until
the echo shows that the core has seen it, with no request taken and the done
disarmed meanwhile. A reset that finds the request, the echo or the done high marks
the access abandoned.

Bench
-----

The bench patch (``eco/eco2/tb.patch``) was written from the interface page. It gives
the register-port reset monitor its start value and adds, in each ratio period of
``mgmt_reset`` (``clk_core`` at 0.888, 5 and 40 ns, ``clk_mgmt`` at 4 ns), the
abandoned-access step and a power-up read with both resets low from time 0
(``tb/README.rst``). The run takes about 2.7 s more in the RTL simulator.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``mgmt_reset``, seeds 1 to 3
     - Other eleven runs
   * - Release 1.2
     - BENCH FAIL, the same 3 errors on every seed
     - not run on this RTL
   * - ECO 2's patched RTL
     - BENCH PASS
     - BENCH PASS

The three errors on release 1.2 are all the other-entry read-back: the block
performed an abandoned request with the address and data of a write that the host
drove but never raised.

.. code-block:: text

   5 ns:  rst_mgmt_n for 1 edges two cycles after the request rose (write of 000011e3 to 00000139, open),
          the pins of a write of 000011e4 to 0000013a driven, no request
          ERROR mgmt_reset: HBR map entry 0000013a reads 000011e4 err 0 after the access after rst_mgmt_n,
          not 000011be: an access was performed with another access's address, direction or data
   5 ns:  rst_mgmt_n for 2 edges ... (read of 0000013b, open) ... HBR map entry 0000013c reads 000011ed
   40 ns: rst_mgmt_n for 1 edges 35 cycles after the request rose ... HBR map entry 0000013a reads 00001357

The case of the plan, a two-edge reset at 40 ns just after a write's request rose,
does not fail on release 1.2 in these runs: at all ten phases of ``clk_core`` the
abandoned write did not take effect. The simulation resolves both synchronizers at
the same edge, so G1's late done is shown by the model only.

Model
-----

``make model`` closes with 15 passed and 2 failed (3 min 33 s, four threads). Release
1.2's rule fails with the mixed capture and with an older result, the first draft
with G1's older result, and the shipped rule without its power-up drop passes
(168,664 states). With the drop, ``messages_register`` and ``messages_address`` fail:
the port's view of the core reset lags, so it can drop a request that the core's
synchronizer already holds, and the stale echo then confuses the next request. No
bound on the core reset's length removed this in the model. The drop stays, because
without it a waiting request never resolves in four-state simulation, and the item is
open (``signoff/pending``, register-port-power-up-drop).

Layout
------

``make eco-layout`` routes only the touched nets of the filled layout in about 20 s,
and the final report and GDS take as long again. Three mappings were tried (run r15).
The first two were routed:

.. list-table::
   :header-rows: 1

   * - Mapping
     - Routed result
   * - First: request from ``request_q``, hop from ``mgmt_rdata[9]``, flops on the leaf
     - Not routed: 371 and 330 ps on the estimate
   * - Second: flops behind a spare BUFx2 from the root, ``mgmt_req`` at the pin
     - Worst touched net 219 ps; electrical failed: ``mgmt_req`` met logic with no buffer
   * - Third: flops on the root net, ``mgmt_req`` behind the freed BUFx2
     - Worst touched net 219 ps (echo to port3, 14.1 fF); every check passed

On the third, the layout's own timing at the end of the ECO stage reads setup +12.6 ps
at SS and hold +9.1 ps at FF, against +13.0 and +10.1 ps after release 1.2's recovery.
The three reclocked flops are clocked 56 ps ahead of the register port's leaf flops
at SS (29 ps at FF), with 54 ps of clock slew at TT.

Sign-off of the ECO layout
--------------------------

``signoff run signoff/didim_pbr_eco2.toml`` on the third layout (development tree,
``build/signoff/eco2_full``, 2,259 s beside CI) passed every check but ``record``,
which had no row yet for the new configuration:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        14 of 14 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL didim_pbr_eco2 (not signed off): 29 passed; failed: record

No cell was added, removed, moved or resized, and 49 nets were rerouted: the 38 that
the edits touch and 11 neighbours. Against release 1.2's sign-off (run r14) the
figures moved only where the change acts. Setup at SS (+25.1 ps), hold at FF (+6.5 ps
in both modes), cell area (9,504.8 um2), workload power (70.23 mW), coverage and
mutants are unchanged. Shift-mode setup at SS fell from +2,593.6 to +2,471.3 ps
through the long scan hops, and shift-mode hold at SS from +20.1 to +10.2 ps at the
register-port input ``mgmt_wdata[8]``, whose clock gate sits on the longer root net.
The sign-off's clock skew over every register rose from 36.3 to 60.4 ps and its worst
clock slew at TT from 29.7 to 54.6 ps, both at the three reclocked flops; skew within
``clk_core`` is unchanged at 42.1 ps (own clock report).

The own checks on the ECO layout (``make eco-checks``) passed with their failing
cases: clock report, scan flush through every chain, four-state reset check of the
ECO netlist, utilization, SLVT share, gated share, cell breakdown and the floorplan
check. ``make eco-xcheck`` passed on the patched RTL, ``make eco-handoff`` wrote and
compared every view, and ``make eco-port-edges`` read, with ideal edges on the
register-port inputs, hold +15.4 ps at SS and +2.1 ps at FF (``mgmt_wdata[8]``),
against +16.2 and +4.1 ps on release 1.2's layout. The longer root net delays the
clock gates of the address and data registers by about 2 ps.

CI
--

``.ci/run`` on a clean clone of commit 7ca8c1d (``make test`` with the patched
function checks) passed in 943 s with an empty ``HOME``, beside the ECO's sign-off.

Not run
-------

The patched bench in the four-state simulator; the monitor's start value under
random start values outside the sign-off's gate-level runs.
