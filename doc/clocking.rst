Clock tree
==========

The ``clk_core`` tree starts at the clock pin in the middle of the north edge and
reaches 10,731 register and SRAM clock pins through fifteen clock gates: the six
regional gates, the always-on gate and the eight header gates. It is built in two
parts. The tree builder builds the trees below the gates from ``BUFx12f_ASAP7_75t_L``
cells with a skew bound of 40 ps, and clock wires are estimated on M5 while it is
built. ``flow/trunk.tcl`` then replaces everything above the gates with the planned
trunk. The ``clk_mgmt`` tree is built by the tree builder in the same step and is
delayed afterwards to the core's arrival.

Regional gates
--------------

Before the tree is built, each regional gate is placed 40% of the way from the
trunk's centre (under the clock pin, at the core's mid-height) to the centroid of the
clock pins below it, legalized, and held there while the tree is built. The tree
builder would otherwise move each gate into its subtree.

The place is a choice between trunk length and enable slack. At the centroids the
port gates stood 60 to 100 um from the centre and arrived 10 to 16 ps after the table
and VC gates, while the port subtrees were about 60 ps shallower than the table's.
Pulled in, every gate lies within 50 um of the centre, so one buffer there drives all
six within a few picoseconds, and the port subtrees take up the extra wire. The cost
is enable slack, which the gates can spare: at SS the VC gate keeps 109.6 ps (80.6 ps
in run r07) and the others 141 ps or more (run r09).

.. list-table:: Regional gates (run r09)
   :header-rows: 1

   * - Gate
     - Sinks
     - Centroid (um)
     - Place (um)
   * - ``u_gate_port0``
     - 587
     - 66.9, 21.2
     - 93.4, 50.5
   * - ``u_gate_port1``
     - 587
     - 84.3, 19.2
     - 100.3, 49.7
   * - ``u_gate_port2``
     - 587
     - 151.0, 26.8
     - 127.0, 52.6
   * - ``u_gate_port3``
     - 587
     - 189.6, 23.6
     - 142.5, 51.3
   * - ``u_gate_table``
     - 3,565
     - 127.2, 67.2
     - 117.5, 68.8
   * - ``u_gate_vc``
     - 3,633
     - 90.7, 94.1
     - 102.9, 79.7

Trunk
-----

After the tree builder, ``flow/trunk.tcl`` takes out its buffers between the clock
pin and the first gates and registers, and builds the trunk from
``BUFx12f_ASAP7_75t_L`` cells:

#. A root buffer sits under the pin and drives one wire to a centre buffer at the
   core's mid-height (68 um). Repeaters would go in every 100 um, which is about the
   length at which the wire's own delay on M5 equals a buffer's.
#. The centre buffer drives the six regional gates and a side buffer.
#. The side buffer feeds hubs for the other endpoints: the always-on gate, the eight
   header gates and the three registers clocked straight from the pin (the core
   reset synchronizer and the always-on enable). Endpoints within 30 um of a common
   centre share a hub.
#. Each regional gate whose clock pin arrives more than 8 ps before the latest gets
   ``BUFx2_ASAP7_75t_R`` delay cells in front, one at a time, and only while they
   bring it closer.
