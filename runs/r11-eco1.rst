Run r11: ECO 1, the register port at any clock ratio
====================================================

ECO 1 changes the released block's register port so that it works at any ratio of
``clk_core`` to ``clk_mgmt`` (review rows E1 to E5). It is made on release 1.0's
routed database, not by a new layout. ``make eco1`` synthesizes the patched RTL with
release 1.0's settings, ``eco/netlist_patch.py`` finds the changed cones in the routed
netlist, and ``eco/eco1.tcl`` applies them with every other cell locked. This record
covers the development runs in the working tree and the release run of ``make
signoff`` on a clean checkout.

How the patch is found
----------------------

The changed registers are those that the RTL patch reaches: the request register,
``mgmt_ack``, ``mgmt_rdata``, ``mgmt_err`` and ``done_armed_q`` on the register-port
side, the two new echo registers, and the core's ``result_rdata_q`` and
``result_err_q``. For each of them the script takes the data pin and, where the
register sits behind a clock gate, the gate's enable. Both netlists are simulated
from the same random values (4,096 per source) at every register output, macro output
and input port, and a net of the routed netlist with the same values carries the same
function. A new cone is copied only above such nets, and where several routed nets
match, the one whose driver is nearest the changed register is taken, hold buffers
last. The buffers that drive only a changed pin, hold buffers among them, are kept,
and the head of their chain is moved. The proof that the result is right is the
sign-off's ``equiv`` and ``rtl`` checks.

.. code-block:: text

   patch: clock gate u_mgmt.clockgate$_3 of 17 changed registers, such as u_mgmt.mgmt_rdata[0]$_DFFE_PP_
   patch: clock gate u_regs.clockgate$_6 of 17 changed registers, such as u_regs.result_rdata_q[0]$_DFFE_PP_
   patch: u_mgmt.done_armed_q$_DFFE_PP_/D unchanged
   patch: 65 new cells take the place of dead gates of the same cell
   patch: 33 new cells, 65 rewired dead gates, 72 pins moved, 30 dead gates removed
   eco1: spare spare_table_4 (NOR2x1_ASAP7_75t_R) as u_mgmt._211_, 65.2 um away
   eco1: cells: 30 new, 3 spares, 30 removed

Of the 98 gates of the new cones, 65 take the place of a gate of the same cell that
the change left dead in the same cone, so they keep its place. 3 come from the spare
groups: the register port's own gates run at 4 ns and may reach a spare up to 120 um
away, while the core's result cones at 888 ps and the synchronizer stages keep new
cells beside their loads. The other 30 are new cells, the two echo registers among
them, which hang on the register port's ``clk_mgmt`` leaf beside the done
synchronizer. 30 dead gates are removed and listed under ``[frozen] except`` (``make
eco-except`` holds that list to the patch). ``doc/eco1.png`` of commit ``f24e103`` shows the patch.

What the development runs found
-------------------------------

* The first patch took each changed clock gate by its name in the resynthesized
  netlist. Synthesis numbers its gates anew, and ``u_regs.clockgate$_1`` of the new
  netlist gates the result registers, while the routed netlist's gate of that name
  gates the core's address registers. ``equiv`` and ``rtl`` failed on 82 registers
  (``u_regs.address_q[0]`` and others). The gate is now traced from each register's
  clock pin through the tree, which gives ``u_regs.clockgate$_6`` and ``_7``.
* A rewired gate took its input from the first matching net, an ``INVx1`` output
  18 um away, and four pins on that net broke the slew limit at SS (0.326 ns against
  0.32). Taking the copy nearest the changed register cleared it.
* A spare inverter was at first taken between the two stages of the new
  synchronizer, 49.5 um away. Cells inside a new register's cone now never take a
  spare.
* The equivalence checker, run on the routed ECO netlist against the patched RTL,
  answered NOT-EQUIVALENT with 5,288 registers without a partner, which is the clock
  tree and the scan flops of a routed netlist rather than the patch. Release 1.0 runs
  it on the placed netlist only, and the ECO has none, so the sign-off's ``equiv`` and
  ``rtl`` checks stand for the ECO's equivalence.

Sign-off of the development layout
----------------------------------

With the bench still in progress, the ECO configuration ran in groups on the working
tree's ECO layout. Every group passed: ``logic``, ``timing``, ``layout`` and
``decks`` (22 checks, ``antenna`` not applicable), then ``gatesim`` (24 items) and
the bench with coverage and mutants.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 275 s
   PASS  frozen       7 of 7 items passed, 319 s
           note: placement: frozen.except allows 30 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  rtl          7 of 7 items passed, 919 s
   PASS  gatesim      24 of 24 items passed, 1038 s
   figures: cells_added=30 cells_removed=30 cells_resized=0 cells_moved=0 nets_rerouted=361

Every own check and failing case passed on the ECO layout (``make eco-checks``). The
floorplan check reads a placed view of the ECO layout, without fill, decap and signal
wires (``eco/placed_view.tcl``), because it judges a layout before routing.

Release run
-----------

