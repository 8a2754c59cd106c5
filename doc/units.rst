Didim-PBR units and their connections
=====================================

This page fixes the module boundaries of ``didim_pbr``, the signals between the
units and the edge at which each one is registered. You need it when you change a
unit or its neighbour. The behaviour seen at the ports is in the interface page, and
it takes precedence.

Conventions
-----------

* Every unit resets synchronously with ``reset`` (active high), which comes from
  ``pbr_reset_sync`` and changes only on ``clk_core`` edges. The ``clk_mgmt`` side
  uses its own ``mgmt_reset`` in the same way. No flop other than the synchronizers
  has an asynchronous reset.
* Per-lane buses are packed, lane *L* in slice *L*. Lane *L* carries port *L*.
* A signal named ``*_q`` is a register output. "Registered at edge *n*" follows the
  edge numbering of the header path in the specification.
* A sub-queue index ``sq`` is ``{CLASS, arrival VC}`` and an entry index ``idx`` is
  4 bits. The queue macro row of an entry is ``{sq, idx}``.
* Every unit that sits behind a regional clock gate drives a registered ``busy``
  output. It is high whenever the unit holds any state that must still change: a
  valid stage, a nonzero counter that counts down, an output pulse register that is
  high, a pending request. A region may stop only when its busy is low, so a stopped
  region never holds a pulse on an output.
* Macros, clock gates and synchronizers appear only inside their wrappers.

Clock regions
-------------

``didim_pbr`` instantiates the gates of the trunk. Each regional gate is a
``pbr_clock_gate`` whose enable is an OR of registers, with at most two gates of
logic after them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Gate enable
     - Units or registers clocked
   * - ``clk_port[N]``
     - ``reset | ~ready_q | port_wake[N] | port_busy[N] | cfg_port_pending[N]``
     - ``pbr_ingress`` stage S1, HBR map and ``PORT_PID`` of port N; all of ``pbr_hdr_queue`` N
   * - ``clk_table``
     - ``reset | ~ready_q | |deq_valid | table_busy | cfg_table_pending``
     - ``pbr_route_lookup``, ``pbr_route_group``
   * - ``clk_vc``
     - ``reset | ~ready_q | |l3_valid | vc_busy | |gnt_ok | |crd_ok | regs_busy``
     - ``pbr_vc_credit``, ``pbr_core_regs``, the valid, destination and VC registers of ``pbr_xbar_if``
   * - ``clk_always``
     - ``always_on_q``, a kept register that reset sets to 1
     - port registers for valid, VC, link, ``ready`` outputs and crossbar inputs; ``ready_q``
   * - pcN header gate
     - ``pcN_valid`` (the pin)
     - the 128-bit ``pcN_hdr`` port register (inside ``pbr_ingress``)
   * - crossbar header gate
     - ``v1_valid[L]``
     - the 128-bit ``xb_req_hdr`` lane register (inside ``pbr_xbar_if``)

``port_wake[N]`` is ``pbr_ingress``'s always-on ``wake_q``: a header was accepted at
the last edge, or the registered link state differs from the one the port region saw
last. Synthesis may add its own gates below a regional gate for register banks with
an enable.

pbr_ingress (one per port)
--------------------------

Holds the port's input registers (edge 0), the classifier and HBR translation
(stage S1, edge 1), the 16-entry HBR map and ``PORT_PID``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk_root``, ``clk_always``, ``clk_port``, ``scan_en``, ``reset``
     - in
     - 1
     - Ungated core clock for the header gate, always-on clock, port region clock
   * - ``ready_q``
     - in
     - 1
     - Internal ready
   * - ``pc_valid``, ``pc_vc``, ``pc_hdr``, ``pc_link_up``, ``pc_ready``
     - pins
     -
     - The port's pins (``pc_ready`` is a register on ``clk_always`` that copies ``ready_q``)
   * - ``link_q``
     - out
     - 1
     - ``pc_link_up`` registered at the pin (always-on)
   * - ``wake_q``
     - out
     - 1
     - See Clock regions
   * - ``s1_valid``, ``s1_sq[2:0]``, ``s1_hdr[127:0]``
     - out
     - 
     - Registered at edge 1 on ``clk_port``. Valid when a header was accepted at edge 0.
   * - ``cfg_map_we``, ``cfg_pid_we``, ``cfg_key[3:0]``, ``cfg_wdata[12:0]``
     - in
     -
     - Single-cycle writes from ``pbr_core_regs``
   * - ``cfg_map_rdata[12:0]``, ``cfg_pid[11:0]``
     - out
     -
     - Map entry ``cfg_key`` and the port ID, for register reads