#. The regions' register arrivals are equalized after the gates. Each shallower
   region gets ``BUFx12f_ASAP7_75t_L`` buffers right after its gate until its
   registers' mean arrival lies within 8 ps of the deepest region's (the table's).
   In run r08 the port regions took two or three each.
#. The header and always-on gates and the three root registers get delay cells in
   front until their registers reach the regions' mean arrival.

Arrivals are measured at SS on estimated wires, on a sample of up to 200 clock pins
below each gate. ``flow/gate_balance.tcl``, which moved gates up the tree builder's
branches after the fact, has been removed.

``clk_mgmt``
------------

In shift mode both clock pins carry ``clk_scan``. A register-port tree that arrives
250 ps before the core's would need that much hold delay on every path from the
register port into the core. The flow therefore puts ``BUFx2_ASAP7_75t_R`` cells after
the ``clk_mgmt`` pin until the register-port registers reach the core registers' mean
arrival (eight cells in run r08). In functional mode the two clocks are asynchronous,
and the register port's pins are timed from the mean ``clk_mgmt`` arrival, so the
added latency moves nothing there.

The register port's synchronizers of the done, the echo and the core reset are
``pbr_sync`` instances of two ``clk_mgmt`` registers each. The scan swap leaves every
``pbr_sync`` and ``pbr_reset_sync`` instance alone, so none of their stages is a scan
flop or on a chain. After the clock tree of release 2.0's RTL their six registers
hang on two leaves of the ``clk_mgmt`` tree.

The register port's spare group holds two spare scan flops, ``spare_mgmt_16`` and
``spare_mgmt_17``, with D tied low. ``flow/spares.tcl`` connects their clock pins to
the ``clk_mgmt`` root net after placement, before the tree is built, beside the
port's ungated registers and ahead of its clock gates. The tree builder therefore
places them as leaves like any other ``clk_mgmt`` register, and the delay cells after
the pin count them in the register port's mean arrival. Both are on chain 8, just
ahead of the chained register-port flop nearest the port's register centroid, and
take its scan enable. A change that needs a ``clk_mgmt`` register takes one of them
with no clock rewiring. After the clock tree of release 2.0's RTL (``make cts``), with
wires estimated from the placement, both hang on a leaf BUFx12f of the ``clk_mgmt``
tree and arrive at 329.9 ps at SS, within the 329.6 to 337.1 ps of the 96
``clk_mgmt`` registers. ``make clock-report`` measures ``clk_core`` only, and the
flops' arrival on a routed layout has not been measured yet.

SRAM clocks
-----------

The tree builder would give the SRAM clock pins a tree of their own, which clocks
them early by an amount nobody chose. Their pins are taken off the clock net before
the tree is built. Afterwards each SRAM gets a ``BUFx12f_ASAP7_75t_L`` of its own
for each group of clock pins, placed 2.5 um outside its pin edge and first fed from
the same net as the nearest leaf buffer of its own gate's tree.

The SRAM model asks 50 ps of hold at every input, and a macro clock pin that arrives
with or after the registers launching into it needs hold cells on most of its inputs.
In release 1.1 the queue macros' clock pins arrived 12 to 20 ps after those
registers at FF and held 1,922 hold cells (run r12). Every SRAM clock pin is therefore
clocked early by a planned offset, except the read clocks of the four upper header
queues (``SRAM_CLOCK_ON_TIME`` in ``flow/layout.mk``), whose read address comes from
the credit loop's reservation registers and had 11.6 ps of setup slack at SS.

The offset is 39 ps at SS ahead of the registers on the nearest leaf, which is about
22 ps at FF. It is derived as follows:

* Hold. It takes about 22 ps at FF off the 50 ps that each input needs, which is what
  one or two of release 1.1's hold cells on a queue input gave.
* Input setup. An early capture clock costs the SRAM inputs the same 39 ps of setup at
  SS. The least setup slack at SS on the early pins was 87 ps (table address), 245 ps
  (queue write address) and 414 ps (lower queue read address) in release 1.1.
* Skew. The latest sinks of release 1.1 arrived at 336.4 ps at SS and the earliest
  register at 294.9 ps, so an SRAM clock pin 39 ps ahead of its registers lands near
  260 ps and keeps the spread within the 80 ps limit.
* Insertion. Moving a pin earlier never adds insertion delay.

After the tree is built, each early buffer moves up its branch to the earliest net
that leaves its pins no more than the offset ahead of the registers on the nearest
leaf, with arrivals estimated at SS. The steps of the branch are 15 to 25 ps apart at
SS, so the offset is met in steps, and ``make clock-report`` measures what the routed
layout gives. A tolerance of 5 ps beyond the offset let one table bank's pin run 44 ps
ahead, which took the skew at SS to 78.4 ps (run r14).

Scan hops
---------

Each ``SI`` pin sits on the previous flop's functional ``QN`` net, and the chains are
stitched by location before the tree exists. A hop needs no hold cell at FF until its
capture clock arrives about 24 ps after its launch (SDFHx1's ``SI`` hold, the 8 ps
uncertainty, 5% OCV and the 5 ps margin). After the trunk, ``flow/scan_reorder.tcl``
measures every hop at FF. A hop beyond the bound swaps its late flop with the next one
in the chain, where all three new hops keep the bound, run straight from ``QN`` to
``SI`` and are no longer than 15 um, since a long hop costs functional setup on the
``QN`` net. Chain count, scan pins and chain lengths stay, and no buffer is added.
Release 1.1 had no hop beyond the bound (run r12).

Timing repair
-------------

Setup and hold are repaired after the tree, again after global routing, and once
more on the extracted routed layout. The constraints call ``mean_clock_arrival
clk_core``, which needs a corner once both corners are loaded. The flow therefore
writes a copy of the constraints that names the corner, and repairs setup under the
SS copy. In that copy the crossbar and port-controller ports count from the
``clk_core`` register nearest the mean arrival (``at_mean_arrival``) in place of
``vclk_xbar``, because that register's arrival is right at both corners. FF hold at
the ports is then repaired against the FF mean and SS setup against the SS mean in
one session. Hold is then repaired in shift mode as well, where one scan clock
drives both trees, and the slew of the new hold cells' wires is mended.

Hold repair pads only the endpoints under its margin, and may use the delay cells
HB1xp67 to HB4xp67, which give more delay for their area than a buffer and draw a
small share of its power. After the tree it takes only the endpoints that miss by more
than 20 ps, because placement wires read hold short: repaired to 5 ps there, release
1.1 took 5,128 hold cells at that step and its routed layout kept a median of 31.6 ps
of FF hold slack through its hold cells (run r12). On global routes hold is repaired to
5 ps.

The SRAM inputs need 50 ps of hold. Hold repair before routing takes a hold
uncertainty of 12 ps at the SRAM clock pins in place of 8 ps. A wider one (48 ps)
put four or five hold cells into SRAM read-address cones that are also
setup-critical.

The repair after detailed routing (``flow/eco.tcl``) starts from the saved detailed
route and extracts it. It then reads the functional constraints, with ``scan_en``
held at 0 as at sign-off, and repairs setup with a 3 ps margin and hold with 5 ps,
routing and extracting again after each round, then repairs hold in shift mode. The
constraints are read after extraction, because ports count from a mean clock arrival
that is only right once the clock wires are extracted.

Power and hold recovery
-----------------------

After the repair on the routed layout, ``flow/recover.tcl`` (``make recover``) takes
back what the layout no longer needs, in this order:

1. Power recovery gives setup slack above a floor of 12 ps of own slack at SS back for
   power and area, and the changed cells are legalized with every other cell locked
   and routed again. The repair is taken back whole when its last step leaves an
   endpoint below the floor, so a try that changed nothing is made again with the
   floor 2 ps higher, while the slack before recovery leaves room.
2. Hold recovery removes a hold cell only where the FF hold slack in both modes, at
   every endpoint behind it, stays at or above the 5 ps margin, a 13 ps guard band and
   1 ps after the cell's delay and a tenth more are taken out. The cells with the most
   room go first, and each removal is charged to every endpoint behind the cell. A
   hold cell whose fanout reaches an output port stays, and so does one with no timed
   path through it.
3. Each chain of hold cells in a row becomes as few delay cells as give at least its
   delay at FF, where the own setup slack at SS through it is 80 ps or more.
4. The changed nets are routed again, and the routed hold repair runs in both modes to
   the margin and a 7 ps band, padding only the endpoints under it.

The guard bands come from the comparison of the own timing with the sign-off's, endpoint
by endpoint at FF in both modes (``make hold-causes``). On release 1.1's layout (run
r12) the own timing read up to 8.6 ps more hold slack than sign-off, at endpoints with
long paths and over 30 ps of slack, and at most 3.7 ps more at the endpoints with under
30 ps, which gave bands of 10 and 5 ps. On release 2.0's first layout (run r20) it read
up to 12.5 ps more, at one endpoint with 175 ps of slack, up to 8.2 ps more under 100
ps, and at most 4.8 ps (func) and 6.3 ps (shift) more under 30 ps. Under 20 ps, where
the bands decide, it read at most 3.8 ps more. The bands are therefore 13 and 7 ps from
release 2.0 on. On the release layout (run r22) the largest difference was 14.9 ps, at
the output ``xb_req_hdr[315]`` with 66.8 ps of own slack, which is more than the 13 ps
band. Under 20 ps it was again at most 3.8 ps, and under 30 ps at most 6.7 ps (shift),
within the 7 ps band. Raising both bands to 15 ps on that layout added 2,796 hold cells
and cost 18 ps of setup, so from release 2.1 on the outputs keep their hold cells in
place of a wider band (none of release 2.0's hold cells reached an output). Recovery writes
each endpoint that it acted on, with the band it kept there, to
``build/recover/acted.tsv``, and ``make hold-causes`` fails when the own timing at such an
endpoint reads more hold slack than sign-off by more than its band. A hold cell removed from
a long path leaves its wires and their error in place, so removal keeps the wider band;
the endpoints that the last repair pads have short paths and take the narrower one. Both
leave room for coupling, which neither timer models. Every figure is then taken from the
sign-off.

Before the tree, ``flow/pin_access.tcl`` checks the queue macros' pin access rule
(``doc/floorplan.rst``, section Macro pairs) against the supply straps as built.
It moves a macro only where the straps differ from what the floorplan expected, and
removes the supply vias that such a move leaves outside the macro. It stops with an
error where a move would narrow the channel, come too near a core edge or bring a
cell into the macro's keep-out.

Results
-------

Measured by ``make clock-report`` on the routed layout with extracted parasitics, in
run r24 (the release run of release 2.1) against run r22 (the release run of release
2.0, commit ``d23b2a3``). The sinks include the spare flops and the 24 SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r22 SS
     - r24 SS
     - r24 FF
   * - Insertion delay (ps)
     - at most 350
     - 299.6 to 343.7
     - 282.6 to 339.0
     - 162.3 to 196.3
   * - Skew within ``clk_core`` (ps)
     - at most 80
     - 44.1
     - 56.3
     - 34.0
   * - Spread of the regional gates' arrivals (ps)
     - at most 20
     - 3.9
     - 3.7
     - 3.5
   * - Mean arrival at the registers (ps)
     -
     - 318.0
     - 309.3
     - 175.9

In run r24 the earliest sink at SS is the clock pin of ``u_lookup.banks[1]`` (282.6 ps),
and the latest the read clock of ``u_queue2.u_upper``, so the skew within ``clk_core``
rose by 12.2 ps against run r22 while the registers' own spread stayed near it (the
sign-off's skew over all registers is 38.2 ps, against 36.7 ps). The regional gates
arrive at 79.6 to 83.3 ps at SS, and the enable setup slack at SS is 41.9 to 96.7 ps,
the least at the VC gate, whose enable now ORs the holds of 32 reservation slots.
The rest of this section gives run r14's figures.

The earliest sink at SS is now the clock pin of ``u_lookup.banks[0]``, which the SRAM
offset puts ahead of its registers, and the latest is the read clock of
``u_queue0.u_upper``, which stays with its registers. The regional gates arrive at 77.9
to 85.3 ps at SS. The enable setup slack at SS is 176.3 to 279.8 ps at the port gates,
92.0 ps at the table gate and 80.3 ps at the VC gate.

.. list-table:: Registers behind the ports against the mean arrival (run r14)
   :header-rows: 1

   * - Ports
     - Registers
     - SS (ps)
     - FF (ps)
   * - ``pc0_*``
     - 141
     - -9.8 to +4.1
     - -2.6 to +5.0
   * - ``pc1_*``
     - 141
     - -15.6 to +4.5
     - -7.3 to +1.4
   * - ``pc2_*``
     - 141
     - -14.8 to +3.1
     - -6.5 to +4.7
   * - ``pc3_*``
     - 141
     - -11.2 to +3.0
     - -3.6 to +0.5
   * - ``xb_*``
     - 677
     - -19.1 to +9.2
     - -14.2 to +6.2

``make clock-report`` writes the arrival and enable slack of each gate, the mean and
the port registers' range into ``build/final/clock_latency.csv``.

Running the steps
-----------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Result
   * - ``make cts``
     - Gates, tree, SRAM clocks, trunk and repair
     - ``build/cts/didim_pbr.odb``
   * - ``make grt``
     - Global route and repair
     - ``build/route/didim_pbr_global.odb``
   * - ``make droute``
     - Detailed route
     - ``build/route/didim_pbr.odb``
   * - ``make eco``
     - Repair on the extracted routed layout
     - ``build/eco/didim_pbr.odb``
   * - ``make recover``
     - Power and hold recovery and the routed hold repair
     - ``build/recover/didim_pbr.odb``, ``build/recover/recover.log`` and ``build/recover/acted.tsv``
   * - ``make route``
     - All of the above, fill, final report, GDS merge
     - ``build/final``
   * - ``make views``
     - Routed timing of each mode at each corner
     - ``build/final/timing_*.rpt``
   * - ``make clock-report``
     - The measurements above
     - ``build/final/clock_latency.csv``
   * - ``make clock-report-fault``
     - The report on ``tests/cases/clock/tight_limits.tcl``, which must fail
     - ``build/final/clock_fault.log``

Each stage reruns when the content of its inputs changes. The stages run as a flow
variant of their own, so that a new placement does not remove their results.
