Didim-PBR specification
=======================

Didim-PBR routes message headers for one port bank of a CXL 3.x fabric switch. The
switch has 32 ports in eight banks of four, and each bank has one copy of this
block between its four port controllers and the central crossbar. The block accepts
up to one header per cycle from each port, looks up its destination, picks an egress
port and an output virtual channel, spends one egress credit and sends the header to
the crossbar. It is one flat level, ``didim_pbr``, in ASAP7 at 1.125 GHz
(0.888 ns), with about 50,000 standard cells and 16 SRAM macros.

The ports, the header map, the tables, the register map and the behaviour of each
reset are in the interface page. The module boundaries are in the units page. This
page covers the function, the pipeline, the memories, the clocks, scan, the
floorplan, the power grid and the budgets that size them.

Function
--------

Each port has an ingress unit and a header queue. The ingress unit registers the
header at the pin, translates a header in HBR form to PBR form through the port's
16-entry HBR map, and picks its sub-queue from the message class and the arrival VC.
The queue holds 128 headers in eight sub-queues of 16. The upper 64 bits of each
header hold the routing fields and go into one macro; the lower 64 bits go into a
second macro and are read only when the header is sent, so only 64 bits travel
through the lookup stages.

Each port's queue feeds one lane. The lane reads the destination routing table
(DRT), which is split into eight banks by ``DPID[2:0]``. Four lanes whose headers
fall in different banks proceed in the same cycle. An entry names either an egress
port or a route group. A group's member is chosen by congestion for unordered (UIO)
traffic and by a hash of the source ID for ordered traffic. The output VC follows
the up/down rule: a header that has turned downward never returns to the upward
channel.

At the credit stage the four lanes check and spend their egress credits together in
one cycle. A header that finds no credit or no crossbar slot is withdrawn and its
sub-queue is rewound, so that one starved class never blocks another. The register
port writes and reads all tables while lookups continue.

Header path
-----------

A header is accepted at edge 0. The table gives the register that each edge loads
when nothing waits.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Registered at that edge
   * - 0
     - port
     - The port register holds the header (acceptance)
   * - 1
     - S1
     - Classified, HBR translated, sub-queue chosen
   * - 2
     - write
     - Both queue macros written at the sub-queue tail
   * - 3
     - D
     - Dequeue picked, upper-half read issued
   * - 4
     - L0
     - Upper half in the lane's skid; bank requested
   * - 5
     - L1
     - Bank arbitration won, bank read
   * - 6
     - L2
     - Read crossbar delivers the 32-bit codeword to the lane
   * - 7
     - L3
     - SEC-DED corrected, port or group decoded
   * - 8
     - V0
     - Route-group member, output VC and drop reason; lower-half read issued
   * - 9
     - V1
     - Credit checked and spent; lower half captured; outcome to the queue
   * - 10
     - X0
     - Crossbar request register loaded
   * - 11
     -
     - The crossbar captures the request

The crossbar's capture at edge 11 is the edge that the specification's bound of
12 cycles counts, so one cycle is spare for a register stage on a long wire.

Lane flow
~~~~~~~~~

Every macro read lands in a register that always captures, because a macro output
is valid for one cycle only. The dequeue issues a read only against a registered
count of free places in a four-place skid at L0. The count falls at the issue and
rises one cycle after the place is freed by a bank grant. A place is therefore busy
from edge 3 to edge 6, four cycles, and four places sustain one header per cycle.
With two places the lane would reach only two headers in three cycles (0.67 per
cycle), and with three places and a registered return three in four.

From the bank read on, the lane never stalls, which gives the fixed latency. A lane
that loses its bank keeps its skid head and tries again in the next cycle. The
lower-half read is issued as the header enters V0, whatever the credit outcome, so
the credit decision drives only state next to V0.

Credit loop
~~~~~~~~~~~

