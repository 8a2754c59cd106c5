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

ECO 1 (release 1.1) adds the echo synchronizer's two ``clk_mgmt`` registers. They hang
on ``clknet_leaf_0_clk_mgmt``, the leaf of the done synchronizer beside them, and no
other clock cell or sink changed. The clock report of the ECO layout reads the same
insertion, skew, gate arrivals and enable slack as release 1.0's within 0.2 ps (run r11).

SRAM clocks
-----------

The tree builder would give the SRAM clock pins a tree of their own, which clocks
them early. Their pins are taken off the clock net before the tree is built. Afterwards
each SRAM gets a ``BUFx12f_ASAP7_75t_L`` of its own, placed 2.5 um outside its pin
edge and fed from the same net as the nearest leaf buffer of its own gate's tree, so
that the SRAM is clocked with the registers and no leaf drives a long wire to it.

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

Before the tree, ``flow/pin_access.tcl`` checks the queue macros' pin access rule
(``doc/floorplan.rst``, section Macro pairs) against the supply straps as built.
It moves a macro only where the straps differ from what the floorplan expected, and
removes the supply vias that such a move leaves outside the macro. It stops with an
error where a move would narrow the channel, come too near a core edge or bring a
cell into the macro's keep-out.

Results
-------

Measured by ``make clock-report`` on the routed layout with extracted parasitics, in
run r09 (the clean sign-off of commit ``2be5cd7``) against run r07, which used the
tree builder's whole tree and the gate balance. The sinks include the twelve spare
flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r07 SS
     - r09 SS
     - r09 FF
   * - Insertion delay (ps)
     - at most 350
     - 295.6 to 345.9
     - 294.9 to 336.4
     - 166.0 to 195.4
   * - Skew within ``clk_core`` (ps)
     - at most 80
     - 50.3
     - 41.5
     - 29.4
   * - Spread of the regional gates' arrivals (ps)
     - at most 20
     - 9.9
     - 3.4
     - 3.2
   * - Mean arrival at the registers (ps)
     -
     - not reported
     - 309.5
     - 175.4

The latest sink is the clock pin of ``u_queue1.u_upper``, 13.6 ps under the limit at
SS, against 4.1 ps in run r07. The regional gates arrive at 79.5 to 82.8 ps at SS.
The enable setup slack at SS is 181.4 to 225.6 ps at the port gates, 141.4 ps at the
table gate and 109.6 ps at the VC gate.

.. list-table:: Registers behind the ports against the mean arrival (run r09)
   :header-rows: 1

   * - Ports
     - Registers
     - SS (ps)
     - FF (ps)
   * - ``pc0_*``
     - 141
     - -13.6 to +5.4
     - -8.4 to +2.0
   * - ``pc1_*``
     - 141
     - -13.7 to +2.9
     - -8.4 to +6.1
   * - ``pc2_*``
     - 141
     - -14.1 to -3.3
     - -9.3 to +1.8
   * - ``pc3_*``
     - 141
     - -14.5 to -2.8
     - -8.4 to +2.9
   * - ``xb_*``
     - 677
     - -11.2 to +11.3
     - -9.0 to +9.5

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
   * - ``make route``
     - Detailed route, fill, final report, GDS merge
     - ``build/route/didim_pbr.odb`` and ``build/final``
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
