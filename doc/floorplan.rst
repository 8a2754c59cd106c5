Didim-PBR floorplan
===================

The block is a rectangle of 1.6:1 with its long edges north and south. The crossbar
and the clock root are on the north edge, the four port-controller links on the
south edge, and the register port and scan in the north-east. The sixteen macros sit
in two rows of pairs: the eight queue macros along the south edge, one pair per
port, and the eight routing-table banks above them. The logic fills three bands
around them.

.. image:: floorplan.png
   :width: 640

The picture shows the final layout: the macros filled in the colour of the clock
region that clocks them, each region's registers and logic in its own colour, and
the clock trunk from the ``clk_core`` pin to the six regional gates in yellow (``make
floorplan-picture``). Logic that no region owns (the crossbar registers, the register
port and the top level) is left black.

The scripts in ``flow/`` build this floorplan from the synthesized netlist, and
``scripts/check_floorplan.tcl`` holds the placed design to it. You run them with
``make floorplan``, ``make place`` and ``make check-floorplan``.

Outline
-------

The core is sized for a starting utilization of 54%, counting the synthesized cell
area and the macro area over the core area. ``flow/outline.tcl`` sums both from the
netlist and writes the outline that the floorplan stage reads:

* core area = (cell area + macro area) / 0.54
* core height = the square root of (core area / 1.6), rounded up to two rows (0.54 um)
* core width = 1.6 times the height, rounded up to a site (0.054 um)

The die adds a margin of 2.16 um (8 rows, 40 sites) on every side for the pins. The
outline followed every synthesis until RTL freeze. It is now frozen in
``flow/outline.mk``, which the floorplan stage reads in place of a new outline. To
let it follow synthesis again, you pass ``OUTLINE=build/floorplan/outline.mk``.

.. list-table:: Frozen outline (RTL of commit ``82e3866``)
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area
     - 8,093 um2 (56,440 cells, 10,792 of them registers)
   * - Macro area
     - 7,865 um2 (8 x 702.2 and 8 x 280.9)
   * - Core
     - 217.78 x 136.08 um, at (2.16, 2.16)
   * - Die
     - 222.10 x 140.40 um
   * - Starting utilization
     - 53.85%

Bands
-----

The bands follow from the macro heights. The queue macros are 33.6 um tall and sit
on the south core edge. A lane of 14.4 um above them carries the queue outputs to the
lookup stages and keeps every row piece there long enough for taps, so the bank row
starts at 48.0 um. The banks are 42.0 um tall, so the north band starts at 90.0 um
and takes the rest of the height.

.. list-table::
   :header-rows: 1

   * - Band
     - Height from the south core edge
     - Contents
   * - North
     - 90.0 um to the top (45.5 um at the size above)
     - Crossbar registers along the edge, credit counters with V0 and V1 in the middle,
       route-group select, register port in the north-east
   * - Middle
     - 48.0 to 90.0 um
     - The eight banks in four pairs, lookup stages between and above them
   * - South
     - 0 to 48.0 um
     - Four port columns, each with its queue pair, ingress and L0 skid

Macro pairs
-----------

Every macro has its pins on M4 along one vertical edge, the west edge in R0. Each
pair faces those edges into a shared channel of 10 um: the left macro is MY and the
right one R0. A pair of banks is 2 x 16.72 + 10 = 43.44 um wide, and a pair of queue
macros 2 x 8.36 + 10 = 26.72 um.

The outer bank pairs are flush with the west and east core edges. The inner two are
spaced evenly between them, which puts each near its port column. The gap between
pairs is (core width - 4 x 43.44) / 3, which is 14.39 um at the size above. The
floorplan stops if it falls under 8 um, the least that still takes a tapped row piece
and a route corridor. Pair P holds banks 2P and 2P+1.

