Didim-PBR interface
===================

This page specifies what you see at the ports and registers of ``didim_pbr``.
It is written so that you can verify the block from it alone. Cycle numbers count
rising edges of ``clk_core``. Edge 0 is the edge at which a header is accepted.

Ports
-----

All port-controller and crossbar ports are timed against ``vclk_xbar``, a virtual
clock with the period and source of ``clk_core``. The register port is timed against
``clk_mgmt``. Every input is registered at the pin, and every output comes straight
from a register.

.. list-table:: Clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.125 GHz (0.888 ns). Root on the north edge.
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - Core reset, active low. Synchronized inside, in both directions.
   * - ``clk_mgmt``
     - in
     - 1
     -
     - Register-port clock, 250 MHz, asynchronous to ``clk_core``.
   * - ``rst_mgmt_n``
     - in
     - 1
     - ``clk_mgmt``
     - Register-port reset, active low. Synchronized inside, in both directions.
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in[8:0]``
     - in
     - 9
     - ``clk_scan``
     - Chain inputs. Chains 0 to 7 are in ``clk_core``, chain 8 in ``clk_mgmt``.
   * - ``scan_out[8:0]``
     - out
     - 9
     - ``clk_scan``
     - Chain outputs. Low in the RTL; the chains are stitched in the layout.

.. list-table:: Port-controller link N (N = 0 to 3), south edge, 400 ps in and out
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pcN_valid``
     - in
     - 1
     - A header is offered in this cycle.
   * - ``pcN_vc``
     - in
     - 1
     - Arrival virtual channel of the header (0 up, 1 down).
   * - ``pcN_hdr``
     - in
     - 128
     - The header. Bit map below.
   * - ``pcN_link_up``
     - in
     - 1
     - The link is trained and the controller may send.
   * - ``pcN_crd_rtn``
     - out
     - 8
     - One credit of sub-queue *s* is returned in each cycle that bit *s* is high.
   * - ``pcN_ready``
     - out
     - 1
     - The block is out of reset and its tables are cleared.

.. list-table:: Crossbar, north edge, lane 0 at the west, 580 ps in and out
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``xb_req_valid[3:0]``
     - out
     - 4
     - Lane *L* presents a header in this cycle. One cycle per header.
   * - ``xb_req_dest[19:0]``
     - out
     - 20
     - Egress switch port of lane *L* in bits ``5L+4:5L``.
   * - ``xb_req_vc[3:0]``
     - out
     - 4
     - Output virtual channel of lane *L* (0 up, 1 down).
   * - ``xb_req_hdr[511:0]``
     - out
     - 512
     - Header of lane *L* in bits ``128L+127:128L``, after HBR translation.
   * - ``xb_gnt[3:0]``
     - in
     - 4
     - Each pulse on bit *L* gives lane *L* one crossbar request slot.
   * - ``xb_crd_valid[3:0]``
     - in
     - 4
     - Up to four egress credit returns in one cycle.
   * - ``xb_crd_id[31:0]``
     - in
     - 32
     - Counter of return *i* in bits ``8i+7:8i``: egress port (7:3), class (2:1), VC (0).
   * - ``xb_cong[95:0]``
     - in
     - 96
     - Congestion level of switch port *p* in bits ``3p+2:3p``. 0 is the least congested.
   * - ``xb_ready``
     - out
     - 1
     - The same condition as ``pcN_ready``.

.. list-table:: Register port, east edge, 1.6 ns in and out against ``clk_mgmt``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mgmt_req``
     - in
     - 1
     - Four-phase request.
   * - ``mgmt_we``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``mgmt_addr``
     - in
     - 16
     - Word address. Register map below.
   * - ``mgmt_wdata``
     - in
     - 32
     - Write data.
   * - ``mgmt_ack``
     - out
     - 1
     - Four-phase acknowledge.
   * - ``mgmt_rdata``
     - out
     - 32
     - Read data, valid while ``mgmt_ack`` is high. Zero after a write and when ``mgmt_err`` is high.
   * - ``mgmt_err``
     - out
     - 1
     - Valid while ``mgmt_ack`` is high. The address is not mapped, or the register is read-only.

Header
------