The 256 egress counters (32 ports x 4 classes x 2 VCs, 6 bits each) start at zero
and are filled by the crossbar's returns. In cycle 8 to 9 the four lanes' targets are
checked and spent together with rotating priority among lanes, so that a counter is
never spent below zero. The check, the spend and the counter update form a loop of
one cycle. It cannot be pipelined, because a credit spent one cycle late would let
a second lane spend it too and overrun the egress buffer. This is the expected worst
path, so the counters sit next to the V0 registers, and V0 carries everything that
can be worked out one cycle earlier: the counter index, the class, and which lanes
share a counter.

A header that misses its credit or its crossbar slot is withdrawn at once. Its
sub-queue rewinds to it, the sub-queue's later headers already in the lane are
squashed, and the sub-queue is left out of the pick for 16 cycles. A header is
squashed when its entry index differs from the lane's expected next index for its
sub-queue, a table of eight 4-bit values per lane that a launch or a drop advances.
Queue entries are freed, and upstream credits returned, only at launch or drop, so a
withdrawal loses nothing and keeps the order of each sub-queue.

Reservations keep a lane that keeps missing from being starved by one that streams.
Each lane has eight reservation slots, one for each sub-queue (class and arrival VC),
32 in all. A slot is free, holds a counter or waits for one. Its target is the
counter's egress port and VC, and its class is the slot's own. The counter's VC can
differ from the arrival VC, because a header can turn to the down VC.

The lane is the holder. A lane holds a counter when any of its slots holds it, and
other lanes may spend only the credits above one of a counter that a lane holds.
Either head of the holder lane may spend the last credit. Two slots of one lane
never name the same counter, so a counter never has two holders. The events of a
check act on the slot that holds or waits for the counter, not on the lane as a
whole:

* A credit miss is a head that has a crossbar slot and asks for a credit that it is
  not granted. A credit miss on a counter that a slot of the head's lane holds restarts
  that slot's timer. The slot is the head's own or that of the lane's other sub-queue of
  the same class. A miss on a counter that a slot of the lane waits for leaves that
  slot waiting.
* Any other credit miss takes a place in the sub-queue's own slot. The slot reserves
  the counter if nobody holds it and no lane earlier in rotation takes a place on it
  at the same check. Otherwise it waits for the counter.
* A slot follows its head. When a credit miss finds the sub-queue's own slot holding or
  waiting for another counter, the old hold is released in the same event (it
  passes to the next waiting lane, or is freed), or the old wait is dropped. If the
  lane acts through its other slot, the own slot is then free. A head's counter
  changes when the routing table is rewritten, when a route-group header with
  ``UIO`` set picks another member at its retry, or when a header is dropped and the
  next one goes elsewhere.
* When either head of the holder lane spends a credit of the counter, the
  reservation passes to the next waiting lane in rotation after the holder, or is
  released.
* A head without a crossbar slot asks for no credit. Its slot miss, on a counter that
  its lane holds, passes the reservation to the next waiting lane, and the holding
  slot waits behind it. With no lane waiting, the slot restarts its timer. A lane
  whose credit miss at the same check gives it a place on the counter counts as
  waiting and can receive the pass. A slot miss on a counter that the lane does not
  hold changes no slot and takes no place.
* A hold that sees no restart passes on, or is released, at the second tick after
  it was taken, passed to the slot or last restarted. The tick is a free-running
  pulse every 256 cycles that all slots share, so a hold ends after 256 to 512
  cycles without a restart (257 to 512 exactly). This frees the slot of a holder
  that stops asking (its sub-queue drained or its header dropped).

A holder that keeps missing keeps its reservation for as long as it keeps missing,
at any egress return interval. Release 2.0 also passed every reservation on 768 to
1,024 cycles after it was taken (its age) and then, with nobody waiting, barred the
slot from the counter until the next tick. Release 2.1 has neither the age nor the
bar, and the lane model passes without them.

The events of a check are registered and applied at the next edge. The next check
already sees them, because the registered events are forwarded into its holder
select, as spends are forwarded into the counters' values through ``lane_pending``.
The forward starts at registers and runs beside the counter read, so nothing is
added after the grant. A slot per sub-queue keeps a stalled sub-queue (a head whose
egress port is down) from using up the reservation of any other sub-queue, the
lane's other sub-queue of the same class included.