Each queue pair is centred in its port column, a quarter of the core width, and is
flush with the south edge. The upper half of the header is in the left macro. A macro
is either flush with a core edge or at least 14 um from it, because a row piece under
14 um gets no tap. The outer queue pairs are moved inward where the centring would
leave them closer than that.

The signal pins of a queue macro are 24 nm squares in one column along its pin edge,
and the M5 tracks are 48 nm apart. The router reaches most pins through a via on a
nearby M5 track. Where that via reached past the pin towards the macro's own M4
supply pins, or a track crossed the column, it left M4 spacing and end-of-line
faults there (318 markers in one layout). Each queue macro is therefore moved away
from its channel, on the 1 nm manufacturing grid, until the nearest M5 track beyond
the column on the channel side is 12 to 18 nm from it, the next track on the other
side at least 6 nm, and every M5 supply strap at least 48 nm. Most moves are a few
nanometres. A macro whose pins touch a strap moves by up to 0.4 um, and a pair that
would come closer than 14 um to a core edge is moved inward as a whole. The
floorplan computes the straps from its own copy of the power grid's M5 settings in
``flow/geometry.tcl``, so you must change both together. Before the clock tree,
``flow/pin_access.tcl`` checks the rule again against the straps as built.

Rows are cut 2 um clear of every macro. This is the macros' keep-out, and it leaves
a 6 um row piece in each channel for the buffers and capture registers next to the
macro pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - South
     - M5
     - ``pc0_`` to ``pc3_`` (560)
     - Port 0 at the west. Each port's pins lie in its column on both sides of its
       queue pair: valid, VC, link and the upper header half on the west side, the
       lower half, credit returns and ready on the east side.
   * - North
     - M5
     - ``xb_`` (677), ``clk_core``, ``rst_core_n``
     - Lanes 0 and 1, then the shared block with ``clk_core`` at the middle of the
       edge, then lanes 2 and 3. The shared block holds ``xb_cong``, ``xb_crd_id``,
       ``xb_crd_valid`` and ``xb_ready``.
   * - East
     - M4
     - ``mgmt_`` (84), ``clk_mgmt``, ``rst_mgmt_n``, ``scan_`` (19)
     - From 2 um above the east bank pair to the top of the core
   * - West
     -
     - None
     -

Release 2.0 keeps release 1.3's ports, pin shapes, pin order and outline, so the
top level takes it in release 1.3's place. The sign-off's frozen check compares the
final layout with release 1.3's floorplan, which ``make baseline`` builds from commit
``3cf6900`` into ``build/baseline/didim_pbr_floorplan.def`` with that commit's own
``make floorplan`` (44 s with four threads). The target needs the commit in your
clone's history, and stops with a message in a shallow clone. ``make signoff`` builds
it before the sign-off. ``make frozen`` runs the frozen check alone on the routed DEF,
or on the layout that ``FROZEN_LAYOUT`` names, and ``make frozen-fault`` must see the
check fail on a start whose ``mgmt_req`` pin is moved 0.192 um north.

Power grid
----------

The grid uses M1 and M2 rails under the rows, M5 to M7 straps over the core and the
macros, and M8 and M9 straps above, with its pins on M9. The macro supply pins run
along M4 and join the M5 straps that cross them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - 0.018
     - 0.54 (rails)
   * - M5
     - 0.12
     - 5.4
   * - M6
     - 0.288
     - 5.4
   * - M7
     - 0.544
     - 10.8
   * - M8, M9
     - 1.6
     - 21.6

The vias from M6 to M7 and from M8 to M9 are spaced at a cut pitch of 0.078 and
0.114 um, because the default arrays break the kit's via spacing there.

Taps
----

A tap is placed every 25 um in each row and at both ends of every row piece, so no
cell lies more than about 13 um from one against the kit's 30 um.

Scan
----