``make signoff RECORD=1 THREADS=8`` ran on a clean clone of ``f24e103``, with an empty
environment apart from the tools' paths and a new, empty ``HOME``, in 4,194 s (70
minutes). It rebuilt release 1.0's routed layout, whose DEF equals the one of run r10
byte for byte, then the ECO, whose DEF equals the working tree's. All 26 of its own
targets passed, 41 checks and failing cases in all: release 1.0's 21 on its layout
(routed timing views, the RTL and netlist checks, the floorplan check, equivalence of
the placed netlist, the early sign-off and the 14 layout checks), then ``eco-except``
and its fault, the 16 checks of ``eco-checks`` on the ECO layout, and the hand-off of
the ECO layout with its fault. Both sign-off runs ended in SIGNOFF PASS and recorded their figures.

.. code-block:: text

   SIGNOFF PASS didim_pbr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 306 s
   PASS  mutants      2 of 2 items passed, 1619 s
           note: survivor 105 (control): .../eco1/src/rtl/pbr_ingress.v:101: u_ingress3.accepted stuck at 1 ...
   PASS  gatesim      24 of 24 items passed, 1728 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS didim_pbr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/didim_pbr_eco1.toml --release`` then ran once on the same build
in 1,689 s: SIGNOFF PASS, 30 passed, with no line reported open, and its record check
passed on all 20 items against the figures that ``make signoff`` had just recorded.

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS didim_pbr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run``) on a clean clone of ``f24e103`` with an empty ``HOME`` passed in 786 s,
while the ``make signoff`` above ran beside it on the same machine.

.. list-table:: Release 1.0 against release 1.1, both from run r11 (sign-off figures, own checks at SS and FF)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - Setup, functional, SS / TT / FF (ps)
     - +11.8 / +121.2 / +165.7
     - +11.6 / +121.2 / +165.7
   * - Hold, functional, SS / TT / FF (ps)
     - +27.7 / +13.1 / +7.5
     - +25.4 / +13.3 / +7.2
   * - Setup, shift, SS (ps)
     - +2,604.0
     - +2,603.6
   * - Hold, shift, SS / TT / FF (ps)
     - +29.7 / +22.9 / +12.0
     - +29.2 / +22.0 / +7.2
   * - Insertion at SS, at FF (ps)
     - 294.9 to 336.4, 166.0 to 195.4
     - 294.9 to 336.4, 165.9 to 195.4
   * - Skew at SS, at FF (ps)
     - 41.5, 29.4
     - 41.6, 29.4
   * - Regional gates, spread at SS and FF (ps)
     - 3.4, 3.2
     - 3.4, 3.2
   * - Worst regional-gate enable slack at SS (ps)
     - +109.6 (vc)
     - +109.8 (vc)
   * - Gated share
     - 98.4% (10,628 of 10,804)
     - 98.4% (10,628 of 10,806)
   * - SLVT share
     - 0%
     - 0%
   * - Placed cells, cell area (um2)
     - 70,096, 10,205.9
     - 70,096, 10,206.3
   * - Final utilization
     - 61.57%
     - 61.57%
   * - Registers, crossings
     - 10,792, 86
     - 10,794, 87
   * - Wire length (um), vias
     - 557,690, 742,871
     - 558,459, 743,278
   * - Static IR drop
     - 1.31%
     - 1.23%
   * - Workload power at TT, of it macros, clock (mW)
     - 76.2, 61.1, 4.6
     - 71.4, 57.6, 4.2
   * - Workload run length, energy
     - 6,287 ns, 479 nJ
     - 7,071 ns, 505 nJ
   * - Scan flush
     - 9 chains of 10,796 flops, 5,440 bits intact
     - the same
   * - Four-state reset check of the routed netlist
     - pass
     - pass, 379 core cycles
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Die area (um2)
     - 31,183.1
     - 31,183.1

The workload run is 784 ns longer on release 1.1, because the table writes at its
start now wait for the longer low phase of each register access. Its power averages
over that longer run, which is why it reads 4.8 mW lower while the energy is 5% higher.

Hold at FF lost 0.3 ps in functional mode and 4.8 ps in shift mode, on the scan path
from ``u_regs.drop_first_q[15]`` through ``hold12472`` to
``u_lookup.u_writer.codeword_q[24]``. The patch took two inputs of a rewired gate from
``hold12472``'s output: its rank puts only ``HB`` cells last as hold buffers, and
``hold12472`` is a ``BUFx4``. The path meets hold, and the README lists it as a
weakness. The ECO's hand-off models match flat timing in every group within the
tolerances, the shift models too (``make handoff``, ``compare.txt``).

What was not run
----------------

* ``make model`` is outside ``make signoff``. It ran in the working tree at the commit
  of this record (2 min 40 s): 12 of 13 runs as expected, and ``messages_address``
  failing as the listed miss.
* The equivalence checker did not run on the ECO netlist (see above).
* The spare gates that the ECO leaves were not counted again: the 90 spares less the
  3 taken stand, and the 30 removed gates were not kept as spares.
