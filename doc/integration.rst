Didim-PBR integration
=====================

``didim_pbr`` is handed to the switch top as a hard block, one copy per port bank.
It is a single flat level in a die of 222.10 x 140.40 um with its pins on the north,
south and east edges and its supply pins on M9. You place it with its north edge
towards the crossbar and its south edge towards the bank's four port controllers.

Hand-off views
--------------

Release 2.1 is a new layout of release 2.0's RTL with one reservation slot per
sub-queue, in release 1.3's outline, with the same ports, pin shapes, pin order, macro
places, clock regions and trunk. The sign-off holds the ports, pins, pin order and
outline to release 1.3's floorplan.
``make handoff`` writes the views from the routed layout in ``build/final`` into
``build/handoff``, together with ``MANIFEST.txt``, which names the layout, the
checksum of its database and the commit, and holds a checksum of each file. A top that
takes release 1.3's or 2.0's views takes release 2.1's with their new timing. What
changed at the register port and for the crossbar's slots and credits is given under
Resets and start-up below. Earlier releases' views come from their own commits (see the
README). Figures on this page that name run r09 or r10 are release 1.0's, and release
2.1's sign-off figures are in the README.

To hand off another routed layout, you name its folder with ``HANDOFF_SOURCE``, for
example ``make handoff HANDOFF_SOURCE=build/<name>/final`` for the layout of the ECO
in ``eco/<name>/``. The folder must hold
``didim_pbr.odb``, ``.def``, ``.gds`` and ``.v``, and every view, the clock report
included, is then made from it. The clock report writes its own files into that
folder. The hand-off never builds or rebuilds a layout, so you route the block first.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made from
   * - ``didim_pbr.gds``
     - Layout with the standard cells and macros merged
     - Copy of the routed GDS
   * - ``didim_pbr.v``
     - Routed netlist, with the scan chains stitched
     - Copy of the routed netlist
   * - ``didim_pbr.lef``
     - Abstract with pins, supply pins and blockages
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
   * - ``didim_pbr.spef``
     - Parasitics of every net
     - One extraction of the routed database
   * - ``didim_pbr_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of each corner, functional mode
     - ``write_timing_model``, one session per corner (see Timing)
   * - ``didim_pbr_shift_ss.lib``, ``_shift_ff.lib``
     - Timing model of each corner, scan shift mode
     - ``write_timing_model``, one session per corner (see Timing)
   * - ``didim_pbr_func.sdc``, ``didim_pbr_shift.sdc``
     - Constraints of each mode, standalone
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` read at SS and written out
   * - ``didim_pbr_clock_latency.csv``
     - Clock arrival and enable slack at each regional gate, insertion, skew, the
       mean arrival and the range at the registers behind each port group, at SS
       and FF
     - ``make clock-report`` on the routed layout that is handed off

The written SDC files hold the SS values of the clock arrivals that the source
constraints compute, so they are exact at SS only. Use them to time the block flat
(netlist and SPEF) inside the top.

Abstract
--------

Outline
~~~~~~~

The outline is the one frozen at RTL freeze. The abstract's origin is the lower-left
corner of the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 222.10 x 140.40 um (LEF size 222.102 x 140.4)
   * - Core
     - 217.78 x 136.08 um at (2.16, 2.16)
   * - Margin between core and die
     - 2.16 um on each side

Signal pins
~~~~~~~~~~~

Every signal pin is a rectangle of 24 x 84 nm that touches the die edge, centred on a
track of its layer (48 nm pitch on M4 and M5). Within each group below the pins run
in the listed order from west to east on the north and south edges and from south
to north on the east edge, with bus bits in ascending order. Positions are the pin
centres along the edge in the abstract of run r09.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Group
     - Pins
     - Position (um)
     - Order
   * - South
     - M5
     - Port 0
     - 140
     - 3.2 to 55.5
     - ``pc0_valid``, ``pc0_vc``, ``pc0_link_up``, ``pc0_hdr[127:64]`` west of
       the queue pair, then ``pc0_hdr[63:0]``, ``pc0_crd_rtn[7:0]``, ``pc0_ready``
       east of it
   * - South
     - M5
     - Port 1
     - 140
     - 57.7 to 110.0
     - As port 0
   * - South
     - M5
     - Port 2
     - 140
     - 112.1 to 164.4
     - As port 0
   * - South
     - M5
     - Port 3
     - 140
     - 166.6 to 218.8
     - As port 0
   * - North
     - M5
     - Lane 0
     - 136
     - 2.3 to 45.6
     - ``xb_req_valid[0]``, ``xb_req_vc[0]``, ``xb_gnt[0]``, ``xb_req_dest[4:0]``,
       ``xb_req_hdr[127:0]``
   * - North
     - M5
     - Lane 1
     - 136
     - 45.9 to 89.2
     - As lane 0, bits of lane 1
   * - North
     - M5
     - Shared block
     - 135
     - 89.6 to 132.5
     - ``xb_cong[47:0]``, ``xb_crd_valid[1:0]``, ``xb_crd_id[15:0]``, ``rst_core_n``,
       ``clk_core`` (111.0), ``xb_ready``, ``xb_crd_id[31:16]``, ``xb_crd_valid[3:2]``,
       ``xb_cong[95:48]``
   * - North
     - M5
     - Lane 2
     - 136
     - 132.9 to 176.2
     - As lane 0, bits of lane 2
   * - North
     - M5
     - Lane 3
     - 136
     - 176.5 to 219.8
     - As lane 0, bits of lane 3
   * - East
     - M4
     - Scan and register port
     - 105
     - 94.4 to 137.1
     - ``scan_in[8:0]``, ``scan_en``, ``scan_out[8:0]``, ``clk_mgmt``,
       ``rst_mgmt_n``, ``mgmt_req``, ``mgmt_we``, ``mgmt_addr[15:0]``,
       ``mgmt_wdata[31:0]``, ``mgmt_ack``, ``mgmt_err``, ``mgmt_rdata[31:0]``
   * - West
     -
     - None
     -
     -
     -

That makes 560 pins on the south edge, 679 on the north edge and 105 on the east
edge. The abstract names no symmetry. If you place the block mirrored (MY), the
lanes and ports run from east to west and the register port lies on the west edge.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are each ten vertical straps on M9, 1.6 um wide at a pitch of
21.6 um, from y = 2.151 to 138.249 um. They alternate across the die as
``flow/pdn.tcl`` builds them.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Left edge of strap *k* (um, *k* = 0 to 9)
   * - ``VSS``
     - M9
     - 10
     - 3.36 + 21.6 *k*
   * - ``VDD``
     - M9
     - 10
     - 6.56 + 21.6 *k*

The abstract blocks M9 over the rest of the die, including the band of 2.15 um
between the strap ends and the die edge. Your grid must therefore reach the straps
from above, with straps on the Pad layer that cross them and land on them through
V9 cuts. Connect all twenty straps, because the block's IR drop (see Power) was
computed with the supply held at each of them.

Routing layers
~~~~~~~~~~~~~~

Signal wires use M2 to M7 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` in
``flow/config.mk``). In the routed layout of run r09 no signal wire lies on M1, M8 or
M9, and M1 appears only at the lower end of the vias down to cell pins. The block's
grid uses M1 and M2 rails, M5 to M7 straps and M8 and M9 straps, and the macros'
supply pins lie on M4.