After the floorplan every flop but those of the synchronizers becomes its scan twin
(SDFHxN for DFFHQNxN), and the test enable of every clock gate is tied to
``scan_en``. After a first rough placement the flops are stitched by place into nine
chains. Chains 0 to 7 take the ``clk_core`` flops in eight strips of equal count from
west to east, and chain 8 takes the ``clk_mgmt`` flops. Each chain runs south down the
west half of its strip and back north up the east half, so that both ends lie near
the scan pins. SDFH has only an inverted output, so every chain inverts at each
flop. No synchronizer flop is on a chain.

The spare flops join the chains after stitching (section Spare cells). On the
placement of release 2.0's RTL, chains 0 to 7 hold 1,342 to 1,345 flops and chain 8
holds 88, two of them the register port's spares.

The order by place stays through the clock tree. Afterwards only a hop whose capture
clock arrives more than 24 ps after its launch at FF swaps its late flop with the next
one, and only where the new hops are no longer than 15 um (``doc/clocking.rst``,
section Scan hops). Chain count, scan pins and chain lengths do not change.

Spare cells
-----------

Seven groups of spare cells are kept for metal-only changes after release: one in each
of the six clock regions and one beside the register port. ``flow/spares.tcl`` adds
them at every layout, after the timing-driven global placement and before repair and
legalization. A region's group starts at the centroid of the registers below its
clock gate ``u_gate_<region>.u_icg``, and the register port's group at the centroid of
the ``u_mgmt`` registers on ``clk_mgmt``. Legalization gives the cells their sites.
Where a centroid falls on a macro or its keep-out, as for port2, table and vc, the
group starts at the chained scan flop nearest to it.

.. list-table:: Spare cell groups (legalized centres from ``make place`` on release 2.0's RTL)
   :header-rows: 1

   * - Group
     - Clock of its flops
     - Location (um)
     - Register centroid (um)
     - Cells
   * - port0
     - ``u_gate_port0``
     - (59.8, 24.3)
     - (60.6, 24.3)
     - ``spare_port0_0`` to ``spare_port0_14``
   * - port1
     - ``u_gate_port1``
     - (85.2, 15.5)
     - (86.8, 15.5)
     - ``spare_port1_0`` to ``spare_port1_14``
   * - port2
     - ``u_gate_port2``
     - (155.1, 26.8)
     - (151.1, 26.1)
     - ``spare_port2_0`` to ``spare_port2_14``
   * - port3
     - ``u_gate_port3``
     - (190.4, 22.4)
     - (189.7, 22.2)
     - ``spare_port3_0`` to ``spare_port3_14``
   * - table
     - ``u_gate_table``
     - (138.3, 66.2)
     - (129.5, 66.8)
     - ``spare_table_0`` to ``spare_table_14``
   * - vc
     - ``u_gate_vc``
     - (87.9, 93.8)
     - (91.0, 92.6)
     - ``spare_vc_0`` to ``spare_vc_14``
   * - mgmt
     - ``clk_mgmt`` root
     - (199.3, 101.4)
     - (200.7, 101.4)
     - ``spare_mgmt_0`` to ``spare_mgmt_17``

Every group holds RVT cells. Synthesis maps most logic to inverters and and-or cells,
and the SECDED code adds XOR trees, so the groups follow that mix. The register port's
group adds three strong buffers for the long nets to the east pins.

.. list-table:: Cells of a group
   :header-rows: 1

   * - Cell
     - Region group
     - Register-port group
     - Instances
     - Use
   * - TIELOx1
     - 1
     - 1
     - 0
     - Drives every spare input low (net ``spare_<group>_tielo``)
   * - NAND2x1, NOR2x1
     - 2 each
     - 2 each
     - 1 to 4
     - Any function in two levels
   * - INVx1
     - 2
     - 2
     - 5, 6
     - Polarity
   * - AO21x1, OA21x2
     - 1 each
     - 1 each
     - 7, 8
     - And-or logic of the kind synthesis uses most
   * - AO22x1
     - 1
     - 1
     - 9
     - Two-input multiplexer with a spare inverter
   * - XOR2x1
     - 1
     - 1
     - 10
     - Parity and check-bit changes
   * - BUFx2
     - 2
     - 2
     - 11, 12
     - Slew or hold repair after a change
   * - BUFx4f
     -
     - 2
     - 13, 14
     - A net to the east pins, or one of up to about 130 um
   * - BUFx8
     -
     - 1
     - 15
     - The same reach with a heavier load
   * - SDFHx1
     - 2
     - 2
     - 13, 14 in a region, 16, 17 at the register port
     - A register stage or a state bit

A region's group takes 1.85 um2 and the register port's 2.26 um2. The seven groups
add 108 cells and 13.37 um2.

The register port's group lies next to the ``u_mgmt`` registers in the north-east,
23 to 57 um from the ``mgmt_`` pins on the east edge (``mgmt_rdata[31]`` is the
farthest). Release 1.3's change had to reach the register port from the port3 and
port2 groups, about 95 and 130 um away, and its BUFx2 spares drove those nets with up
to 313 ps of transition at SS against the 320 ps limit. The table below gives the
transition at SS with wires estimated from the placement and the port loads of the
constraints (5 fF, 10 fF on ``xb_`` pins), for a spare buffer of the group inserted in front of an output pin.
The same estimate gives 328 ps for a BUFx2 of the port3 group on ``mgmt_rdata[31]``
(146 um), in line with what release 1.3's change saw. Routed figures have not been
taken.

.. list-table:: Reach of the register port's spare buffers (placement of release 2.0's RTL)
   :header-rows: 1

   * - Load
     - Distance (um)
     - BUFx2 (ps)
     - BUFx4f (ps)
     - BUFx8 (ps)
   * - ``mgmt_rdata[31]``, east edge
     - 57
     - 133
     - 82
     - 62
   * - ``pc3_ready``, south edge
     - 120
     - 263
     - 187
     - 156
   * - ``xb_ready``, north edge (10 fF)
     - 128
     - 348
     - 260
     - 230

