# Didim-PBR

Didim-PBR is the port-based routing engine for one port bank of a CXL 3.x fabric
switch. It takes message headers from four port controllers, looks up each
destination in a 4,096-entry routing table, picks an egress port (directly or
through a route group by congestion or source hash), assigns an up/down virtual
channel, spends one egress credit per header in a single-cycle credit loop, and
sends up to four headers per cycle to the central crossbar. It is one flat level,
`didim_pbr`, in ASAP7 at 1.125 GHz, with 16 SRAM macros and about 51,000 cells at
synthesis.

![Placed layout](doc/layout.png)

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow through
global placement are in place; the clock tree, routing, GDS and the full sign-off
run are not done yet. Figures below come from commit `61df8d2` (run r03) unless the
row says otherwise, and each names the run that gave it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four ports in different banks | 4.0 headers/cycle | 4.00 | bench `test=workload` |
| Latency, acceptance to crossbar capture | at most 12 cycles | 11 | bench `test=workload` |
| Setup, both modes, SS with 5% OCV | met | func -7.6 ps, shift +2,615 ps (placed, ideal clocks) | runs/r03 |
| Hold, SS and FF | met | +33.4 ps at SS (placed, ideal clocks); FF not run | runs/r03 |
| Insertion delay to every `clk_core` sink | at most 350 ps | not measured (no clock tree yet) | |
| Skew within `clk_core` | at most 80 ps | not measured | |
| Arrivals at the regional gates | within 20 ps | not measured | |
| Regional-gate enable setup against own gate | met | not measured | |
| Flops behind a gate whose enable can fall | at least 85% | 98.4% (10,616 of 10,792, placed) | `make gated-share` on r03 |
| SLVT share of cells | at most 32% | 0% (LVT and RVT only) | runs/r03 |
| Static IR drop per rail | at most 3% | not run | |
| Starting utilization | 54% | 53.8% (core 217.78 x 136.08 um) | runs/r03 |

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/units.rst`) and the
  design review table (`doc/design_review.rst`).
- Protocol models of the messages and the lane pipeline (`protocol/`, `make model`).
- Full RTL (`rtl/`), the reference model (`model/`) and the self-checking testbench
  (`tb/`), all eleven runs passing.
- Constraints for the `func` and `shift` modes (`constraints/`), synthesis, floorplan,
  power grid, scan stitching and placement (`flow/`, `tools/`).
- Placed slack within 5% of the period; the placed netlist proved equal to the RTL.

Open (see `signoff/pending` and `runs/`):
- Clock tree with the planned trunk, routing, GDS and the hand-off views.
- The full sign-off run, coverage in CI, the clock, gated-share and scan-flush
  scripts, and RTL freeze.

## Using the repository

You need the installed tools listed in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7
kit, Verilator, Yosys, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: sign-off lock, design, bench, coverage and mutant checks, the four-state reset check, synthesis through placement, the floorplan check, equivalence, and early sign-off |
| `make function` | The bench through the sign-off command |
| `make xcheck` | Four-state reset check on the simulator |
| `make model` | Protocol models (outside CI) |
| `make place` | Synthesis, floorplan and global placement |
| `make check-floorplan` | Placed design against the floorplan and scan targets |
| `make eqcheck` | Placed netlist against the RTL |
| `make gated-share` | Share of flops behind a gate whose enable can fall |
| `make early` | Early sign-off on the placed DEF |

The test command is `make test`. `build/` may be a link to a folder of your choice;
every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, units, floorplan, design review |
| `rtl/` | The design, one module per file |
| `sim/` | Simulation file list and the project's own models of the macros and the clock-gate cell |
| `model/` | Reference model used by the testbench |
| `tb/` | Self-checking testbench |
| `protocol/` | Murphi models of the messages and the lane pipeline |
| `constraints/` | SDC for each mode and for the flow |
| `flow/` | Floorplan, pins, macros, power grid, scan and placement scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Inputs of the project's own checks, and their failing cases |
