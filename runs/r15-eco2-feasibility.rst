Run r15: ECO 2 feasibility on release 1.2's layout
===================================================

ECO 2 changes the register port's rule after ``rst_mgmt_n`` (see the interface page,
section Register-port protocol) and is to be made in metal only on release 1.2's
routed database. This record counts, before any wire of the layout changes, whether
the changed cones fit the spare cells and the gates that the change leaves dead, and
whether every new net meets the transition limit at SS (320 ps). The edits are
``eco/eco2/edits.tcl``. ``make eco-feasibility`` makes them on a copy of
``build/final/didim_pbr.odb``, routes nothing, and reports each touched net on the
placer's wire estimate at SS (``build/eco2/feasibility.log``). The figures below come
from that target on release 1.2's layout (commit 2fd3204's build, whose DEF equals
run r14's).

Changed cones
-------------

The change adds three ``clk_mgmt`` registers (the abandoned flag and two stages that
synchronize the core's reset) and changes the next state of ``request_q``, the load
enable of the address, direction and data registers, and ``done_armed_q``, whose
clear now takes the hold condition in place of the reset. The ack logic and the
result registers keep their gates, since the done stays disarmed while a request is
held.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Where
   * - idle = no request, echo or done, to the two clock gates and the groups
     - OA211x2 ``u_mgmt._229_``, release 1.2's request gate, left dead by the change
     - register port
   * - request copy for the groups
     - INVx1 ``u_mgmt._209_``, the reset inverter, left dead
     - register port
   * - reset or abandoned, request lowered, hold, its buffer back to ``done_armed_q``
     - INVx1, NAND2x1, NOR2x1, AO21x1, BUFx2
     - port3 group
   * - hold inverted
     - INVx1
     - port2 group
   * - request held through the reset, request taken, next request and its buffer
     - INVx1, NAND2x1, NOR2x1, OA21x2, AO22x1, BUFx2
     - port3 group
   * - next abandoned flag
     - NAND2x1, NOR2x1
     - port2 group
   * - abandoned flag
     - SDFHx1 ``spare_port3_13``
     - port3 group
   * - core-reset synchronizer, its inverter, the ``mgmt_req`` buffer and the scan return
     - SDFHx1 ``spare_port2_13`` and ``spare_port2_14``, INVx1, BUFx2, BUFx2
     - port2 group

Twenty spare cells are taken: twelve of the port3 group and eight of the port2
group, which lies 33 um to its west. The register port's own gates sit near
(207, 102) um, the port3 group near (190, 23) and the port2 group near (157, 25).
The table group, near (113, 66), lies 130 um away, and its gates are not used. The
port3 group keeps its XOR2 and one SDFH, the port2 group a NAND2, a NOR2, an AO21,
an OA21, an AO22 and an XOR2.

Nets at SS, placement estimate
------------------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Span (um)
     - Load (fF)
     - Transition (ps)
     - Driver
   * - ``eco2_request_n`` (request to port3)
     - 96.5
     - 19.6
     - 313
     - INVx1, dead gate
   * - ``_0002_`` (``mgmt_reset`` to port3)
     - 100.9
     - 18.6
     - 304
     - DFFHQNx1
   * - ``u_mgmt.u_echo_sync._01_`` (echo to port3)
     - 95.4
     - 18.8
     - 297
     - DFFHQNx1
   * - ``eco2_idle`` (to the two clock gates, port3 and port2)
     - 140.6
     - 27.0
     - 261
     - OA211x2, dead gate
   * - ``eco2_scan_return`` (chain 8 back to ``mgmt_ack``)
     - 128.1
     - 22.8
     - 223
     - BUFx2
   * - ``net5418`` (chain 8 to the synchronizer)
     - 138.7
     - 25.4
     - 209
     - BUFx2 already on the hop
   * - ``mgmt_req`` (pin to its buffer at port2)
     - 141.4
     - 30.4
     - 194
     - the pin's driver
   * - ``eco2_request_d`` (next request to ``request_q``)
     - 96.9
     - 17.4
     - 158
     - BUFx2
   * - ``eco2_hold_buf`` (hold to ``done_armed_q``)
     - 94.9
     - 17.2
     - 156
     - BUFx2
   * - ``clknet_0_clk_mgmt`` (root, with the branch to the three flops)
     - 140.0
     - 44.5
     - 118
     - BUFx12f

Every other touched net is shorter than 40 um and under 165 ps. Eight data nets run
95 um or more between the register port and the groups. Four BUFx2 are in reach
(two in each group): three drive the nets that run back, and one buffers
``mgmt_req``, since the sign-off wants a buffer between each switching port and its
logic. Of the nets that run out to the groups, two have a strong driver already (the
dead OA211x2 and the BUFx2 on chain 8's hop), and three are driven by x1 cells with
nothing else on them. Those three reach 297 to 313 ps on this estimate, so an x1
driver reaches about 100 um here.

Mappings tried
--------------

The first mapping took the request from ``request_q``'s own output and chain 8's hop
from ``mgmt_rdata[9]``. On the same estimate those nets reached 371 ps (24.0 fF) and
330 ps (21.3 fF), because the drivers already carried 4 to 8 fF of local load, and
the flops' clocks, taken straight from the ``clk_mgmt`` leaf, reached 117 ps. The
second moved the request onto the dead reset inverter and started the hop at the
BUFx2 that already drives it. It clocked the flops from a spare BUFx2 fed from the
root and took ``mgmt_req`` at the pin, whose missing buffer the sign-off's
electrical check then reported on the routed layout. The mapping above is the third.
It follows the final rule, in which a request that the host lowers is held like one
that the reset finds, and the abandoned flag is set when the reset finds the port
busy. It frees the clock buffer, hangs the three flops on the ``clk_mgmt`` root net
beside the register port's four clock gates, and buffers ``mgmt_req`` there. A
variant that held the request until ``mgmt_ack`` rose needed ``mgmt_ack`` in the
port3 group, and that net reached 322 ps on the estimate.

Clocks and scan
---------------

The three flops leave their ``clk_core`` chains, which are closed around them by
metal, and join chain 8 between ``mgmt_rdata[2]`` and ``mgmt_ack``: the hop runs to
the synchronizer's first stage, then its second stage, then the abandoned flag and
back. The first stage feeds only the second. The root branch to them is about 140 um
long. The register port's leaf sinks sit behind one more BUFx12f, so the three flops
are clocked ahead of them. In shift mode the hop into the synchronizer starts from a
gated register-port flop through 139 um of wire.

Verdict
-------

On the estimate, every net meets the 320 ps limit at SS with the spares in reach,
and no cell is added, moved or resized. The three x1 nets leave 7 to 23 ps of the
limit on the estimate, and the flops' clock pins reach 118 ps at SS against the
sign-off's 60 ps at TT, so the routed layout and the sign-off's extraction decide
them.