The reservations bound the starvation of a waiting lane. A lane waits for a counter
from the miss that gives it a place among the waiters (or the slot miss that sends
it back behind the next one) until it holds the counter. While a lane waits, each
other lane takes that counter's last credit at most once before the waiting lane
holds it, so a waiting lane loses at most three last credits. Credits above one may
go to any lane, and the crossbar may return several credits to one counter in one
cycle. Every credit miss gets a place, so the bound holds for every miss. It holds
at any egress return interval (returns more than 1,024 cycles apart included), at
any slot grant rate, with burst returns, beside a stalled sub-queue of the same
class in the same lane and when a head's counter changes. A holder that passes the
reservation on for want of a slot starts a new wait, so at a low slot grant rate a
lane can lose more last credits in a row, each wait within the bound.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models in ``protocol/`` (``make model``, about 7 minutes with four runs at a
time) check the rules above at the smallest size at which requests collide. The message model
covers upstream credits with link changes and both resets, egress credits, crossbar
slots and the register-port handshake. The lane model covers the dequeue, the skid,
bank loss, withdrawal, rewind, squash, back-off and the reservations cycle by cycle.
``protocol/README.rst`` lists what each leaves out and every counterexample found.
The models fixed these rules:

* At one credit check, spends are applied before misses, both in the rotating
  lane order. Of two lanes that miss on a free counter, the first holds it and the
  second waits.
* A rewind wins over the dequeue's read-pointer step in the same cycle, and the
  pick reads only registered sub-queue state. Without this the withdrawn head is
  never read again and the lane deadlocks.
* The squash is needed: without it the next entry of a withdrawn head launches
  first and the sub-queue frees out of order.
* The link stays low for at least 4 cycles, so that no return still in flight is
  advertised again. Up to release 1.2, ``rst_mgmt_n`` is held for at least two
  ``clk_mgmt`` cycles, so that the core sees the request fall. From release 1.3 the
  block holds a registered request through the reset until the core has seen it.
* The abandoned flag clears only at an edge that sees the request, the echo and the
  synchronized done all low. A flag that cleared on the request and the echo alone
  let a done that reached ``clk_mgmt`` one edge late answer the next request.
* The core starts a register access whenever it sees the request high after the
  clear, so that a request held through a core reset is still performed.
* A reservation that expires only by its timer fails at return intervals longer
  than the timer, so a holder's credit miss restarts it. A holder that misses its
  crossbar slot must pass the reservation on when another lane waits, since a
  restart alone keeps a credit idle for it without limit.
* One reservation slot per class let a stalled sub-queue keep its lane's other
  sub-queue of the same class from any place, and other lanes could take that
  sub-queue's last credits until the age freed the slot. The lane model found this,
  and a slot per sub-queue fixes it.
* A slot follows its head. Without the age, a slot that keeps waiting for a counter
  that its head no longer asks for would never end.
* The crossbar must give each lane at least two slots. With one, the second of two
  back-to-back headers always misses.
* The core's request synchronizer stays clear through the table clear. A register
  port that dropped a request while the core's synchronizer could still take it
  answered or captured the next request wrongly.

Upstream credits
~~~~~~~~~~~~~~~~

The port controller holds one credit per free entry of each sub-queue. A credit
comes back at ``pcN_crd_rtn`` when its entry is freed. The round trip of one credit
is 13 cycles: acceptance at edge 0, the outcome at edge 9, the entry freed at edge 10,
``crd_rtn`` registered at edge 11, seen by the controller at edge 12, and a new
header accepted at edge 13 at the earliest. With 16 entries, one sub-queue alone
sustains one header per cycle with three cycles to spare. A stage added to the lane
must keep the loop at 16 cycles or less.