A header is one 128-bit slot of a 256-byte flit. The block reads only the routing
fields in the upper half. Everything else is carried unchanged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:116
     - ``DPID``
     - Destination PBR ID
   * - 115:104
     - ``SPID``
     - Source PBR ID
   * - 103:102
     - ``CLASS``
     - Message class: 0 Req, 1 RwD, 2 NDR, 3 DRS
   * - 101
     - ``UIO``
     - 1 for unordered I/O traffic
   * - 100
     - ``PBR``
     - 1 for PBR form, 0 for HBR form
   * - 99:96
     - ``HBR_KEY``
     - Index into the port's HBR map (HBR form only)
   * - 95:0
     - payload
     - Not interpreted

A header in HBR form is translated when it is accepted. If the port's HBR map entry
``HBR_KEY`` is valid, ``DPID`` takes the entry's ID, ``SPID`` takes the port's
``PORT_PID``, and ``PBR`` is set. All other bits stay as they came. If the entry is
invalid, the header is queued unchanged and dropped later with reason
``HBR_UNMAPPED``. A header in PBR form is never changed.

Upstream credits and the link
-----------------------------

Each port has eight sub-queues of 16 entries. The sub-queue of a header is
``s = 2 * CLASS + pcN_vc``. The controller holds one credit per free entry of each
sub-queue and spends one for each header that it sends on that sub-queue.

A header is accepted at an edge where ``pcN_valid``, ``pcN_link_up`` and
``pcN_ready`` are all high. The block ignores ``pcN_valid`` at any other edge.

After ``pcN_ready`` rises, the block returns 16 credits for every sub-queue of each
port whose link is up, one per cycle on each bit of ``pcN_crd_rtn``. After that it
returns one credit when an entry is freed. An entry is freed when its header is sent
to the crossbar or dropped, never when it is withdrawn.

The link follows these rules, so that the controller never holds more credits than
there are free entries:

* The controller sets its credits to zero when it lowers ``pcN_link_up``, and ignores
  ``pcN_crd_rtn`` while ``pcN_link_up`` is low.
* ``pcN_link_up`` stays low for at least 4 cycles.
* The block returns no credit while the link is down. Queued headers still drain.
* When the link rises, the block returns one credit for each free entry of each
  sub-queue (16 minus the headers it holds), and then one per freed entry.

The first credit of a re-advertisement appears at ``pcN_crd_rtn`` no earlier than
2 cycles after the edge at which ``pcN_link_up`` is first seen high. Because the
link is registered at the pin, ``pcN_crd_rtn`` can still pulse for up to 2 cycles
after ``pcN_link_up`` falls. The controller ignores those pulses, and the block
counts them as returned, so the re-advertisement covers them.

A launched header's credit appears at ``pcN_crd_rtn`` 11 cycles after its
acceptance when nothing waits: the outcome is registered at edge 9, the entry is
freed at edge 10 and the return is registered at edge 11.

Crossbar requests, slots and egress credits
-------------------------------------------

A lane presents a header by raising ``xb_req_valid[L]`` for one cycle with its
destination, VC and header. The crossbar captures it at the next edge. Lane *L*
carries the headers of port *L* only.

A lane needs a crossbar slot and an egress credit to send. The crossbar gives lane
*L* one slot for each cycle in which ``xb_gnt[L]`` is high. A lane holds at most
15 slots. The crossbar returns one egress credit for each ``xb_crd_valid[i]`` that
is high, to the counter named by ``xb_crd_id[8i+7:8i]``. There are 256 counters
(32 egress ports x 4 classes x 2 VCs), and each holds at most 63 credits. The
crossbar never has more than 15 slots outstanding to a lane or 63 credits to a
counter. Several
returns to one counter in one cycle all count. Both kinds of credit are counted only
at edges where ``xb_ready`` is high, and all counters are zero after reset. The
crossbar advertises its slots and credits after ``xb_ready`` rises.

A header that has no egress credit or no slot when it reaches the credit stage is
withdrawn and tried again later. Its sub-queue is then left out of the dequeue for
16 cycles, and other sub-queues of the port keep flowing, so that no class blocks
another. A header is never sent on a credit that was not returned.

