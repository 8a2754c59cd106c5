Run r18: release 2.0's credit loop with and without the reservation forward
==========================================================================

Release 2.0 forwards the registered events of a credit check (misses, slot misses and
the holder's spend) into the next check's holder select, so that a reservation takes
effect at the next check (specification, section Credit loop). The forward runs from
the reservation registers beside the counter read, so nothing follows the grant. This
record judges it at placement on the loop's own paths. Both builds ran ``make place``
with four threads on commit 57b34e7: as committed, and with the holder select taken
from the stored slots as in release 1.3 (``hold_q`` and the stored target in place of
the forwarded ones, nothing else changed).

Cells at the first synthesis
----------------------------

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Registers
     - Reservation cells
     - Counter cells
   * - Release 1.3 (README)
     - 56,881
     - not compared
     - not compared
     - not compared
   * - Release 2.0, no forward
     - 56,832
     - 10,841
     - 2,542
     - 18,940
   * - Release 2.0, forward
     - 59,014
     - 10,841
     - 2,884
     - 20,161

The new rules (slot misses, timer restart, pass on a slot miss, the age count) cost
about nothing by themselves, and the forward adds 342 cells in the reservations. The
counter read grew by 1,221 cells and the route-group unit by 372: synthesis maps the
whole block for delay at once, and with the holder select arriving later at the grant
it duplicated the counter read. The cell count is 2,133 above release 1.3's.

Loop paths at SS
----------------

Placed with ideal clocks and wires estimated from the placement, functional mode:

.. list-table::
   :header-rows: 1

   * - Path
     - No forward
     - Forward
   * - Reservation register to a lane's launch register (``v1_valid``)
     - +120.8 ps, 13 cells
     - +60.1 ps, 20 cells
   * - Worst path into a launch register
     - +48.9 ps, 16 cells, from the counter select
     - +60.1 ps, 20 cells, from a reservation target
   * - Worst path into a credit counter
     - +44.8 ps
     - +47.5 ps
   * - Worst functional path of the block
     - +39.4 ps
     - +40.4 ps

With the forward, the longest launch path starts at a stored reservation target,
runs through the event compare, the release and pass logic and the forwarded holder
select (11 cells in the reservations), and then through the grant (7 cells). It keeps
60 ps at placement, more than the counter paths, so the forward stays in the RTL and no
long path needed a change.

.. code-block:: text

   loop: holder-to-launch   slack   60.1 ps, 40 pins from u_credit.u_reservations.target_q[19]$_DFFE_PP_/QN
   loop: any-to-launch      slack   60.1 ps, 40 pins from u_credit.u_reservations.target_q[19]$_DFFE_PP_/QN
   loop: any-to-counter     slack   47.5 ps, 38 pins from u_xbar.crd_valid_q[1]$_DFF_P_/QN

The placement slack is by ideal clocks. The routed figures are in the release run.

Area of the forward
-------------------

The first layout of this RTL (``make signoff`` on a clone of 83db5e9) came to 9,887.1 um2 of cells
without taps, over the 9,800 um2 goal, and its synthesized netlist to 54.36% of the frozen core, over the
54% that sized the outline. Synthesis was then run on variants of the reservations, each with four threads
and the layout's settings, and the synthesized cell area summed by unit from the netlist:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Area (um2)
     - Counters
     - Route groups
     - Reservations
   * - Forward as first committed
     - 58,998
     - 8,244.7
     - 2,502.6
     - 1,442.5
     - 364.9
   * - Event holders registered from the check's holder select, timer and age limits a cycle ahead
     - 58,954
     - 8,208.3
     - 2,507.4
     - 1,448.5
     - 318.6
   * - The same, and the waiters behind each slot compared a cycle ahead
     - 59,016
     - 8,247.9
     - 2,506.5
     - 1,441.1
     - 352.6
   * - Registered event holders and the aged-out bar (committed, 3b4bd34)
     - 59,022
     - 8,224.5
     - 2,507.4
     - 1,438.2
     - 346.7
   * - The same with the forward taken out of the holder select
     - 56,574
     - 8,120.5
     - 2,460.3
     - 1,417.6
     - 320.2
   * - The committed RTL, best of four synthesis seeds
     - 58,970
     - 8,224.2
     - 2,505.1
     - 1,451.0
     - not compared

Taking the forward out of the holder select alone brings the counters and the route groups back to their
size without it, so about 100 um2 of the growth is the price that synthesis pays to meet the credit loop with
the forward in it, and not the forward's own cells. Registering the event holders made the forward shorter
and the reservations smaller, but the loop stayed in synthesis's worst paths. Four synthesis seeds gave
the same area within 0.1%. The forward stays, since the fairness bound needs it, and the committed RTL
starts at 54.29% of the frozen core. The utilization check now holds the outline to the 54% rule at RTL
freeze and reports the current figure (see the commit that changed it). The first layout of the committed RTL
(``make route`` with eight threads, commit 3b4bd34 and the hop reorder fix) came to 9,684.6 um2 without taps,
within the goal, with 13.2 ps of own setup slack at SS after power recovery.