When the link goes down, the controller zeroes its credits and the block returns
none until the link comes up. It then returns one credit for each free entry. The
occupancy that this uses counts a header from acceptance, so a header still in the
ingress stages is never credited twice.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - Header queue, upper and lower half
     - ``fakeregfile_128x64`` (two-clock 1R1W)
     - 8
     - Row ``{sub-queue, index}``; written at edge 2, read at edge 3 (upper) and 8 (lower)
   * - DRT banks
     - ``fakeram_256x64`` (single port)
     - 8
     - Bank ``DPID[2:0]``, row ``DPID[11:4]``, half ``DPID[3]``, two 32-bit codewords per row

The kit's simulation models of both macros do not match their views: the 128x64
model has single-port pins, and the 256x64 model ORs write data into the row and
drives X while idle. The project simulates both with its own models, written from
their Liberty and LEF views. A read leaves valid data for one cycle, and an idle or
write cycle leaves the output unknown, so that a design that uses a stale output
fails in simulation.

The DRT bank has no write mask, so a register-port write reads the row, replaces one
codeword and writes the row back. Lookups have priority at a bank, and a register
access that has waited 8 cycles takes the next bank cycle. After a core reset all
2,048 rows are written with zero, one row of every bank per cycle, in 256 cycles.
A zero row holds two valid codewords of invalid entries.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Use
   * - ``clk_core``
     - 0.888 ns
     - Switch clock spine, root pin at the middle of the north edge
     - All routing logic
   * - ``vclk_xbar``
     - 0.888 ns
     - Virtual, same source as ``clk_core``
     - Port-controller and crossbar I/O budgets
   * - ``clk_mgmt``
     - 4.0 ns
     - Fabric-management processor, asynchronous
     - Register port
   * - ``clk_scan``
     - 5.0 ns
     - Chip clock controller, on both clock pins in shift mode
     - Scan shift only

Each reset pin goes through a two-flop synchronizer without an asynchronous clear,
so the internal reset asserts and releases only on clock edges of its own domain.
An asynchronous assertion would reach the synchronous-reset flops and the clock-gate
enables at an arbitrary time before an edge, so that some flops saw it and others
did not, and an output to a neighbour could go metastable. Every other flop has a
synchronous reset, since no ASAP7 scan flop has an asynchronous one.

The register port crosses between ``clk_mgmt`` and ``clk_core`` through a four-phase
handshake. The request and the done signal each pass through a two-flop synchronizer,
and since release 1.1 the core's synchronized request returns to ``clk_mgmt`` through
a third as an echo, so that the handshake works at any ratio of the two clocks.
Address, direction and write data are held by the protocol while the request is
high, and the result is held while done is high, so they cross as qualified data.

A request, once registered, completes its handshake with the core through a
``clk_mgmt`` reset. The host lowers ``mgmt_req`` with ``rst_mgmt_n``, two edges before
the synchronized reset acts, so a registered request that the host lowers is held in
the same way as one that the reset finds: it stays high until the echo shows that the
core has seen it, then falls, and meanwhile no request is taken and the done is
disarmed. A reset that finds the port busy (the request, the echo or the synchronized
done high) marks the access abandoned. The address, direction and data registers load
only while the request, the echo, the synchronized done and ``mgmt_ack`` are all low,
so they hold until the core has seen the request fall. An abandoned access is
performed once with its own address, direction and data, or not at all, and is never
acknowledged. The abandoned mark clears only at an edge that sees the request, the
echo and the synchronized done all low, and that edge takes no request. The core
raises its done at the edge at which it sees the request fall, so the done can reach
``clk_mgmt`` one edge after the echo falls, and the extra edge lets it block the next
request. The first request after the reset therefore waits in the block until the
core has seen the abandoned one fall, and is answered with its own result.

A request that waits for its echo cannot be resolved from unknown start values, so a
``clk_mgmt`` synchronizer takes the core's synchronized reset, straight from its
synchronizer's register through the reset's buffers. While the register port sees
the core in reset, its own reset drops the request and the abandoned mark. At
power-up both resets are held low together for at least two ``clk_mgmt`` cycles with
both clocks running, so that at least one edge of the port's reset sees the core in
reset.

