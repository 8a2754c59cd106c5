Clock tree
==========

The ``clk_core`` tree starts at the clock pin in the middle of the north edge and
reaches 10,719 register and SRAM clock pins through fifteen clock gates: the six
regional gates, the always-on gate and the eight header gates. The tree builder
builds it from ``BUFx12f_ASAP7_75t_L`` cells with a skew bound of 40 ps, and clock
wires are estimated on M5 while it is built. The ``clk_mgmt`` tree is built in the
same step.

Regional gates
--------------

Before the tree is built, each regional gate is placed at the centroid of the clock
pins below it and legalized. The places are those of run r07.

.. list-table::
   :header-rows: 1

   * - Gate
     - Sinks
     - Place (um)
   * - ``u_gate_port0``
     - 585
     - 66.5, 21.6
   * - ``u_gate_port1``
     - 585
     - 84.3, 19.7
   * - ``u_gate_port2``
     - 585
     - 150.9, 28.4
   * - ``u_gate_port3``
     - 585
     - 189.8, 21.9
   * - ``u_gate_table``
     - 3,563
     - 127.9, 67.8
   * - ``u_gate_vc``
     - 3,631
     - 89.8, 94.2

The specification asks for a trunk that delivers the clock to the regional gates
within 20 ps. The tree builder alone left them 84.7 ps apart at SS, because it starts
the deeper table and VC subtrees earlier. After the tree is built,
``flow/gate_balance.tcl`` balances the trunk at the gates:

#. It measures each gate's clock arrival at SS on estimated wires.
#. Each gate that arrives more than 12 ps after the earliest is moved up its own
   branch to the trunk net that arrives no later than the earliest gate.
#. Each gate that then arrives more than 12 ps before the latest gets the delay cell
   that brings it within 12 ps with the least delay, tried from BUFx2 to BUFx12f.
#. Below each gate that moved up, ``BUFx12f_ASAP7_75t_L`` cells after the gate give
   the registers their former mean arrival back.
#. Trunk buffers left without loads are removed.

On the routed, extracted layout of run r07 the gates lie within 9.9 ps at SS and
14.7 ps at FF, the insertion delay is 295.6 to 345.9 ps and the skew 50.3 ps at SS.
The table gate takes a delay cell, so the table's registers arrive about 25 ps later
than the tree builder had them and the latest sink lies 4 ps under the 350 ps limit.

``flow/trunk.tcl`` (``make cts CTS_TRUNK=1``) builds a planned trunk to the gates'
clock pins before the trees below them instead. On placement estimates it put the
gates within 35 ps, but the registers spread over 260 ps, because the trees below the
gates differ in depth, so the flow does not use it.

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

Measured by ``make clock-report`` on the routed layout with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
   * - Insertion delay (ps)
     - at most 350
     - 179.5 to 236.9
     - 100.1 to 131.4
   * - Skew within ``clk_core`` (ps)
     - at most 80
     - 57.4
     - 31.3
   * - Spread of the regional gates' arrivals (ps)
     - at most 20
     - 40.3
     - 24.0

.. list-table::
   :header-rows: 1

   * - Gate
     - Arrival at SS (ps)
     - Enable setup slack at SS (ps)
     - Arrival at FF (ps)
     - Enable setup slack at FF (ps)
   * - ``u_gate_port0``
     - 74.8
     - 470.2
     - 41.2
     - 657.2
   * - ``u_gate_port1``
     - 78.2
     - 478.4
     - 43.3
     - 661.2
   * - ``u_gate_port2``
     - 75.8
     - 492.4
     - 41.8
     - 671.9
   * - ``u_gate_port3``
     - 75.8
     - 510.0
     - 41.8
     - 676.6
   * - ``u_gate_table``
     - 37.9
     - 356.8
     - 19.3
     - 604.5
   * - ``u_gate_vc``
     - 54.4
     - 346.8
     - 29.0
     - 604.1

The spread of the regional gates' arrivals misses its target at both corners, so
``make clock-report`` fails. The tree builder feeds the two large regions earlier to
balance their deeper trees.

Running the steps
-----------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Result
   * - ``make cts``
     - Gates, SRAM clocks, tree and repair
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