The gates, the tie cell and the tie net are marked dont_touch, so repair, the clock
tree and routing leave them in place. The spare flops are not, because the tree
builder does not drive a sink that it may not touch. Each spare flop of a region is
clocked by its region's gated clock with D tied low, and each of the register port's
by the ``clk_mgmt`` root net (``doc/clocking.rst``, section ``clk_mgmt``). A spare flop
is stitched into the scan chain just ahead of the chained flop nearest the centroid and
takes that flop's scan enable, because every scan flop must be on a chain. The register
port's two therefore join chain 8. The spare flops are ordinary clock sinks and count
in the gated share. With their clocks tied off instead, the early sign-off reports the
next chain flop's SI as an unconstrained endpoint.

To use a spare gate, you disconnect its inputs from ``spare_<group>_tielo`` and
connect them and its output to the changed logic. A spare flop keeps its SE
connection. One that joins another clock leaves its chain, which is closed around it
by metal, and joins the chain of its new clock. A change in the register port takes
the register port's group, which is already on ``clk_mgmt`` and chain 8.

Release 2.0 is laid out anew, so every group is complete. The spares that release 1.3
used are ordinary RTL registers and logic now.

Checks
------

Placement ends with a repair of setup paths and a second legalization. Hold is left
to the clock tree stage, because it needs propagated clocks.

The flow stops when a constraint matches nothing, a macro is not fixed inside the
core as MY or R0, a supply pin is open or an endpoint is unconstrained.
``make check-floorplan`` then holds the placed design to this page: outline and
utilization, macro pairs, keep-outs and edge distances, taps, pin edges and lane
order, routing layers, and the chains with their clocks and lengths.
``make check-floorplan-fault`` runs the same check on
``tests/cases/floorplan/misplaced.tcl``, which turns a bank, moves a pin to the west
edge and cuts a chain, and passes only if the check reports all three.
