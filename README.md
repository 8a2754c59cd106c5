# Didim-PBR

Didim-PBR is the port-based routing engine for one port bank of a CXL 3.x fabric
switch. It takes message headers from four port controllers, looks up each
destination in a 4,096-entry routing table, picks an egress port (directly or
through a route group by congestion or source hash), assigns an up/down virtual
channel, spends one egress credit per header in a single-cycle credit loop, and
sends up to four headers per cycle to the central crossbar. It is one flat level,
`didim_pbr`, in ASAP7 at 1.125 GHz, with 16 SRAM macros and about 51,000 cells at
synthesis.

![Routed layout](doc/layout.png)

## Status

The RTL is frozen at commit `82e3866`, with a frozen outline of 217.78 x 136.08 um of core
in a die of 222.10 x 140.40 um (53.85% starting utilization, `flow/outline.mk`). An RTL change
now needs a reason from a sign-off report, a review finding or a failing test.

The design is **not signed off**. The RTL, the testbench, the constraints and the
flow to GDS are in place. The first full run of the sign-off command (run r04) was
made on a routed layout synthesized from commit `7df2651`, before the last two RTL
changes, and failed on that layout's age (gatesim, rtl), on 1.7 ps of setup at one
crossbar input, on clock-pin slew at 22 pins and on three hold buffers' slew. The
present RTL routes clean at commit `03fe149` (run r05), judged so far only by the
project's own scripts. Each row names the run that gave its figure, and every miss
stands in `signoff/pending`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four ports in different banks | 4.0 headers/cycle | 4.00 | bench `test=workload`, r04 |
| Latency, acceptance to crossbar capture | at most 12 cycles | 11 | bench `test=workload`, r04 |
| Setup, both modes, SS with 5% OCV | met | func -1.7 ps (one crossbar input), shift +2,506 ps, routed (r04); func -0.6 ps, routed, own timing (r05) | r04, r05 |
| Hold, SS and FF | met | +34.7 ps at SS, +15.6 ps at FF (r04); -15.1 ps at SS, -17.1 ps at FF, own timing (r05) | r04, r05 |
| Insertion delay to every `clk_core` sink | at most 350 ps | 257 ps (r04), 239 ps (r05) at SS | `make clock-report` |
| Skew within `clk_core` | at most 80 ps | 77.2 ps (r04), 59.5 ps (r05) at SS | `make clock-report` |
| Arrivals at the regional gates | within 20 ps | 40.3 ps (r04), 37.1 ps (r05) at SS (missed) | `make clock-report` |
| Regional-gate enable setup against own gate | met | +348 ps worst at SS | r04, `make clock-report` |
| Flops behind a gate whose enable can fall | at least 85% | 98.4% (10,616 of 10,792), placed | r03, `make gated-share` |
| SLVT share of cells | at most 32% | 0% (LVT and RVT only) | r03 |
| Static IR drop per rail | at most 3% | 0.92% (VDD), 0.88% (VSS) | r04 |
| Starting utilization | 54% | 53.8% (core 217.78 x 136.08 um) | r03, r05 |
| Coverage of lines and branches | 90% | 99.7% and 99.4% | r04 |
| Mutants caught, overall and control | 85% and 70% | 100% and 95% | r04 and `make test` |
| DRC and LVS | clean | no marker, no open or short | r04 |

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/units.rst`), the
  floorplan and clock guides, and the design review table (`doc/design_review.rst`).
- Protocol models of the messages and the lane pipeline (`protocol/`, `make model`).
- Full RTL (`rtl/`), the reference model (`model/`) and the self-checking testbench
  (`tb/`): eleven runs passing, coverage and both mutant bars met.
- Constraints for the `func` and `shift` modes (`constraints/`), synthesis, floorplan,
  power grid, scan stitching, placement, clock tree, routing and GDS (`flow/`, `tools/`).
- Placed slack within 5% of the period on the present RTL (-42.8 ps at `03fe149`,
  -7.6 ps at `61df8d2`); the placed netlist proved equal to the RTL.
- A clean detailed route of the present RTL, with the queue macros placed by a
  pin-access rule (run r05).

Open (see `signoff/pending` and `runs/`):
- A full sign-off run on the layout of the present RTL (run r05), whose own timing
  shows hold at -15 to -17 ps at both corners.
- The regional gates' clock arrivals (40.3 ps against 20 ps); the planned trunk is
  built by `make cts CTS_TRUNK=1` but left more skew than the tool's tree.
- The crossbar input at -1.7 ps, the clock-pin and hold-buffer slew (fixed on a later
  layout that sign-off has not judged), the recorded sign-off figures.
- The reservation bound with reservation changes applied one edge late (protocol
  model), the scan flush simulation, the hand-off views, and RTL freeze.
- Dedicated bench runs for four of the protocol models' counterexamples (a core
  reset just after an acknowledge, a register-port reset shorter than the core's
  synchronizer, the reservation timeout against a slow egress, one crossbar slot per
  lane); the specification covers them by rules that the bench does not yet probe.
- The top level repeats the four port instances by hand where a generate loop would
  serve.

`didim_pbr` is one flat level, so flat timing across a hierarchy does not apply.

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
| `make equivalence` | Placed netlist against the RTL |
| `make route` | Clock tree, routing, fill and GDS into `build/final` |
| `make clock-report` | Insertion delay, skew, regional-gate arrivals and enable slack on the routed layout |
| `signoff run signoff/didim_pbr.toml` | The full sign-off (about 50 minutes) |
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
