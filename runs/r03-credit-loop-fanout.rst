Run r03: credit-loop select fanout
==================================

Two RTL changes moved the placed slack between r02 and this run, each judged with
``make place`` on 4 threads (about 2 minutes 40 seconds a run).

The first fixed a bench failure: the UIO rotation now takes ``(L + F) mod n``
without wrapping ``L + F`` to three bits. The deeper modulo put the route-group
picks on the critical path (u_group, 29 endpoints, worst -46.5 ps). Registering the
rotation of every lane and member count one edge ahead (``a6d25ec``, then
``aac9c8a``) took u_group off the list, and left the credit loop at -47.1 ps.

The credit loop started at one V0 select register whose bit drove 192 gates, one
for each bit of 32 counters, through about 200 ps of buffers (see r02). The counter
read now applies the port select first, so that a port-select bit drives the 48 bits
of its port and a channel-select bit only six. That moved the worst path to the port
select, still through seven buffers and inverters:

.. code-block:: text

   Startpoint: u_credit.lanes[3].u_lane.port_select_q[11]$_DFFE_PP_
   Endpoint: u_credit.lanes[3].u_lane.advanced_q$_DFF_P_
     81.1   81.1 ^ ...port_select_q[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     33.8  115.0 ^ rebuffer2410/Y (BUFx3_ASAP7_75t_L)
   ...
     45.1  290.1 ^ rebuffer4356/Y (INVx3_ASAP7_75t_L)
     80.5  370.5 ^ u_credit.u_counters._22269_/Y (OA222x2_ASAP7_75t_R)
   ...
   -43.7   slack (VIOLATED)

Each lane now registers its one-hot port select twice, one copy for channels 0 to 3
and one for channels 4 to 7, so a select bit drives 24 gates (``61df8d2``, 128 more
flops).

.. list-table::
   :header-rows: 1

   * - Step
     - func WNS (ps)
     - func TNS (ps)
     - Failing endpoints
   * - r02, before both changes
     - -40.3
     - -121.6
     - 8 (u_credit)
   * - Unwrapped rotation
     - -46.5
     - -908.4
     - 40 (u_group 29, u_credit 11)
   * - Rotation registered ahead
     - -47.1
     - -421.4
     - 36 (u_credit)
   * - Port select first
     - -43.7
     - -171.5
     - 11 (u_credit)
   * - Two copies of the port select
     - -7.6
     - -7.6
     - 1 (u_credit)

Synthesis now gives 56,626 cells with 10,792 registers. The core is 217.78 x
136.08 um at 53.8% starting utilization, and 59% after placement. Shift mode has
+2,615 ps, and hold at ideal clocks +33.4 ps. The band densities are 39.5% south,
31.5% middle and 51.2% north. The run was made on 4 threads while other runs shared
the machine, and the flow's results move by about 20 ps from one netlist to the
next, so -7.6 ps is within that noise of met.