A header is accepted at edge 0 when ``valid``, ``link_up`` and the ``pc_ready`` that
the controller saw are all high; ``pbr_ingress`` keeps a one-cycle delayed copy of
its ``pc_ready`` register for this.

pbr_hdr_queue (one per port)
----------------------------

Holds the two ``pbr_sram_2c`` macros (upper and lower 64 bits), the eight sub-queues,
the dequeue pick, rewind and back-off, the occupancy and the upstream credit return.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk_port``, ``reset``, ``ready_q``, ``link_q``
     - in
     - 1
     -
   * - ``s1_valid``, ``s1_sq``, ``s1_hdr``
     - in
     -
     - From ``pbr_ingress``. Both macros are written at edge 2 at row ``{sq, wr_ptr[sq]}``.
   * - ``deq_valid``, ``deq_sq[2:0]``, ``deq_idx[3:0]``
     - out
     -
     - Registered at edge 3: a read of the upper macro was issued at this edge.
   * - ``deq_upper[63:0]``
     - out
     - 64
     - Upper macro read data, valid in the cycle after edge 3 only.
   * - ``skid_pop``
     - in
     - 1
     - From ``pbr_route_lookup``, registered: one skid place was freed at the previous edge.
   * - ``lower_rd_valid``, ``lower_rd_addr[6:0]``
     - in
     -
     - From the lane's L3 stage. The lower macro captures them at edge 8.
   * - ``lower_rdata[63:0]``
     - out
     - 64
     - Lower macro read data, valid in the cycle after edge 8 only.
   * - ``res_valid``, ``res_kind[1:0]``, ``res_sq[2:0]``, ``res_idx[3:0]``
     - in
     -
     - Outcome of V0 for the lane, registered at edge 9. Kind 0 launch, 1 drop, 2 withdraw.
   * - ``pc_crd_rtn[7:0]``
     - out
     - 8
     - Pin register.
   * - ``busy``
     - out
     - 1
     -

The dequeue issues a read only while its registered count of free skid places is
above zero. The count starts at 4, falls by one at each issue and rises by one for
each ``skid_pop``. Each place is busy for four cycles at most when the lane wins its
bank at once, so four places sustain one read per cycle. The pick is round robin over
sub-queues that have an entry not yet read and are not backed off.

On a launch or drop the queue frees the entry at the head of its sub-queue (it is
always ``res_idx``), lowers the occupancy and owes one credit. On a withdrawal it
sets the sub-queue's read pointer to ``res_idx`` and backs the sub-queue off for 16
cycles. A credit owed is returned only while ``ready_q`` and the link are up. On the
rise of (``ready_q`` and link up) as seen in the port region, the credits owed for
each sub-queue become 16 minus its occupancy. The occupancy counts from acceptance
(``s1_valid``) to the free.

pbr_route_lookup (one)
----------------------

Holds the L0 skids, the bank arbiter, the eight ``pbr_sram_1p`` banks, the read
crossbar, the SEC-DED decoder, the write engine and the table clear.

Per lane, with packed buses: ``deq_valid``, ``deq_sq``, ``deq_idx``, ``deq_upper`` in;
``skid_pop`` out. Stages:

* L0 (edge 4): the skid, four places, captures ``deq_upper`` with its tag.
* Bank arbitration (cycle 4 to 5): each skid head requests bank ``DPID[2:0]``.
  Rotating priority among lanes; the write engine wins when it has waited 8 cycles.
  The winner's row ``DPID[11:4]`` goes to the macro, which reads at edge 5. A loser
  keeps its head.