When four lanes compete for one counter in one cycle, they are served in rotating
priority. A lane that misses its credit reserves the counter or waits for it through
a reservation slot. Each lane has eight, one for each sub-queue of its port. The
first lane in rotation to miss on a counter that no lane has reserved reserves it,
and a lane that misses on a counter that another lane has reserved waits for it. A
lane that already holds or waits for the counter, through either of its two slots of
that class, goes on through that slot, so a counter has one holder at most, and
either of the holder's heads may spend the last credit. While a counter is reserved,
other lanes may spend only the credits above one. A reservation passes to the next
waiting lane, in rotation after the holder, or is released:

* when the holder spends a credit of the counter,
* when the holder has no crossbar slot for a header on the counter while another
  lane waits or starts to wait at the same check (the holder then waits behind it),
* 256 to 512 cycles (257 to 512 exactly) after the holder took or received the
  reservation or last restarted its timer, or
* when the head whose slot holds the counter misses its credit on another counter.

The timer ends at the second tick of a free-running count that ticks every 256
cycles. A credit miss of either head of the holder on the counter restarts it, and
so does a crossbar slot miss with no lane waiting. A slot follows its head, so a
head that misses on a new counter also drops its slot's wait for the old one, in the
same check. A reservation takes effect at the next check after the miss that made
it. Each event acts on the slot that holds or waits for its counter, so a slot miss
on one counter never passes on a reservation that the lane holds on another. A
holder that keeps missing keeps its reservation for as long as it misses, at any
return interval. Release 2.0 also ended every reservation 768 to 1,024 cycles after
it was taken (its age) and then, with no lane waiting, barred the slot from the
counter for up to 256 cycles. Release 2.1 has neither.

A lane waits for a counter from the miss that gives it a place among the waiters
until it holds the counter, and every credit miss gets a place. While a lane waits,
each other lane takes that counter's last credit at most once before the waiting
lane holds it. Credits above one may go to any lane. The bound holds for every miss,
at any return interval of egress credits (returns more than 1,024 cycles apart
included), at any rate of crossbar slots, with several credits returned to one
counter in one cycle, beside a stalled sub-queue of the same class in the same lane
(a head whose egress port is down) and when a head's counter changes. A holder that
passes the reservation on for want of a slot starts a new wait, so with few slots a
lane can lose more last credits in a row, each wait within the bound.

Routing
-------

The destination routing table (DRT) has 4,096 entries, one per ``DPID``.

