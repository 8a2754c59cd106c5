# Didim-PBR

Didim-PBR is the port-based routing engine for one port bank of a CXL 3.x fabric
switch. It takes message headers from four port controllers, looks up each
destination in a 4,096-entry routing table, picks an egress port (directly or
through a route group by congestion or source hash), assigns an up/down virtual
channel, spends one egress credit per header in a single-cycle credit loop, and
sends up to four headers per cycle to the central crossbar. It is one flat level,
`didim_pbr`, in ASAP7 at 1.125 GHz, with 16 SRAM macros and 56,440 cells at
synthesis.

![Routed layout](doc/layout.png)

## Status

The RTL is frozen at commit `82e3866`, with a frozen outline of 217.78 x 136.08 um of core
in a die of 222.10 x 140.40 um (53.85% starting utilization, `flow/outline.mk`). An RTL change
now needs a reason from a sign-off report, a review finding or a failing test.

The design is **signed off**: `make signoff RECORD=1` on a clean checkout (run r07)
ended in SIGNOFF PASS, with every check of the sign-off command passed or not
applicable. The open items below are the project's own and stand in `signoff/pending`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four ports in different banks | 4.0 headers/cycle | 4.00 | bench `test=workload`, r07 |
| Latency, acceptance to crossbar capture | at most 12 cycles | 11 | bench `test=workload`, r07 |
| Setup, both modes, SS with 5% OCV | met | func +9.9 ps at SS, +106.7 at TT, +143.9 at FF; shift +2,529 ps | r07 |
| Hold, SS, TT and FF | met | +16.5 ps at SS, +18.2 at TT, +15.7 at FF | r07 |
| Insertion delay to every `clk_core` sink | at most 350 ps | 295.6 to 345.9 ps at SS, 162.8 to 205.9 ps at FF | r07, `make clock-report` |
| Skew within `clk_core` | at most 80 ps | 50.3 ps at SS, 43.1 ps at FF | r07, `make clock-report` |
| Arrivals at the regional gates | within 20 ps | 9.9 ps at SS, 14.7 ps at FF | r07, `make clock-report` |
| Regional-gate enable setup against own gate | met | +80.6 ps worst at SS (vc) | r07, `make clock-report` |
| Flops behind a gate whose enable can fall | at least 85% | 98.4% (10,616 of 10,792) | r07, `make gated-share` |
| SLVT share of cells | at most 32% | 0% (LVT and RVT only) | r07, `make slvt-share` |
| Static IR drop per rail | at most 3% | 1.32% | r07 |
| Starting utilization | 54% | 53.85% (final 63.8%) | r07, `make utilization` |
| Coverage of lines and branches | 90% | 99.75% and 99.38% | r07 |
| Mutants caught, overall and control | 85% and 70% | 100% and 90% | r07 |
| DRC and LVS | clean | no marker, no open or short | r07 |

Run r07 is `make signoff RECORD=1` on a clean checkout of commit `0be65b2`, whose RTL,
constraints and flow are those of the present commit. `runs/signoff.csv` holds its
recorded figures, and `runs/` holds a record of each run.

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/units.rst`), the
  floorplan and clock guides, and the design review table (`doc/design_review.rst`,
  R1 to R14 and S1 to S7).
- Protocol models of the messages and the lane pipeline (`protocol/`, `make model`).
- Full RTL (`rtl/`), frozen; the reference model (`model/`) and the self-checking
  testbench (`tb/`), twelve runs, which include the four protocol-model
  counterexamples that had no run of their own.
- Constraints for the `func` and `shift` modes (`constraints/`); synthesis,
  floorplan, power grid, scan swap and stitching, placement, clock tree with the
  regional-gate balance, global and detailed routing, the repair on the extracted
  routed layout, fill and GDS (`flow/`, `tools/`).
- Hand-off views from the routed layout: GDS, LEF abstract, Liberty at SS, TT and FF
  (one corner a session, constraints without `set_driving_cell`), netlist, SPEF and
  the SDC of each mode (`make handoff`).
- The project's own checks, each run on the routed layout and each seen to fail on
  its committed bad input: clock report, scan flush, four-state reset check of the
  RTL and of the routed netlist, utilization, SLVT share, gated share and the
  floorplan check.

Open (see `signoff/pending` and `runs/`):
- The design applies reservation changes one edge after the credit check, so a
  waiting lane can lose 2 credits to one other lane and 5 to two (protocol model),
  against 1 and 2 with changes applied at the check. The specification states this
  bound; four lanes were not run to the end.
- An egress counter whose credits return 300 to 400 cycles apart gives every credit
  to one of two competing lanes, because the 256-cycle reservation timeout ends each
  hand-over. With crossbar slots granted in a quarter of cycles, a lane carrying two
  classes lost 3 to 4 credits in a row. The interface page states the conditions
  under which the reservations bound a lane's losses (credits back within 200
  cycles, a used slot back within one cycle); beyond them the design has no remedy.
- `scan_en` reaches its pins through 3,064 buffers in 17 levels, because the flow's
  constraints time it at the functional period (area, not timing; run r07).
- The top level repeats the four port instances by hand where a generate loop would
  serve.

`didim_pbr` is one flat level, so flat timing across a hierarchy does not apply.

## Using the repository

You need the installed tools listed in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7
kit, Verilator, Yosys, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: sign-off's function checks (lock, design, bench, coverage, mutants), the four-state reset check, the layout to GDS, the floorplan check, equivalence, early sign-off, the layout checks with their failing cases, the hand-off views, and sign-off's slack, electrical and clocks checks (about 35 minutes) |
| `make signoff` | Every result from a clean checkout: the layout to GDS, the hand-off views, every own check and the full sign-off (about 45 minutes); `RECORD=1` records the figures |
| `make function` | The bench through the sign-off command |
| `make model` | Protocol models (outside CI) |
| `make place` | Synthesis, floorplan and global placement |
| `make route` | Clock tree, routing, repair on the extracted layout, fill and GDS into `build/final` |
| `make handoff` | Hand-off views into `build/handoff` |
| `make views` | Routed timing of each mode at SS and FF, one corner a session |
| `make clock-report` | Insertion delay, skew, regional-gate arrivals and enable slack on the routed layout |
| `make scan-flush` | Shift through every scan chain of the routed netlist |
| `make xcheck`, `make xcheck-netlist` | Four-state reset check of the RTL and of the routed netlist |
| `make utilization`, `make slvt-share`, `make gated-share` | Utilization, SLVT share and gated share |
| `make check-floorplan` | Placed design against the floorplan and scan targets |
| `make equivalence` | Placed netlist against the RTL |
| `make early` | Early sign-off on the placed DEF |
| `signoff run signoff/didim_pbr.toml` | The full sign-off alone (about 30 minutes) |

Each own check has a `-fault` target that must fail on its committed bad input.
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
| `flow/` | Floorplan, pins, macros, power grid, scan, placement, clock tree, routing, repair and hand-off scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Inputs of the project's own checks, and their failing cases |