* L1 (edge 5): header, tag, bank and half ``DPID[3]``. ``skid_pop`` is registered here.
* L2 (edge 6): the 32-bit codeword chosen from the bank's row by bank and half.
* L3 (edge 7): corrected entry and flags.

.. list-table:: L3 outputs, per lane, registered at edge 7
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``l3_valid``
     - 1
     -
   * - ``l3_upper``
     - 64
     - Upper header half (``DPID``, ``SPID``, ``CLASS``, ``UIO``, ``PBR``...)
   * - ``l3_sq``, ``l3_idx``
     - 3, 4
     - Queue tag
   * - ``l3_entry``
     - 26
     - Corrected entry
   * - ``l3_ecc_fix``, ``l3_ecc_bad``
     - 1, 1
     - A single bit was corrected; two bits were flipped

``lower_rd_valid = l3_valid`` and ``lower_rd_addr = {l3_sq, l3_idx}`` go to the lane's
queue. The write engine takes one request at a time from ``pbr_core_regs``:
``drt_req`` (held until ``drt_done``), ``drt_we``, ``drt_dpid[11:0]``,
``drt_wdata[25:0]``, ``drt_xor[31:0]``; it answers with a one-cycle ``drt_done`` and
``drt_rdata[31:0]`` (the raw codeword for a read). A write reads the row, then writes
it. Each of its bank cycles follows the 8-cycle rule. After ``reset`` the clear
writes row 0 to 255 of all eight banks with zero and then drops ``clear_busy``.
``busy`` covers the skids, L1 to L3, the write engine and the clear.

pbr_route_group (one)
---------------------

Holds copy A of the RGT (feeds the congestion masks, south band), copy B (feeds the
per-lane select, north band), the per-group masks and the per-lane select.

* RGT writes: ``rgt_we``, ``rgt_count_we``, ``rgt_group[4:0]``, ``rgt_member[2:0]``,
  ``rgt_wdata[4:0]``. Copy A changes at the write edge E. The mask register of each
  group loads every cycle from copy A and ``xb_cong_q``, so the mask registered at
  E+1 is the first from the new list. The UIO pick of each group and lane is
  registered from the mask at the next edge, E+2, and copy B changes at E+2 too, so
  the select sees list, count, mask and pick change together. The pick stage takes
  the ``(L + F) mod n`` work out of cycle 7 to 8.
* Register reads: ``rgt_rd_group``, ``rgt_rd_member`` in, ``rgt_rd_count[3:0]`` and
  ``rgt_rd_port[4:0]`` out (from copy B).
* Per lane, combinational from the L3 registers: group ``l3_entry[22:18]``,
  ``UIO`` and ``SPID`` in; ``grp_port[4:0]`` and ``grp_empty`` out.
* ``F`` is a 3-bit count that advances on every ``clk_table`` edge.

pbr_vc_credit (one)
-------------------

Holds V0 (edge 8), the credit check and spend (cycle 8 to 9), V1 (edge 9), the 256
egress credit counters, the reservations, the four lanes' slot counters and the
expected-index table used to squash.

* V0 captures the L3 outputs and ``grp_port``/``grp_empty``, with the egress port,
  output VC and drop reason worked out in cycle 7 to 8.
* In cycle 8 to 9 a header is squashed when its ``idx`` differs from the lane's
  expected next index for its ``sq`` (a table of 8 x 4 bits per lane, reset to 0).
  Otherwise it is dropped, launched, or withdrawn. A launch or drop sets the expected
  index to ``idx + 1``; a withdrawal leaves it. A squashed header sends no result.
* Outcomes go to the lane's queue as ``res_valid``, ``res_kind``, ``res_sq``,
  ``res_idx``, registered at edge 9.
* V1 holds the launch: ``v1_valid``, ``v1_dest[4:0]``, ``v1_vc``, and ``v1_hdr[127:0]``
  made of the upper half and ``lower_rdata`` captured at edge 9.
* Credit returns and grants come qualified from ``pbr_xbar_if``: ``crd_ok[3:0]``,
  ``crd_id_q[31:0]``, ``gnt_ok[3:0]``.