.. list-table:: DRT entry (26 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 25
     - ``VALID``
     - The entry routes. An invalid entry drops the header.
   * - 24
     - ``GROUP``
     - ``TARGET`` names a route group, not a port.
   * - 23
     - ``DOWN``
     - The next hop is on the down channel.
   * - 22:18
     - ``TARGET``
     - Egress switch port (0 to 31), or route-group number.
   * - 17:0
     - ``TAG``
     - Stored and read back for software. Not used for routing.

Each entry is stored as a 32-bit codeword: data in bits 25:0 and six check bits in
bits 31:26. The check bits form an extended Hamming code. Number the codeword
positions 1 to 31, put check bit *k* (k = 0 to 4) at position 2\ :sup:`k`, and put
data bits 0 to 25 at the remaining positions in ascending order (data bit 0 at
position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9 and so on). Check bit *k*
is the XOR of the data bits whose position has bit *k* set, and is stored in
codeword bit 26 + *k*. Bit 31 is the XOR of the other 31 codeword bits. A lookup
corrects a single flipped bit (counted in ``ECC_CORRECTED``) and drops the header on
two flipped bits (reason ``ECC_UNCORRECTABLE``). A correction is counted once for
each lookup whose header is launched, dropped or withdrawn at V0, so a header that
is withdrawn and looked up again counts again. A squashed header counts nothing.

The route-group table (RGT) holds ``ROUTE_GROUPS`` groups (8 in this design). Each
group has a member count ``COUNT`` (0 to 8) and members ``MEMBER[0..7]`` (egress
ports). Members at index ``COUNT`` and above are not used. A group number of
``ROUTE_GROUPS`` or more, or a ``COUNT`` of 0, is an empty group.

A header routes as follows:

#. If ``GROUP`` is 0, the egress port is ``TARGET``.
#. If ``GROUP`` is 1 and ``UIO`` is 1, the egress port is a member at the lowest
   congestion level among the group's members. The levels are those that the pin
   register samples from ``xb_cong`` at edge V0 - 3 (group mask and per-lane pick
   each take one edge after it). Lanes pick different members where
   several share the lowest level: lane *L* takes the (``(L + F) mod n``)-th of the
   *n* such members in index order, where *F* is a 3-bit count that advances at
   every edge at which the table region runs, and
   ``L + F`` is taken without wrapping (0 to 10).
#. If ``GROUP`` is 1 and ``UIO`` is 0, the egress port is member
   ``(H * COUNT) >> 6``, where ``H = SPID[5:0] ^ SPID[11:6]``. Ordered traffic from one
   source therefore always takes the same member.
#. The output VC is 1 (down) if the arrival VC is 1 or ``DOWN`` is 1.

A header is dropped, counted and its entry freed for the first of these reasons that
applies: ``HBR_UNMAPPED`` (``PBR`` still 0), ``ECC_UNCORRECTABLE``, ``INVALID``
(``VALID`` is 0), ``VC_VIOLATION`` (arrived on the down VC, and ``DOWN`` is 0),
``EMPTY_GROUP``. Reason codes are 1 to 5 in this order.

Order and throughput
--------------------

Headers of one sub-queue reach the crossbar in the order in which they were
accepted. Headers of different sub-queues, or of different ports, are in no defined
order. Ordered headers from one source to one destination stay in order, because
they share a sub-queue and a member.

Four headers per cycle, one per port, reach the crossbar when their ``DPID`` values
lie in different DRT banks (``DPID[2:0]``) and slots and credits are available. A
lane that loses the bank to another lane waits and tries again in the next cycle,
in rotating priority. With no contention, a header accepted at edge 0 is captured by
the crossbar at edge 11, within the specification's bound of 12 cycles.

Register map
------------

Addresses are word addresses on ``mgmt_addr``. Fields not listed read as 0. An
address that is not listed, and a write to a read-only register, end with
``mgmt_err`` high and change nothing. Every value below is the reset value of
``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5042_5201
     - Block identifier and version
   * - 0x0001
     - ``STATUS``
     - RO
     - see fields
     - [0] ready, [7:4] ``pcN_link_up`` as seen by the block, [20:16] ``ROUTE_GROUPS``
   * - 0x0002
     - ``ECC_DIAG``
     - RW
     - 0
     - [31:0] XOR mask applied to the codeword of the next DRT write. Cleared when that write completes.
   * - 0x0004 + N
     - ``PORT_PID[N]``
     - RW
     - 0
     - [11:0] PBR ID of port N, used as ``SPID`` in translated headers
   * - 0x0010
     - ``DROP_HBR``
     - RW
     - 0
     - [15:0] headers dropped with reason 1, saturating. A write clears it.
   * - 0x0011
     - ``DROP_ECC``
     - RW
     - 0
     - [15:0] reason 2, as above
   * - 0x0012
     - ``DROP_INVALID``
     - RW
     - 0
     - [15:0] reason 3, as above
   * - 0x0013
     - ``DROP_VC``
     - RW
     - 0
     - [15:0] reason 4, as above
   * - 0x0014
     - ``DROP_GROUP``
     - RW
     - 0
     - [15:0] reason 5, as above
   * - 0x0015
     - ``DROP_FIRST``
     - RW
     - 0
     - First drop since cleared: [31] valid, [18:16] reason, [13:12] port, [11:0] ``DPID``. A write clears it.
   * - 0x0016
     - ``ECC_CORRECTED``
     - RW
     - 0
     - [15:0] single-bit errors corrected in lookups, saturating. A write clears it.
   * - 0x0100 + 16N + K
     - ``HBR_MAP[N][K]``
     - RW
     - 0
     - [12] valid, [11:0] ``DPID`` for key K of port N
   * - 0x0200 + G
     - ``RGT_COUNT[G]``
     - RW
     - 0
     - [3:0] member count of group G. Writes of 9 to 15 to this field store 8.
   * - 0x0400 + 8G + M
     - ``RGT_MEMBER[G][M]``
     - RW
     - 0
     - [4:0] egress port of member M of group G
   * - 0x1000 + D
     - ``DRT[D]``
     - RW
     - 0
     - Write: [25:0] entry for ``DPID`` D. Read: [31:0] the stored codeword, uncorrected.

RGT addresses exist for G below ``ROUTE_GROUPS`` only. When several lanes drop in
one cycle, every counter counts all of them, and ``DROP_FIRST`` logs the lowest lane.

Register-port protocol
----------------------

The port is a four-phase handshake in ``clk_mgmt``:

#. You drive ``mgmt_addr``, ``mgmt_we`` and ``mgmt_wdata`` and then raise ``mgmt_req``.
   Hold them stable until ``mgmt_ack`` rises.
#. The block performs the access and raises ``mgmt_ack`` with ``mgmt_rdata`` and
   ``mgmt_err``. They stay valid while ``mgmt_ack`` is high.
#. You lower ``mgmt_req``. The block lowers ``mgmt_ack`` once the core has seen the
   request fall, as described below.
#. You may raise ``mgmt_req`` again once ``mgmt_ack`` is low.

The handshake works at any ratio of ``clk_core`` to ``clk_mgmt``. This matters at
start-up, when the core may run from a reference or bypass clock (25 MHz, say)
before its PLL locks while the tables are programmed. Two synchronizers carry the
handshake across: the request into ``clk_core``, and the core's done back into
``clk_mgmt``. A third one returns the core's synchronized request to ``clk_mgmt`` as
an echo, so that the register-port side knows when the core has seen the request
fall.

.. list-table:: Register-port handshake
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Rule
   * - Request (``clk_mgmt``)
     - Falls at the edge that samples ``mgmt_req`` low, or at the first edge after
       that which sees the echo high, so that the core has seen every request that was
       registered. Held high through a replay (see Reset). Rises at an edge that
       samples ``mgmt_req`` high only while the echo, the synchronized done and
       ``mgmt_ack`` are all low, and no request is abandoned.
   * - ``mgmt_ack``
     - Rises on a synchronized done while the request is registered high, once per
       done. Falls at the edge after the request, the synchronized done and the echo
       have been seen low at four edges in a row, with the core out of reset and its
       clear and no replay under way.
   * - ``mgmt_rdata``, ``mgmt_err``
     - Loaded when ``mgmt_ack`` rises, held while it is high, cleared when it falls.
   * - Core result
     - Loaded when the core finishes an access. Not cleared by the core reset.

The core lowers its done at the third ``clk_core`` edge after the edge that samples
the request low, or at the fourth when the clock of the core's register logic had
stopped, and ``mgmt_ack`` falls at the sixth ``clk_mgmt`` edge after that. A
synchronizer whose input changes close to an edge can take one edge more, and the
counts below allow one extra edge of its own clock for each synchronizer on the path.

.. list-table:: Acknowledge timing in ``clk_mgmt`` edges (``clk_mgmt`` at 4 ns)
   :header-rows: 1

   * - ``clk_core`` period
     - ``mgmt_ack`` rises after the core's done
     - ``mgmt_ack`` falls after the edge that samples ``mgmt_req`` low
   * - 0.888 ns
     - 3rd or 4th edge
     - 6th to 8th edge
   * - 5 ns
     - 3rd or 4th edge
     - 8th to 14th edge
   * - 40 ns
     - 3rd or 4th edge
     - 26th to 57th edge

A request raised before the echo has fallen, or after a register-port reset while
the core still works on an earlier access, waits in the block until the core is
ready for it.

Each access is answered once. The block raises ``mgmt_ack`` only while it sees the
request high, and answers the next request only after the core has seen the previous
one fall, so a result never answers a later request. Lower ``mgmt_req`` after
``mgmt_ack`` rises. An access that meets a core reset is performed again after the
clear, as described under Reset.

A write has taken effect when ``mgmt_ack`` rises. HBR map, port ID and RGT writes
take effect at one edge of ``clk_core``. A header resolved through a group uses the
group's count, members and congestion mask from before that edge or from after it,
never a mix. A DRT write reads the 64-bit row that holds the entry, replaces the
32-bit codeword of the entry and writes the row back. The other entry of the row is
rewritten exactly as read. A lookup of the same entry gets the old or the new
entry, never a mix, and every header accepted after ``mgmt_ack`` rises gets the new
one. A DRT read returns the codeword without correction.

Lookups have priority at a DRT bank. A register-port read, and each bank cycle of
a read-modify-write, takes the next cycle of its bank once it has waited 8 cycles,
so a register access completes in bounded time under any traffic.

Reset
-----

**Core reset.** ``rst_core_n`` is synchronized inside, so the internal reset asserts
and releases on ``clk_core`` edges, at most 3 cycles after the pin. While it is
asserted and during the table clear, ``pcN_ready`` and ``xb_ready`` are low. All
queued headers, credits, slots, reservations, counters and registers of the core
return to their reset values, and ``xb_req_valid`` and ``pcN_crd_rtn`` are low. After
the reset releases, the block writes all 2,048 DRT rows to zero (256 cycles), then
raises ``pcN_ready`` and ``xb_ready`` together and advertises upstream credits to each
port whose link is up. Both neighbours drop their credit state for this block when
``ready`` falls and start again only after it rises. A register access that arrives
during the reset or the clear is acknowledged after the clear, because the core does
not take a request until the clear has ended.

An access whose handshake is open when the core reset takes hold, while the register
port still shows the request registered or the echo or the done high, is performed
again from the start after the clear with its own address, direction and
data, whether or not ``mgmt_req`` is still high. It is acknowledged once. If
``mgmt_ack`` has not yet risen, it rises with the result of the repeated access, or
with that of the first one where the core finished it just before its reset took
hold. If it has risen, it stays high until the repeated access has finished and
``mgmt_req`` is low, about 70 ``clk_mgmt`` edges after ``rst_core_n`` rises at 0.888 ns (67 to 71 in the testbench).
A write can therefore take effect twice with the same data. The register port sees
every core reset that the core takes, however short, because the clear after it lasts
256 cycles. Because ``mgmt_ack`` falls only after the port has seen the request, the
echo and the done low at four edges in a row, a core reset that takes hold while the
port still shows any of them reaches the port while ``mgmt_ack`` is high. A reset that
takes hold within those four edges, after the core has finished the access and seen
its request fall, can let ``mgmt_ack`` fall as usual, and then clears the written
register like any later reset.

At power-up and after scan shift, hold ``rst_core_n`` and ``rst_mgmt_n`` low together
for at least two ``clk_mgmt`` cycles (10 ``clk_core`` cycles at 0.888 ns), with both
clocks running.
A header offered in the first cycle after ``ready`` rises is accepted normally.

**Register-port reset.** ``rst_mgmt_n`` is synchronized in the same way. The
synchronized reset rises at the second ``clk_mgmt`` edge after the pin falls, and the
register port's registers clear at the edge after it. From that third edge until the
synchronized reset falls, two edges after the pin rises, ``mgmt_ack``, ``mgmt_rdata``
and ``mgmt_err`` are low and ``mgmt_req`` is ignored. Lower ``mgmt_req`` when you
assert the reset. An acknowledge in the two edges before the reset acts answers the
access that the reset abandons; ignore it. You may raise the next request from the
third edge on; the block takes it once the synchronized reset has fallen. Because ``mgmt_ack`` now waits for the core to see the request fall,
after a reset of two edges the last access's ``mgmt_ack`` can still be high in the
first cycle after ``rst_mgmt_n`` rises (in release 1.0 it had fallen by then). Raise the
next request, as always, once ``mgmt_ack`` is low. An access already started in the
core completes (a write takes effect) but is not acknowledged. The first request after
the reset, even one raised in the first cycle after ``rst_mgmt_n`` rises in which
``mgmt_ack`` is low, is answered with its own result, within the rule for an abandoned request below. Lookups and
the crossbar are not affected.

From release 1.3 a request that the block has registered completes its handshake
with the core through ``rst_mgmt_n``. The block keeps it until the core has seen it,
and keeps its address, direction and data until the core has seen it fall. Such an
abandoned access is performed once with its own address, direction and data, or not
at all, and is never acknowledged. A request that you raise after the reset, in any
cycle and with any pins, waits in the block until the core has seen the abandoned
one fall, and is answered with its own result. You may change ``mgmt_addr``,
``mgmt_we`` and ``mgmt_wdata`` in the first ``clk_mgmt`` cycle after the reset.

In release 1.2 a request that the reset abandoned before the core had seen it fall
could still start an access in the core after the reset ended, and that access
captured the address, direction and data registers, which then loaded from the pins
while the request was low. Release 1.2 therefore asked you to keep the abandoned
access's pins, and ``mgmt_req`` low, for three ``clk_core`` cycles after ``rst_mgmt_n``
rose (protocol guide, run ``messages_address_1_2``). Release 1.3 holds the request
and those registers itself, so no such hold is needed.
