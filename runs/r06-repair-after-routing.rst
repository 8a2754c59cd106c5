Run r06: repair after detailed routing, ports timed at both corners
===================================================================

Run r05 left hold at -15 to -17 ps by the flow's own extracted timing. Reading those
figures again showed that ``flow/views.tcl`` and ``scripts/clock_report.tcl`` had
extracted without ``-for_timing``, so the timer had seen no wires. With wires, the
r05 layout had hold met and setup at about -1 ps, and its regional gates spread over
69 ps at SS, not 37 ps.

Three changes followed, each judged on the routed, extracted layout:

* A repair stage after detailed routing (``flow/eco.tcl``, ``make eco``). It starts
  from the saved detailed route, extracts, repairs setup and hold in the functional
  mode with ``scan_en`` held at 0, then hold in the shift mode, and routes and
  extracts again after each round. Fill, the final report and the GDS come from its
  database.
* The flow's repair copies of the constraints time the crossbar and port-controller
  ports from the ``clk_core`` register nearest the mean arrival, which is right at
  both corners. The earlier hold move of these ports by the gap between the corners'
  means (about 135 ps) padded every input for a gap that only FF has. One
  ``xb_cong`` input held six hold buffers and missed setup by 1.2 ps.
* The SRAM hold uncertainty during repair went from 48 to 12 ps. The wider one put
  four or five hold cells into SRAM read-address cones that are also setup-critical.

The same runs found the register-port fault of review finding S7 (bench run
``mgmt_reset``, short-reset phase), fixed in ``82e3866``, which is the frozen RTL.

Sign-off
--------

``signoff run signoff/didim_pbr.toml -j 8 --out build/signoff/full1`` on the layout
of RTL ``82e3866`` and flow ``9bd0029`` took 31 minutes. Every check that judges the
design passed. The verdict was SIGNOFF FAIL only for these lines:

.. code-block:: text

   FAIL  design     fail bench/runs: 15 runs (at most 12)
   FAIL  electrical fail pending/slew/func/SS: nothing fails under the pending row ...: remove the row
   FAIL  slack      fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
   FAIL  rtl        fail pending/*: nothing fails under the pending row didim_pbr:rtl: remove the row
   FAIL  gatesim    fail pending/*: nothing fails under the pending row didim_pbr:gatesim: remove the row
   FAIL  clocks     fail pending/slew/func/TT: nothing fails under the pending row ...: remove the row
   OPEN  record     error run: runs/signoff.csv has no row for didim_pbr

The bench was then folded into 12 runs (``4183701``) and the stale rows removed
(``80b34f2``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run r06)
     - SS
     - TT
     - FF
   * - func setup slack (ps)
     - +12.4
     - +107.1
     - +150.4
   * - func hold slack (ps)
     - +34.2
     - +26.9
     - +17.1
   * - shift setup slack (ps)
     - +2,585
     - +2,708
     - +2,769
   * - mean ``clk_core`` arrival (ps)
     - 304.5
     - 219.5
     - 172.9

Other figures of the run: IR drop 1.32% (limit 3%), 76.6 mW at TT on the workload
(61.1 mW in the macros), 0 router violations and 0 DRC markers, LVS clean, 74,232
placed cells, 62.9% final utilization, coverage 99.75% of lines and 99.38% of
branches, mutants 100% overall and 90% on control.

Regional gates
--------------

The tree builder left the six regional gates 84.7 ps apart at SS on this layout.
``flow/gate_balance.tcl`` (``7fda683``) now runs after the tree: it hangs each late
gate on the trunk net above it that arrives no later than the earliest gate, pads
early gates with the smallest delay cell that brings them within 12 ps of the
latest, and restores the registers' arrival below each gate that moved up with
buffers after the gate.

.. list-table::
   :header-rows: 1

   * - ``make clock-report``, routed and extracted
     - Tree builder alone
     - With the gate balance
   * - Gate spread, SS / FF (ps, limit 20)
     - 84.7 / 52.2
     - 9.9 / 14.7
   * - Insertion, SS (ps, limit 350)
     - 293.9 to 336.7
     - 295.6 to 345.9
   * - Skew, SS / FF (ps, limit 80)
     - 42.9 / 35.3
     - 50.3 / 43.1
   * - Own func setup / hold at SS (ps)
     - +6.4 / +35.9
     - +5.2 / +19.6

The balanced layout pads the table gate, so the table's registers arrive about
25 ps later than before and the latest sink sits 4 ps under the insertion limit.
The sign-off command judges the balanced layout in run r07.