The abstract blocks every layer from M1 to M9 over the whole die, so the top routes
nothing across the block. The Pad layer is the only one left free above it, and your
supply straps need it. Top-level wires that cross the bank's area must go around the
block.

Timing
------

Models
~~~~~~

Each Liberty model is written from the routed layout in a separate session, with
that corner's standard-cell libraries (RVT and LVT) and the SRAM libraries alone,
the SPEF of the hand-off and the mode's constraints without their
``set_driving_cell`` lines. The functional models are written at SS, TT and FF, and
the shift models at SS and FF.

.. list-table::
   :header-rows: 1

   * - Model
     - Corner
     - Standard cells
     - SRAMs
     - Constraints
   * - ``didim_pbr_ss.lib``
     - SS, 0.63 V, 100 C
     - SS
     - Typical
     - ``constraints/func.sdc`` without ``set_driving_cell``
   * - ``didim_pbr_tt.lib``
     - TT, 0.70 V, 25 C
     - TT
     - Typical
     - As above
   * - ``didim_pbr_ff.lib``
     - FF, 0.77 V, 0 C
     - FF
     - Typical
     - As above
   * - ``didim_pbr_shift_ss.lib``
     - SS, 0.63 V, 100 C
     - SS
     - Typical
     - ``constraints/shift.sdc`` without ``set_driving_cell``, with ``clk_scan``
       split into one clock on each clock pin
   * - ``didim_pbr_shift_ff.lib``
     - FF, 0.77 V, 0 C
     - FF
     - Typical
     - As above

