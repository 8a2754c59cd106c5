Run r02: first placement at full size
=====================================

``make place`` at commit ``8e02da3`` (8 route groups) took the synthesized netlist
through the floorplan, the scan swap, a rough placement and stitching of the nine
chains, timing-driven global placement, repair and legalization, on 4 threads in
3 minutes. Timing is at the SS corner with ideal clocks, wires estimated from the
placement, 5% OCV on cells and nets, 10% on the SRAM views, and the specification's
uncertainty.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - ``func``
     - -40.3
     - -121.6
     - +34.3
     - 8, all in ``u_credit``
   * - ``shift``
     - +2,637.2
     - 0
     - +34.3
     - 0
   * - flow SDC (``scan_en`` free)
     - -40.3
     - -230.1
     - +34.3
     - 11 in ``u_credit``, 22 in ``u_xbar`` (worst -7.4)

The worst slack is within the 44 ps (5% of the period) that the plan allows at
placement, so the floorplan goes on to the clock tree. Every failing path is the
credit loop:

.. code-block:: text

   Startpoint: u_credit.lanes[1].u_lane.channel_select_q[4]$_DFFE_PP_
   Endpoint: u_credit.u_reservations.miss_q[1]$_DFF_P_
     71.3   71.3 ^ ...channel_select_q[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     32.9  104.2 ^ rebuffer4138/Y (BUFx3_ASAP7_75t_L)
     67.4  171.6 ^ rebuffer4145/Y (BUFx2_ASAP7_75t_R)
     98.3  269.9 ^ rebuffer4146/Y (BUFx3_ASAP7_75t_R)
     67.3  337.2 ^ u_credit.u_counters._22547_/Y (OA332x1_ASAP7_75t_R)
   ...
     27.8  859.4 ^ u_credit.u_reservations._4232_/Y (AND3x1_ASAP7_75t_L)
   -40.3   slack (VIOLATED)

About 200 ps of it is the buffer tree that carries one V0 channel select to the
read selects of all 256 counters. The counter read, the compare with the other
lanes' spends and the reservation update take the rest. The next RTL change on this
path is to register several copies of the channel select in V0, each driving a
quarter of the counters, which removes two buffer levels.

.. list-table:: Cell area by band (design review R13)
   :header-rows: 1

   * - Band
     - y (um)
     - Cells (um2)
     - Density
   * - South
     - 2.2 to 50.2
     - 3,263
     - 40.0%
   * - Middle
     - 50.2 to 92.2
     - 1,167
     - 33.4%
   * - North
     - 92.2 to 137.7
     - 4,935
     - 50.0%

No band is crowded. The placer put nearly all of ``u_group`` (1,400 um2) in the north
band, beside the credit stage, and not the congestion masks in the south band as the
plan intended, because the RTL keeps copy A, the masks and the select in one module
that the floorplan cannot place apart. The north band still has half its area free.
This is listed as open.

The outline is 216.92 x 135.54 um of core at 54.0% starting utilization, and 58.6%
after placement. Scan: eight ``clk_core`` chains of 1,309 or 1,310 flops and one
``clk_mgmt`` chain of 85, with the eight synchronizer flops left out. The equivalence checker proved
the placed netlist equivalent to the RTL, and ``signoff run --early`` on the placed
DEF gave SIGNOFF PARTIAL with lock, placement, sdc, constrained and exceptions
passing.