The drop is safe because the core cannot take a request until its table clear has
ended. The second stage of the core's request synchronizer is held clear while the
core is in reset and until the clear ends, so the echo and the done stay low through
both. The first stage keeps sampling, so no logic sits ahead of a synchronizer. The
register port sees the core running within three ``clk_mgmt`` edges of the core's
reset release (12 ns), while the clear takes 256 ``clk_core`` cycles (227 ns at
0.888 ns). Every drop therefore happens while the core cannot sample the request.
This margin is the rule's condition: the clear must outlast three ``clk_mgmt``
cycles, four with the extra edge that a synchronizer can take, which holds at every
``clk_core`` period above 63 ps. The message model fails with a margin of two edges.

A core reset undoes whatever the core did for an access, so an access whose
handshake is open when the reset takes hold is replayed. A further ``clk_mgmt``
synchronizer takes the core's ready, which is low from the reset to the end of the
clear, and the port sees the core down while either this one or the reset's shows
it. When the port sees the core down while the request is registered or ``mgmt_ack``
is high, it holds the request high until the core has performed the access again
after the clear, whatever ``mgmt_req`` does. The replay ends at the first done that
the port sees after it has seen the done low, which can only be the repeated
access's own, given the clear's margin above: a clear shorter than three ``clk_mgmt``
cycles could let the repeated access's done reach the port at the edge at which the
replay starts, and the replay would then never end (message model,
``messages_replay_margin_2``). ``mgmt_ack`` stays high through the replay if it had risen, and
otherwise rises once, so the access is acknowledged once. A core reset of at least
one ``clk_mgmt`` cycle reaches the port within three edges of taking hold, and a
shorter one through the clear within four when ``clk_core`` is the faster clock.
``mgmt_ack`` therefore falls only after the port has seen the request, the echo and
the done low at four edges in a row, so that a reset that takes hold while the port
still shows any of them is seen while ``mgmt_ack`` is high. A reset that takes hold
within those four edges, after the core has finished the access and seen its request
fall, may let ``mgmt_ack`` fall as usual, and then clears the written register like
any later reset.

Clock gating
~~~~~~~~~~~~

A planned trunk runs from the ``clk_core`` pin to six regional gates, one per
region. The synchronized core reset and the table clear hold every regional enable
high, because synchronous reset needs clock edges.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Stops when
   * - ``port0`` to ``port3``
     - Ingress stage S1, HBR map and queue of one port
     - Nothing was accepted, the link state is unchanged, no entry is held, no credit is owed or being returned, and no register access to the port is pending
   * - ``table``
     - Skids, lookup stages, DRT banks, RGT, write engine
     - No read is issued, no lookup is in flight and no register access to the tables is pending
   * - ``vc``
     - Credit counters, V0, V1, crossbar request valid, status registers
     - No header, credit return or grant is pending and the register port is idle

Wide port registers (``pcN_hdr``, ``xb_req_hdr``) load through gates enabled by
their own valid. Valid, credit and control port registers hang below an always-on
gate of the same cell, so that every branch of the tree has the same structure. Its
enable comes from a register that reset sets to 1, not from a tie, so that the timer
propagates the clock through it. Regional enables come from registers with at most
two gates after them, because each gate is clocked about one subtree earlier than
the registers that launch its enable. Every gate's test enable is ``scan_en``.

Only gates whose enable can fall count toward the specification's share of gated
flops (at least 85%). Of about 10,000 flops, only the crossbar inputs, the valid,
VC, link and ready port registers, the register-port domain and the synchronizers
stay on the always-on branch, about 3%.

Scan
----

Nine chains are stitched by location after global placement: eight in ``clk_core``
and one in ``clk_mgmt``, on ``scan_in[8:0]`` and ``scan_out[8:0]``. The synchronizer
flops stay out of the chains, and no chain ends on a synchronizer's first stage. In
shift mode the chip's clock controller drives ``clk_scan`` on both clock pins, so the
block has no clock mux. ``scan_en`` is held at 1 by case analysis in shift mode and
at 0 in functional mode. The flow's own constraints leave it free, so that shift
paths are timed and repaired during implementation.

Floorplan
---------