Use the SS model for setup and the FF and TT models for hold. In run r09 the worst
functional setup was at SS and the worst hold at FF. In shift mode you use the SS
shift model for setup and the FF shift model for hold.

.. list-table:: Flat timing of the block in run r09 (sign-off)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Functional setup slack (ps)
     - +11.8
     - +121.2
     - +165.7
   * - Functional hold slack (ps)
     - +27.7
     - +13.1
     - +7.5
   * - Shift setup slack (ps)
     - +2,604.0
     - +2,718.9
     - +2,779.7
   * - Shift hold slack (ps)
     - +29.7
     - +22.9
     - +12.0

The port constraints give the neighbours 400 ps of each cycle on the port-controller
links, 580 ps on the crossbar and 1.6 ns on the register port (*Didim-PBR
interface*, section Ports). The crossbar and port-controller budgets count from the
mean clock arrival at the block's ``clk_core`` registers (see Clocks).

Shift models
~~~~~~~~~~~~

The shift constraints define ``clk_scan`` once, on both clock pins. A model written
from them ties every arc of that clock to its first pin. ``clk_mgmt`` is then a
plain input without insertion, and the 173 arcs of the ``clk_mgmt`` registers (the
register port and chain 8) refer to ``clk_core``. On the release 1.0 layout such a
model read up to 49 ps pessimistic against flat timing at those ports, with -20.6 ps
of hold at the register-port inputs at SS where flat timing has +27.9 ps. The shift
models are therefore written with ``clk_scan`` split into one clock on each pin,
with the same period and edges. Each pin then keeps its own clock role, insertion and
arcs, and you deliver ``clk_scan`` to both pins as one clock, as described under
Clocks.

The case analysis that holds ``scan_en`` at 1 takes no arc out of the models. The
timer keeps the data and scan-input checks of every scan register in both modes, and
the clock gates, which ``scan_en`` holds open, pass ``clk_scan`` to every register.
Each shift model therefore has the same 721 setup, 719 hold and 1,240
clock-to-output arcs as the functional model of its corner. The port arcs hold the
same values, and only the clock pins' pulse-width, period and insertion tables differ,
by at most 0.23 ps. Either model of a corner serves for shift timing at the top.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAM libraries have a typical corner only, and all five models use them. The
  constraints derate the SRAM cells by 10% in place of 5% to cover this, and a figure
  that passes through an SRAM is still an estimate in each model.
* The constraints drive each input with ``BUFx4_ASAP7_75t_R``. The models' sessions
  drop those lines, so each input arc takes its slew from the model's table and your
  driver sets it at the top. With the drivers left out, the model session of
  run r09 at FF reads hold at ``mgmt_addr[8]`` and ``mgmt_wdata[4]`` as -0.7 and
  -0.1 ps, against +7.5 ps worst in the sign-off with ``BUFx4_ASAP7_75t_R``
  drivers. A driver at the top with sharper edges than that cell must be timed
  against the models' hold constraints at those pins.