* A launch is applied to the counters, the slot counters and the expected-index
  table at the edge after its check, and the check in the meantime counts it as
  pending, so the outcome is the same as an update at the check's own edge.
* ``pbr_reservations`` registers each check's misses, slot misses (a live header
  with no crossbar slot, from the lanes' ``slot_miss``) and the holder's spends, and
  the holders of each lane's counter as the check saw them. It applies them to the
  32 slots (eight per lane, one per sub-queue) at the next edge and forwards the
  resulting slots into the next check's ``lane_holder``, so a reservation change
  takes effect at the next check. Each slot keeps one flag that records a tick of a
  shared 256-cycle count since the holder's last restart, and the slot times out at
  the second tick.
* To ``pbr_core_regs``: per lane ``drop_valid``, ``drop_reason[2:0]``,
  ``drop_dpid[11:0]``, and ``fix_valid`` (a corrected entry on a header that was not
  squashed).

pbr_xbar_if (one)
-----------------

Holds the north port registers. Inputs are registered on ``clk_always``:
``gnt_q``, ``crd_valid_q``, ``crd_id_q``, ``cong_q``. ``gnt_ok`` and ``crd_ok`` are
those ANDed with a one-cycle delayed copy of the ``xb_ready`` register, so that only
transfers that the crossbar saw with ready high count. X0 (edge 10) loads
``xb_req_valid``, ``xb_req_dest`` and ``xb_req_vc`` from V1 on ``clk_vc``, and
``xb_req_hdr`` through the lane's header gate.

pbr_mgmt_port and pbr_core_regs
-------------------------------

``pbr_mgmt_port`` runs on ``clk_mgmt``. It registers the pins, passes the request to
the core through ``pbr_sync``, and takes ``done`` back through another. Address,
direction and write data are held by the protocol while the request is high, so the
core captures them only after it has seen the synchronized request; ``mgmt_rdata``
and ``mgmt_err`` load from the core's held result once the synchronized ``done`` is
high. The request synchronizer into the core clears its second stage while the
core's ``ready_q`` is low, that is through the core reset and the table clear.

A third ``pbr_sync``, ``u_echo_sync``, brings the core's synchronized request back
into ``clk_mgmt``, so that the port knows when the core has seen the request fall.
``mgmt_rdata`` and ``mgmt_err`` are held until ``mgmt_ack`` falls. In
``pbr_core_regs`` the result registers ``result_rdata_q`` and ``result_err_q`` have
no reset.

A fourth ``pbr_sync``, ``u_core_reset_seen``, brings the core's synchronized reset
into ``clk_mgmt``, and a fifth, ``u_core_ready_seen``, the core's ``ready_q``. The
port sees the core down while either shows it. A request that the host lowers stays
registered until the echo shows that the core has seen it. A ``mgmt_reset`` or an
abandoned access (``abandoned_q``) holds the request register in the same way, and
drops it at once while the port sees the core in reset.

When the port sees the core down while the request is registered or ``mgmt_ack`` is
high, it sets ``replay_q`` and holds the request high, whatever ``mgmt_req`` does,
until the core has performed the access again after the clear. ``replay_armed_q`` is
set once the synchronized ``done`` has been seen low after the replay began, and the
next ``done`` ends the replay. ``mgmt_ack`` falls once ``quiet_edges_q`` has counted
four edges in a row with the request, the echo and the synchronized ``done`` low, the
core up and no replay. The request register rises, and the address, direction and
data registers load, only while those three and ``mgmt_ack`` are all low.

``pbr_core_regs`` runs on ``clk_vc`` with ``regs_busy`` in its enable. It decodes the
address, drives the single-cycle configuration writes and the DRT request, collects
the read data and holds the status counters. It starts an access when it sees the
synchronized request high, ``ready_q`` high and no access of its own under way. When
the access completes it raises ``done`` only if the synchronized request is still
high and has not fallen since the access started; otherwise it finishes silently. It
lowers ``done`` when the synchronized request falls. ``cfg_port_pending[N]`` and
``cfg_table_pending`` are registered and high while an access to that region is under
way. ``ready_q`` is set by the first edge at which ``clear_busy`` is low after reset.
