# Didim-PBR

Didim-PBR is the port-based routing engine for one port bank of a CXL 3.x fabric
switch. It takes message headers from four port controllers, looks up each
destination in a 4,096-entry routing table, picks an egress port (directly or
through a route group by congestion or source hash), assigns an up/down virtual
channel, spends one egress credit per header in a single-cycle credit loop, and
sends up to four headers per cycle to the central crossbar. It is one flat level,
`didim_pbr`, in ASAP7 at 1.125 GHz, with 16 SRAM macros and 56,440 cells at
synthesis.

This is **release 1.0**: commit `abba638`, tagged `v1.0`. The floorplan picture shows
the final layout: the macros, the six clock regions in their own colours and the clock
trunk in yellow (`make floorplan-picture`, `doc/floorplan.rst`).

![Floorplan of the final layout](doc/floorplan.png)

The routed layout with its wires is in [doc/layout.png](doc/layout.png).

## Status

The RTL is frozen at commit `82e3866`, with a frozen outline of 217.78 x 136.08 um of core
in a die of 222.10 x 140.40 um (53.85% starting utilization, `flow/outline.mk`). An RTL change
now needs a reason from a sign-off report, a review finding or a failing test.

The design is **signed off**: `make signoff RECORD=1` on a clean checkout of commit
`2be5cd7` (run r09) ended in SIGNOFF PASS, with every check of the sign-off command
passed or not applicable and every own check and failing case passed. Every figure
below comes from run r09 unless its row names run r10. Run r10 repeated `make signoff`
on a clean checkout of release 1.0 (`abba638`, whose RTL, constraints and flow are
those of `2be5cd7`, with a testbench phase added since) and got the same layout and
figures, with the control mutants at 95%, and then `signoff run --release`, which
passed with nothing open.
Later commits change only documents and run records. The open items below are the
project's own and stand in `signoff/pending`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four ports in different banks | 4.0 headers/cycle | 4.00 | bench `test=workload`, r09 |
| Latency, acceptance to crossbar capture | at most 12 cycles | 11 | bench `test=workload`, r09 |
| Setup, both modes, with 5% OCV | met | func +11.8 ps at SS, +121.2 at TT, +165.7 at FF; shift +2,604 ps at SS | r09 |
| Hold, SS, TT and FF | met | func +27.7 ps at SS, +13.1 at TT, +7.5 at FF; shift +12.0 ps at FF | r09 |
| Insertion delay to every `clk_core` sink | at most 350 ps | 294.9 to 336.4 ps at SS, 166.0 to 195.4 ps at FF | r09, `make clock-report` |
| Skew within `clk_core` | at most 80 ps | 41.5 ps at SS, 29.4 ps at FF | r09, `make clock-report` |
| Arrivals at the regional gates | within 20 ps | 3.4 ps at SS, 3.2 ps at FF | r09, `make clock-report` |
| Regional-gate enable setup against own gate | met | +109.6 ps worst at SS (vc) | r09, `make clock-report` |
| Flops behind a gate whose enable can fall | at least 85% | 98.4% (10,628 of 10,804) | r09, `make gated-share` |
| SLVT share of cells | at most 32% | 0% (LVT and RVT only) | r09, `make slvt-share` |
| Static IR drop per rail | at most 3% | 1.31% | r09 |
| Starting utilization | 54% | 53.85% (final 61.6%) | r09, `make utilization` |
| Die area (frozen outline) | at most 31,200 um2 | 31,183.1 um2 | r09 |
| Coverage of lines and branches | 90% | 99.75% and 99.38% | r09 |
| Mutants caught, overall and control | 85% and 70% | 100% and 95% | r10 (90% control in r09) |
| DRC and LVS | clean | no marker, no open or short | r09 |