* One extraction serves all corners, because the kit's extraction rules hold a
  single process corner.
* Paths that start and end inside the block are closed there and are not in the
  models. This includes the crossings between ``clk_core`` and ``clk_mgmt``, which the
  functional constraints bound with ``set_max_delay``, and the shift paths between
  the two trees.
* ``scan_en`` has no arc in any model, because each mode holds it constant (0 in the
  functional mode, 1 in shift). No model times a change of it, and the models carry
  no condition on it, so the shift models hold only while your shift constraints keep
  ``scan_en`` at 1.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off checks the models in three ways. The first check reads the
clock-to-output delay of five outputs on three edges and both clocks
(``xb_req_valid[0]``, ``xb_ready``, ``pc0_ready``, ``pc3_crd_rtn[0]`` and
``mgmt_ack``) from each functional model and fails unless it falls from SS to TT to
FF. ``make handoff-fault`` runs it with the SS model in place of the FF one, and it
must fail.

The second check compares each model with timing of the routed netlist and its SPEF
at the same corner and in the same mode, port by port, for the four port-controller
links, the crossbar, the register port and scan. Both sides take the mode's
constraints with the arrival references resolved to numbers, so that the flat side
loses the shared clock path credit at outputs that are timed against a register's
clock pin, as the model does. A model passes when no port reads more than 3.0 ps
optimistic or 4.0 ps pessimistic in setup or hold. The driving cell's arrival at an
input differs between the two (the model lumps the block's wire into one pin
capacitance), so that difference is taken off first and checked on its own against
15 ps.

The third check reads ``clk_core`` and ``clk_mgmt`` in each of the five models and
fails unless both are clock pins with an insertion and with arcs related to them.

The figures go to ``build/handoff/compare.txt``, and the record of the release run
holds them. ``make handoff-fault`` also times the SS model at FF and the SS shift
model at FF, writes a shift model with ``clk_scan`` as one clock, and moves one pin
of the abstract, and the comparison must fail on each.

.. list-table:: Shift models against flat timing on the release 1.0 layout of run r10
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Worst port setup slack, flat (ps)
     - +2,582.3 (``scan_out``)
     - +2,773.0 (``scan_out``)
   * - Worst port hold slack, flat (ps)
     - +27.9 (register-port inputs)
     - +22.6 (crossbar inputs)
   * - Worst port hold slack, model (ps)
     - +28.0 (register-port inputs)
     - +22.9 (crossbar inputs)
   * - Largest setup difference, model minus flat (ps)
     - -2.45 (crossbar inputs)
     - +1.25 (scan inputs)
   * - Largest hold difference, model minus flat (ps)
     - -0.92 (scan inputs)
     - -1.08 (scan inputs)
   * - Largest drive difference (ps)
     - +8.0 (scan inputs)
     - +6.5 (scan inputs)

The differences are those of the functional models at the same corners, because the
arcs are the same. With the SS shift model timed at FF, the comparison read up to
254 ps of optimistic hold, at ``scan_out[0]``.

Clocks
------

``clk_core``
~~~~~~~~~~~~

The ``clk_core`` pin in the middle of the north edge feeds the planned trunk to six
regional gates and the trees below them, which reach 10,731 register and SRAM clock
pins (*Clock tree*, sections Regional gates and Trunk). The table gives the arrival
at each gate's clock pin and the range over all sinks, measured from the ``clk_core``
pin on the extracted routed layout as the mean of the early and late arrival. Its
rows follow ``didim_pbr_clock_latency.csv`` of the hand-off, so you can refresh the
table from a new hand-off.

