Run r01: first synthesis and the route-group count
==================================================

The whole RTL was synthesized for the first time at the slow corner, with LVT and
RVT cells, registers kept and clock gates inferred, at ``ROUTE_GROUPS`` 16 and 8
(``make synth``, commit ``28f1bbc``). The specification asks for the count that
comes nearest to 50,000 cells.

.. list-table:: Cells by unit (all copies)
   :header-rows: 1

   * - Unit
     - 16 groups
     - 8 groups
   * - ``pbr_route_group``
     - 19,686
     - 10,402
   * - ``pbr_credit_counters``
     - 14,360
     - 14,539
   * - ``pbr_hdr_queue`` (4)
     - 5,370
     - 5,470
   * - ``pbr_ingress`` (4)
     - 4,417
     - 4,420
   * - ``pbr_lookup_lane`` (4)
     - 3,472
     - 3,473
   * - ``pbr_vc_lane`` (4)
     - 3,283
     - 3,290
   * - ``pbr_lookup_skid`` (4)
     - 2,489
     - 2,497
   * - ``pbr_reservations``
     - 2,275
     - 2,300
   * - rest
     - 5,005
     - 4,948
   * - **Total**
     - **60,357**
     - **51,339**
   * - Registers
     - 11,432
     - 10,568
   * - Cell area (um2)
     - 8,588
     - 7,321

The route-group table costs about 1,160 cells a group. Most of it is the
congestion read of each member, a 32-to-1 choice of three bits, 8 members a group.
With 8 groups the design comes to 51,339 cells, 1,339 above the estimate. With 16 it
is 10,357 above. ``ROUTE_GROUPS`` is therefore set to 8, the low end of the range
the specification accepts.

The cell area is 7,321 um2 at 8 groups, near the plan's estimate of 6,900 um2
(synthesis reports 15,186 um2 with the macros' 7,865 um2 included). At 54% starting
utilization the core needs about 28,100 um2, or 212 x 133 um at 1.6:1, close to the
plan's 210 x 131 um.

Synthesis estimates the clock met with 4 ps to spare. The latest path at 8 groups
runs from the group masks to the registered UIO pick, and at 16 from the credit
lanes' counter selects to the reservation miss flags. Placement decides whether these
hold once wires are real.