The workload power at TT is 76.2 mW, 61.1 mW of it in the SRAM macros (an estimate,
since the SRAM views are typical only). `runs/signoff.csv` holds the recorded figures
of run r09, and `runs/` holds a record of each run.

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/units.rst`), the
  floorplan, clock and integration guides (`doc/floorplan.rst`, `doc/clocking.rst`,
  `doc/integration.rst`), and the design review table (`doc/design_review.rst`, R1 to
  R14 and S1 to S7).
- Protocol models of the messages and the lane pipeline (`protocol/`, `make model`).
- Full RTL (`rtl/`), frozen; the reference model (`model/`) and the self-checking
  testbench (`tb/`), twelve runs, which include the four protocol-model
  counterexamples that had no run of their own.
- Constraints for the `func` and `shift` modes, and the flow's own, which times
  `scan_en` as a shift-mode input (`constraints/`).
- Synthesis, floorplan, power grid, scan swap and stitching, spare cells, placement,
  the trees below the clock gates with the planned trunk above them, global and
  detailed routing, the repair on the extracted routed layout, fill and GDS
  (`flow/`, `tools/`). Run r08 records the trunk, the `scan_en` tree (3,064 buffers
  down to 610) and where the routed cells come from (hold cells 13,216 down to 8,278).
- Hand-off views from the routed layout: GDS, LEF abstract, Liberty at SS, TT and FF
  (one corner a session, constraints without `set_driving_cell`), netlist, SPEF, the
  SDC of each mode and the clock latency table (`make handoff`), with a comparison of
  the abstract against the layout and of each model against flat timing, port by
  port (run r09).
- The project's own checks, each run on the routed layout and each seen to fail on
  its committed bad input: clock report, scan flush, four-state reset check of the
  RTL and of the routed netlist, utilization, SLVT share, gated share, cell
  breakdown, the hand-off comparison and the floorplan check.

Open (see `signoff/pending` and `runs/`), known limits of release 1.0:
- The design applies reservation changes one edge after the credit check, so a
  waiting lane can lose 2 credits to one other lane and 5 to two (protocol model),
  against 1 and 2 with changes applied at the check. The specification states this
  bound; four lanes were not run to the end.
- The reservations bound a waiting lane's losses only while a spent egress credit
  returns within 200 cycles and a used crossbar slot comes back within one cycle, as
  the interface page states. With credits returning 300 to 400 cycles apart, one of
  two competing lanes takes every credit (bench `shared_counter` with
  `+gap_min=300 +gap_max=400`), and with slots granted in a quarter of cycles a lane
  carrying two classes lost 3 to 4 credits in a row (`+grant_percent=25`). Both
  variants still end in BENCH FAIL; beyond those conditions the design has no remedy.

Weaknesses seen:
- Hold at FF is +7.5 ps, down from +15.7 ps in run r07, because hold is now repaired
  to 5 ps before routing rather than 20 ps (run r08).
- The own timing reads setup at SS a few picoseconds below the sign-off (+4.1 against
  +11.8 ps in run r09).
- Setup repair adds 3,864 cells, most of them in the credit counters and the
  route-group masks. They were not traced further than their units.
- One mutant of the control draw survives (`rtl/pbr_ingress.v:101`, the S1 registers
  loading when nothing was accepted). They are read only with `s1_valid`, so no port
  shows it (`tb/README.rst`, section Limits of the checks).
- The register port's handshake needs `clk_core` at least as fast as `clk_mgmt`. With
  `clk_core` at 5 ns against 4 ns, back-to-back accesses stall (bench `mgmt_reset` with
  `+slow_core_ns=5` ends in BENCH FAIL). The specified clocks are 1.125 GHz and 250 MHz;
  the interface page states the condition.
- Timed with ideal input edges, as in the hand-off models' sessions, the register-port
  inputs `mgmt_addr[8]` and `mgmt_wdata[4]` read -0.7 and -0.1 ps of hold at FF. With
  the `BUFx4_ASAP7_75t_R` drivers of the specification's constraints they meet it. A
  sharper driver at the top must be timed against the models' hold constraints
  (`doc/integration.rst`, section Timing).

`didim_pbr` is one flat level, so flat timing across a hierarchy does not apply.

## Using the repository

You need the installed tools listed in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7
kit, Verilator, Yosys, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: sign-off's function checks (lock, design, bench, coverage, mutants), the four-state reset check, synthesis through placement, the floorplan check, equivalence of the placed netlist and the early sign-off (440 s for `.ci/run` on a clean clone of `v1.0` with an empty `HOME`, run r10) |
| `make signoff` | Every result from a clean checkout: the layout to GDS, the hand-off views, every own check with its failing case and the full sign-off (about 40 minutes); `RECORD=1` records the figures |
| `make function` | The bench through the sign-off command |
| `make model` | Protocol models (outside CI) |
| `make place` | Synthesis, floorplan and global placement |
| `make route` | Clock tree, routing, repair on the extracted layout, fill and GDS into `build/final` |
| `make handoff` | Hand-off views into `build/handoff` |
| `make views` | Routed timing of each mode at SS and FF, one corner a session |
| `make clock-report` | Insertion delay, skew, regional-gate arrivals and enable slack, and the port registers against the mean arrival, on the routed layout |
| `make scan-flush` | Shift through every scan chain of the routed netlist |
| `make xcheck`, `make xcheck-netlist` | Four-state reset check of the RTL and of the routed netlist |
| `make utilization`, `make slvt-share`, `make gated-share` | Utilization, SLVT share and gated share |
| `make cell-breakdown` | Routed cells by class against the synthesized netlist |
| `make picture`, `make floorplan-picture` | The routed layout, and the floorplan with the clock regions and the trunk |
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
| `doc/` | Specification, interface, units, floorplan, clock tree, integration, design review |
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