.. list-table:: Clock arrival in run r09 (``make clock-report``)
   :header-rows: 1

   * - Point
     - SS (ps)
     - FF (ps)
   * - ``u_gate_port0``
     - 82.4
     - 47.9
   * - ``u_gate_port1``
     - 82.2
     - 47.7
   * - ``u_gate_port2``
     - 82.4
     - 47.9
   * - ``u_gate_port3``
     - 82.8
     - 48.3
   * - ``u_gate_table``
     - 79.5
     - 45.1
   * - ``u_gate_vc``
     - 80.1
     - 45.7
   * - Spread of the six gates
     - 3.4
     - 3.2
   * - Register and SRAM clock pins, earliest to latest
     - 294.9 to 336.4
     - 166.0 to 195.4
   * - Mean over the register and SRAM clock pins
     - 309.5
     - 175.4
   * - Skew
     - 41.5
     - 29.4
   * - Registers behind ``pc0_*`` to ``pc3_*``
     - 294.9 to 314.8
     - 166.1 to 181.5
   * - Registers behind ``xb_*``
     - 298.3 to 320.8
     - 166.4 to 185.0

The crossbar and port-controller ports are timed against ``vclk_xbar``, whose
source latency is the mean ``clk_core`` arrival at the block's registers. In
``didim_pbr_func.sdc`` of run r09 that is 309.5 ps at SS. The budgets of those ports
hold only if the crossbar's and the port controllers' registers are clocked at that
mean arrival. Balance your tree so that the crossbar, the port controllers and the
other banks see ``clk_core`` at the mean arrival of this block's registers. The clock
must therefore reach this block's pin about that much earlier than theirs. Each
model also carries the insertion of each clock as clock-tree-path arcs on its clock
pin.

``clk_mgmt``
~~~~~~~~~~~~

``clk_mgmt`` (250 MHz) is asynchronous to ``clk_core``. The register port crosses
through a four-phase handshake whose request, done and echo signals pass two-flop
synchronizers (*Didim-PBR specification*, section Clocks and resets), and no path
between the two clocks leaves the block. Declare the two clocks asynchronous at the
top and do not balance them in functional mode. Since release 1.1 the handshake works
at any ratio of the two clocks, so the tables can be programmed while ``clk_core``
still runs from a reference or bypass clock. The low phase of each access then lasts
longer: ``mgmt_ack`` falls at the sixth ``clk_mgmt`` edge after the core's done, which
falls 3 to 4 ``clk_core`` edges after the request (*Didim-PBR interface*, section
Register-port protocol). The register-port budget counts from
the ``clk_mgmt`` register nearest the mean arrival of that tree. The block delays its
``clk_mgmt`` tree to the core registers' mean arrival (303.7 ps at SS on estimated
wires in run r09), so that the two trees match when both pins carry ``clk_scan``.

Shift mode
~~~~~~~~~~

In shift mode the chip's clock controller drives ``clk_scan`` (5.0 ns, 200 MHz) on
both ``clk_core`` and ``clk_mgmt``, and the block has no clock mux. The shift
constraints define ``clk_scan`` on both pins with the same source, so deliver it to
the two pins at the same time. A difference between them comes off the hold margin of
paths between the two trees. The worst hold slack in shift mode was +12.0 ps at FF
in the sign-off of run r09.

Scan
----

Nine chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 7 hold the
``clk_core`` flops in eight strips of equal count from west to east, to which the
twelve spare flops add six (chain 2) or two (chains 4, 5 and 7), and chain 8 holds
the ``clk_mgmt`` flops. The synchronizer flops are on no chain. The scan flops have
only an inverted output, so a chain inverts at every flop, and the polarity at the
output depends on the chain's length and on the inverters between its flops.
"Inverted" below means that a bit shifted in at ``scan_in[n]`` leaves
``scan_out[n]`` complemented.