The outline is a rectangle of about 1.6:1 with the long edges north and south, sized
for 54% starting utilization (synthesized cell area plus macro area, over the core
area). The macros take 7,865 um2 (8 x 8.36 x 33.6 um plus 8 x 16.72 x 42 um). With
about 6,900 um2 of cells the core is about 27,300 um2, or 209 x 131 um. The flow
computes the outline from the synthesized area, and the outline is frozen at RTL
freeze.

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
   * - North
     - Crossbar registers along the edge, credit counters at the centre with V0 and V1, RGT copy B and the per-lane select beside them, the register port in the north-east
   * - Middle
     - Eight DRT banks in four pairs, lookup stages between and above them
   * - South
     - Four port columns, port 0 at the west, each with its queue pair flush with the south edge and its ingress and skid beside it; RGT copy A and the congestion masks between the columns

Every macro pin lies on M4 on one vertical edge. Each pair faces its pins into a
shared channel of at least 10 um (left macro mirrored, right macro unrotated). The
outer bank pairs are flush with the west and east core edges. Macros are flush with
the core edge or at least 14 um from it, so that no short row beside a macro loses
its taps. The ``pcN_`` pins use the south edge beside their queue pair, the ``xb_``
pins and the clock root the north edge, and the register port and scan the upper
east edge. The west edge has no pins.

The RGT's congestion logic sits in the south band with its own copy of the member
lists, because the north band would otherwise hold most of the cells around the
credit loop while the south band stood half empty.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power. The grid has M1 and M2 rails, M5 to
M7 straps and M8 and M9 straps, with its pins on M9. For the static drop, each
256x64 macro counts 2.0 mW and each 128x64 macro 1.5 mW, 28 mW in all. The limit is
3% of the supply per rail at this level, because in the switch hierarchy the drops of
the levels add and the limit is shared out between them.

Budgets
-------

Period and margins
~~~~~~~~~~~~~~~~~~

The period is 888 ps. Setup uncertainty takes 27 ps and the 5% OCV derate about 40 ps
of a full-cycle path, which leaves about 820 ps of cell and wire delay.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - Credit loop
     - one cycle
     - The worst path. Counter read, compare with the other lanes' spends, and update, next to V0.
   * - Bank read to L2
     - about 550 ps
     - 218 ps macro access plus 10% derate on the typical-only view, then the bank and half select across the block
   * - Regional enable
     - about 550 to 600 ps
     - One cycle less the gate's early clock (about one subtree, 100 ps) and the gate's setup
   * - Crossbar ports
     - about 280 ps inside
     - 888 - 580 ps outside, less uncertainty, so the port flops sit at the north edge
   * - Port-controller ports
     - about 460 ps inside
     - 888 - 400 ps outside, less uncertainty
   * - Register port
     - 2.4 ns inside
     - 4.0 - 1.6 ns outside

Clock tree
~~~~~~~~~~

The trunk from the north pin to the farthest regional gate is about 190 um, about
135 ps at the slow corner on M5 with strong buffers. A gate and its subtree add about
150 ps, so the insertion delay of about 300 ps meets the specification's 350 ps. The
trunk is balanced so that the six gates' arrivals lie within 20 ps of each other, and
the subtrees within 60 ps, inside the specification's 80 ps of skew.

The built tree splits the time the other way. The gates stand near the trunk's centre,
so the trunk reaches them in 80 to 83 ps, and the subtrees below them take 182 to
234 ps at SS on estimated wires. Routed and extracted, the insertion delay is 294.9
to 336.4 ps and the skew 41.5 ps (run r09, *Clock tree*, section Results).

RTL freeze
----------

The RTL is frozen at commit ``82e3866``. The last changes before the freeze came from
the first full sign-off runs and the bench: the register port answers each access
once, also across a register-port reset (review finding S7). The frozen outline,
sized by the 54% starting utilization of that RTL, is a core of 217.78 x 136.08 um
in a die of 222.10 x 140.40 um (53.85%, with 8,093 um2 of cells and 7,865 um2 of
macros). From here on, an RTL change needs a reason from a sign-off report, a review
finding or a failing test, and that reason goes in its commit.

