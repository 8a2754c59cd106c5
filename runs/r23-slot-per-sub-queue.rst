Run r23: one reservation slot per sub-queue, at synthesis, placement and a first layout
=====================================================================================

Release 2.1 gives each sub-queue its own reservation slot (specification, section Credit
loop). The check now compares each lane's counter with two slots of its class in every
lane, so the waiter search, the passes into a slot and the holder select each take twice
the inputs. This record judges the change on the credit loop's own paths at placement,
against a placement of release 2.0's committed RTL with the same flow and eight threads,
and then on two layouts.

Loop paths at placement
-----------------------

``make loop`` times the placed design with ideal clocks and wires estimated from the
placement. The baseline is run r22's placement of commit d23b2a3 (release 2.0, ``make
place`` with eight threads). Each build of release 2.1 ran ``make place THREADS=8``.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 2.0 (d23b2a3)
     - First draft (not committed)
     - 655c89c
     - 887760f
   * - Reservation register to a launch register (holder-to-launch)
     - +68.0 ps
     - +57.1 ps
     - +89.4 ps
     - +81.1 ps
   * - Any register to a launch register (any-to-launch)
     - +63.3 ps
     - +55.8 ps
     - +76.1 ps
     - +73.7 ps
   * - Any register to a credit counter (any-to-counter)
     - +44.9 ps
     - +51.1 ps
     - +73.9 ps
     - +46.1 ps
   * - Worst functional path of the block
     - +39.2 ps
     - +39.2 ps
     - +44.3 ps
     - +39.7 ps

The first draft worked out each miss's place at the event stage, from the registered miss
and the registered names of the lane's slots. Its holder-to-launch path started at the
registered miss and ran through that place, the waiter search, the release, the pass and
the forwarded holder select, 10.9 ps short of its baseline. Commit 655c89c takes the place
and the move of each miss at the check, registers the compares between the stored targets
of slots in different lanes a cycle ahead (96 bits, one per pair), and lets a pass start
from its cause without waiting for the waiter search. Every loop path then kept more slack
than its baseline. Commit 887760f moves the miss back out of those registers (see the
layouts below) and compares the stored target of the lane's class once; every loop path
still keeps more than its baseline.

.. code-block:: text

   loop: holder-to-launch  slack   81.1 ps, 36 pins from u_credit.u_reservations.tick$_DFF_P_/QN
   loop: any-to-launch     slack   73.7 ps, 38 pins from u_credit.lanes[2].u_lane.res_sq[1]$_DFF_P_/QN
   loop: any-to-counter    slack   46.1 ps, 36 pins from u_xbar.crd_valid_q[3]$_DFF_P_/QN

Synthesis by unit
-----------------

Cells and area of the synthesized netlist, summed by unit with ``scripts/unit_area.py``
(macros included in the totals, 7,865.1 um2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0 (d23b2a3)
     - 655c89c
     - 887760f
   * - Whole block
     - 59,037 cells, 16,089.3 um2
     - 61,644 cells, 16,429.9 um2
     - 58,177 cells, 16,209.2 um2
   * - Reservations
     - 2,702 cells, 346.7 um2
     - 4,646 cells, 593.9 um2
     - 4,048 cells, 552.1 um2
   * - Credit counters
     - 2,507.4 um2
     - 2,504.0 um2
     - 2,456.0 um2
   * - Route groups
     - 1,438.2 um2
     - 1,518.2 um2
     - 1,413.6 um2
   * - Lookup
     - 6,901.3 um2
     - 6,903.4 um2
     - 6,899.1 um2

The reservations grow by 205.4 um2, within the plan's 100 to 220 um2. They hold 471
registers against release 2.0's 386: the slots' targets (192), states and timeout flags
(96), the registered compares (96) and the registered holders of each check (32), with one
shared tick in place of each slot's timer, age and bar. Synthesis maps the block
for delay as a whole, so other units move by up to 80 um2 between builds, as the route
groups did in 655c89c.

Layouts
-------

Both layouts ran ``make route THREADS=8`` from the placements above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run r22)
     - 655c89c
     - 887760f and c8cdd90
   * - Own setup at SS after routing, before recovery
     - not compared
     - +5.2 ps
     - +16.2 ps
   * - Power recovery
     - 12 ps margin, 10,398 cells resized
     - 4.7 ps margin, 12,689 resized
     - 12 ps taken back, 14 ps margin, 12,883 resized
   * - Own setup at SS, final (``make views``)
     - +13.0 ps
     - +5.3 ps
     - +8.8 ps
   * - Own hold at FF, final
     - not compared
     - +12.1 ps
     - +12.1 ps
   * - Cell area without taps
     - 9,705.8 um2
     - 10,053.6 um2
     - 9,781.5 um2
   * - Hold cells
     - 3,432
     - 3,331
     - 3,620

On the first layout the grant paths lost about 11 ps against release 2.0: the launch
register kept +13.1 ps (release 2.0 +24.6 ps) and the new spend register +5.7 ps, since the
grant also fed the registered place and move of each miss through the check's slot names.
Commit 887760f registers only the slot names at the check, so the grant drives the miss and
the spend registers as in release 2.0. Its area also went over the 10,000 um2 goal, with the
route groups 80 um2 larger at synthesis than in release 2.0.

On the second layout the power recovery at a 12 ps margin left four route-group endpoints
at 10.7 ps and was taken back whole, and hold recovery then stopped on a hold cell whose
delay read infinite (no timed path through it). Commit c8cdd90 tries the recovery again
with the margin 2 ps higher when a try changed nothing, and keeps a hold cell without a
timed path. The worst own paths of the second layout are in the route groups, not in the
credit loop:

.. code-block:: text

   8.8 Startpoint: u_group.mask_q[49]$_DFF_P_ Endpoint: u_group.pick_q[81]$_DFF_P_
   9.5 Startpoint: u_group.mask_q[49]$_DFF_P_ Endpoint: u_group.pick_q[83]$_DFF_P_
  10.6 Startpoint: u_group.mask_q[9]$_DFF_P_ Endpoint: u_group.pick_q[12]$_DFF_P_

The sign-off's size, parasitics, slack, corners and power checks passed on the second
layout (``signoff run --only size,parasitics,slack,corners,power``, 14 minutes with eight
jobs). Its goals check failed only because that subset measures no area, die or bench
figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 487 s
   PASS  corners      11 of 11 items passed, 487 s
   PASS  power        4 of 4 items passed, 835 s
   figures: synth_cells=58162 power_mw=70.369 period_ns=0.888 setup_slack_ns=0.020641 hold_slack_ns=0.010074

Setup at SS read +20.6 ps in functional mode and +2,594.3 ps in shift mode, hold at FF
+10.1 ps in both, and the workload power 70.37 mW at TT, against release 2.0's +17.3 ps,
+9.0 ps and 70.39 mW.

Not checked here
----------------

These layouts are trials in a working build, not clean checkouts, and the rest of the
sign-off (bench, gate-level runs, DRC, LVS, IR drop and the frozen table among them) did
not run on them. The bench results of the slots are in the bench guide and the release
run.