.. list-table:: Chains of run r09 (``scripts/scan_flush.py trace``, routed netlist)
   :header-rows: 1

   * - Chain
     - Clock in functional mode
     - Flops
     - Output
   * - 0
     - ``clk_core``
     - 1,337
     - Inverted
   * - 1
     - ``clk_core``
     - 1,337
     - Inverted
   * - 2
     - ``clk_core``
     - 1,344
     - True
   * - 3
     - ``clk_core``
     - 1,337
     - Inverted
   * - 4
     - ``clk_core``
     - 1,339
     - Inverted
   * - 5
     - ``clk_core``
     - 1,340
     - True
   * - 6
     - ``clk_core``
     - 1,337
     - Inverted
   * - 7
     - ``clk_core``
     - 1,340
     - True
   * - 8
     - ``clk_mgmt``
     - 85
     - Inverted

The chains hold 10,796 flops. ``make scan-flush`` shifts a pattern through all nine
chains of the routed netlist in simulation, and in run r09 all nine shifted intact.

Shift runs at the ``clk_scan`` period of 5.0 ns, so a full load of the longest chain
takes 1,344 cycles, or 6.72 us. Shift setup had 2,604 ps of slack at SS in run r09.

``scan_en`` is held at 1 by the shift constraints and at 0 by the functional ones, so
neither mode times a change of it, and no capture mode is constrained. The layout
flow gives every path from ``scan_en`` 2.5 ns (``constraints/flow.sdc``), so change it
between shift and capture with ``clk_scan`` at its 5.0 ns period and the tester's 2 ns
input budget, or with the clocks stopped.

Resets and start-up
-------------------

Each reset pin passes a two-flop synchronizer in its clock domain, and all other
flops reset synchronously. Keep each clock running while its reset is held.
*Didim-PBR interface*, section Reset, gives the full behaviour, and this section
restates what the top must respect.

At power-up and after scan shift, hold ``rst_core_n`` and ``rst_mgmt_n`` low together
for at least two ``clk_mgmt`` cycles (10 ``clk_core`` cycles at 0.888 ns), with both
clocks running. The register port's request register has no reset and clears only
while it sees both resets, and the always-on clock gate opens only on a synchronized
core reset, so a shorter or lone reset at power-up can leave a random access to be
performed after the clear, or ``pcN_ready`` and ``xb_ready`` high through it.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_core_n`` takes hold at most 3 ``clk_core`` cycles after the pin. From then until
the table clear ends, ``pcN_ready`` and ``xb_ready`` are low, ``xb_req_valid`` and
``pcN_crd_rtn`` are low, and the queued headers, credits, slots, reservations,
counters and registers of the core return to their reset values. After the release
the block writes all 2,048 DRT rows to zero in 256 cycles. The zeroed tables route
nothing, so headers are dropped until you write the tables again through the
register port.
The crossbar and the port controllers must drop their credit state for the block
when ``ready`` falls and start again only after it rises. A register access during
the reset or the clear is acknowledged after the clear. An access whose handshake is
still open when the core reset takes hold is performed again from the start after the
clear, with its own address, direction and data, whether or not you have lowered
``mgmt_req``, and is acknowledged once. If ``mgmt_ack`` has risen, it stays high until
the repeated access has finished, about 70 ``clk_mgmt`` cycles after ``rst_core_n``
rises at 0.888 ns, so wait for it to fall before the next access as always. A write
can then take effect twice with the same data. The register port sees every core
reset, however short, because the clear that follows lasts 256 cycles.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Hold ``rst_mgmt_n`` low across at least one ``clk_mgmt`` edge, and lower ``mgmt_req``
when you assert it. The register port's outputs clear at the third ``clk_mgmt`` edge
after the pin falls, and from then until the reset releases ``mgmt_ack``,
``mgmt_rdata`` and ``mgmt_err`` are low and ``mgmt_req`` is ignored. After a short
reset the last access's ``mgmt_ack`` can still be high in the first cycle after the
pin rises, so raise the next request once ``mgmt_ack`` is low, as the handshake always
asks.

From release 1.3 the block keeps a request that it had registered until the core
has seen it, with its own address, direction and data, so you may drive the next
access's pins, and raise its request, in the first ``clk_mgmt`` cycle after the pin
rises. The abandoned access is performed once or not at all and is never
acknowledged. The next request waits in the block until the core has seen the
abandoned one fall, which at a 40 ns bypass clock can take about 40 ``clk_mgmt``
cycles, and is answered with its own result. Lookups, the tables and the crossbar are
not affected.

Release 1.2 asked you to hold the abandoned access's ``mgmt_addr``, ``mgmt_we`` and
``mgmt_wdata``, and ``mgmt_req`` low, for three ``clk_core`` cycles after the pin rises,
and to hold the pin for two ``clk_mgmt`` cycles. Release 1.3 needs neither.

Order after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

#. ``rst_core_n`` rises. The synchronized reset releases within 3 cycles, and the
   256-cycle table clear runs.
#. ``pcN_ready`` and ``xb_ready`` rise together.
#. The crossbar advertises its slots (``xb_gnt``) and egress credits
   (``xb_crd_valid``). The block counts them only at edges where ``xb_ready`` is
   high, and each lane must get at least two slots (*Didim-PBR specification*,
   section Protocol models). From release 2.0 the rate at which you grant slots and
   the interval at which you return egress credits are free: the reservations keep
   a waiting lane's losses within the interface page's bound at any slot rate, any
   return interval and with several credits returned to one counter in one cycle
   (*Didim-PBR interface*, section Crossbar requests, slots and egress credits).
   From release 2.1 the bound holds for every miss, also beside a sub-queue of the
   same class whose egress port is down and when a head's egress changes. Release 1.3
   bounded the losses only with returns within 200 cycles and a used slot back within
   one cycle.
#. For each port whose ``pcN_link_up`` is high, the block returns 16 credits for
   each sub-queue, one per cycle on each bit of ``pcN_crd_rtn``. A link that comes up
   later gets its credits from 2 cycles after the edge at which the block first sees
   it high.
#. The port controller sends headers against the credits it holds.

A link that goes down must stay low for at least 4 cycles, and the controller zeroes
its credits when it lowers the link (*Didim-PBR interface*, section Upstream credits
and the link).

.. list-table:: First access after each reset
   :header-rows: 1

   * - Reset
     - Port-controller link
     - Crossbar
     - Register port
   * - ``rst_core_n``
     - A header in the first cycle after ``pcN_ready`` rises is accepted, once the
       controller holds a credit for its sub-queue
     - Slots and credits from the first edge with ``xb_ready`` high
     - Any time. An access during the reset or clear is acknowledged after the clear.
   * - ``rst_mgmt_n``
     - Not affected
     - Not affected
     - The first request, raised in the first ``clk_mgmt`` cycle after ``rst_mgmt_n``
       rises in which ``mgmt_ack`` is low, is answered with its own result

Power
-----

The sign-off's power check takes the activity of the bench's workload run
(``test=workload``, functional mode) at TT. The SRAM libraries are typical only, and
the macros' power is only what their Liberty views and the sign-off's macro figures
state, so the power and the IR drop are estimates. The activity comes from a run
without cell delays, so glitch power is left out.

.. list-table:: Power and IR drop of run r09
   :header-rows: 1

   * - Figure
     - Value
   * - Workload power at TT
     - 76.2 mW
   * - Of which in the 16 SRAM macros
     - 61.1 mW
   * - Of which in the clock network
     - 4.6 mW
   * - Mean supply current at 0.70 V (from the power above)
     - about 109 mA
   * - Static IR drop, worst rail
     - 1.31% (9.2 mV of 0.70 V), against a limit of 3%

Most of the current is drawn by the macros, which sit in the south and middle bands.
The block's drop was computed with the supplies held ideal at its M9 straps. The
drop of your grid up to those straps adds to it. In the switch hierarchy the 3% limit
is this level's share of a budget whose drops add across levels (*Didim-PBR
specification*, section Power grid). Run r09 leaves 1.69 points of that share unused
(about 11.8 mV). How much of the total your grid may take is set by the chip's IR
budget, which this page does not cover.
