# Didim-PBR

Didim-PBR is the port-based routing engine for one port bank of a CXL 3.x fabric
switch. It takes message headers from four port controllers, looks up each
destination in a 4,096-entry routing table, picks an egress port (directly or
through a route group by congestion or source hash), assigns an up/down virtual
channel, spends one egress credit per header in a single-cycle credit loop, and
sends up to four headers per cycle to the central crossbar. It is one flat level,
`didim_pbr`, in ASAP7 at 1.125 GHz, with 16 SRAM macros and 56,881 cells at
synthesis.

This is **release 1.2**: commit `4629f49`, tagged `v1.2`. It is a new layout of release 1.1's RTL
with the same function, outline, pins, macros, clock regions and trunk, and with far
fewer hold and setup-repair cells: 2,917 hold cells against release 1.1's 8,278,
9,504.8 um2 of cells without taps against 10,206.3, and 70.23 mW of workload power at TT
against 71.38. The floorplan picture shows the layout: the macros, the six clock
regions in their own colours and the clock trunk in yellow (`make floorplan-picture`,
`doc/floorplan.rst`).

![Floorplan of the final layout](doc/floorplan.png)

The routed layout with its wires is in [doc/layout.png](doc/layout.png) (`make picture`).

## Earlier releases

| Release | Commit | What it is | How to rebuild it |
|---|---|---|---|
| 1.0 | `abba638` (`v1.0`) | The first signed-off layout | `git checkout abba638 && make signoff` |
| 1.1 | `f24e103` (`v1.1`) | Release 1.0 with ECO 1 on its routed layout: the register port at any clock ratio | `git checkout f24e103 && make signoff` (builds release 1.0, then the ECO) |
| 1.2 | `4629f49` | A new layout of release 1.1's RTL with the hold and repair cells recovered | `make signoff` on this line |

Each release builds from its own commit in an empty `build/`. The tags exist where
the repository takes tags; the commits are named in any case.

## What changed since release 1.1

- The RTL, testbench and reference model are release 1.1's: ECO 1's patches are folded
  into `rtl/`, `tb/` and `model/`, which equal the locked testbench files. No RTL
  changed, so no register was copied and the bench runs the same twelve runs.
- The causes of release 1.1's hold and setup-repair cells were measured first (run
  r12, `runs/r12-causes.rst`, `make hold-causes`, `make power-by-class`). Most hold
  cells came from the hold repair itself, which by default also keeps slack in hand at
  endpoints that meet its margin. The flow's hold repair now pads only the endpoints
  under the margin (`tools/hold_repair.tcl`).
- SRAM clock pins run 39 ps at SS ahead of the registers on their nearest leaf, except
  the upper queues' read clocks, which the credit loop's read address needs on time
  (`doc/clocking.rst`, section SRAM clocks).
- After the clock tree, only scan hops whose capture clock arrives more than 24 ps
  after the launch at FF are reordered, within a 15 um hop (section Scan hops).
- Hold repair may use the delay cells, and after the tree it takes only the endpoints
  that miss by more than 20 ps, since placement wires read hold short.
- A recovery stage follows the repair on the routed layout (`make recover`): power
  recovery above a floor of own setup slack, hold recovery that removes a hold cell
  only where FF hold in both modes keeps the 5 ps margin, a 10 ps guard band and 1 ps,
  delay cells in place of chains of hold cells, and the routed hold repair to the
  margin and a 5 ps band (section Power and hold recovery; review rows F1 to F5 in
  `doc/design_review.rst`).
- The sign-off configuration has goals on cell area, workload power, setup at SS and
  hold at FF in both modes, and the cell breakdown fails over 4,000 hold cells.
- `eco/` now serves the next ECO on release 1.2's routed database by name
  (`ECO_NAME`, `eco/<name>/`), and the hand-off comes from `build/final`.

## Status

Release 1.2 is **signed off**: `make signoff RECORD=1` on a clean checkout of commit
`4629f49` (run r14, 44 minutes) built the layout, passed every own check and
failing case, and ended in SIGNOFF PASS (28 passed, `goals` among them). `signoff run signoff/didim_pbr.toml --release` then passed with nothing open (29 passed, the record check on all 20 items, 1,811 s). Every figure below comes from run
r14 unless it names another run. Later commits change only documents and run records.
The open items below are the project's own and stand in `signoff/pending`.

| Target (specification) | Limit | Release 1.2 (run r14) | Release 1.1 (run r11) |
|---|---|---|---|
| Throughput, four ports in different banks | 4.0 headers/cycle | 4.00 | 4.00 |
| Latency, acceptance to crossbar capture | at most 12 cycles | 11 | 11 |
| Setup, both modes, with 5% OCV | met | func +25.1 ps at SS, +122.1 at TT, +167.0 at FF; shift +2,593.6 ps at SS | func +11.6 / +121.2 / +165.7; shift +2,603.6 |
| Hold, SS, TT and FF | met | func +23.7 ps at SS, +16.6 at TT, +6.5 at FF; shift +6.5 ps at FF | func +25.4 / +13.3 / +7.2; shift +7.2 |
| Insertion delay to every `clk_core` sink | at most 350 ps | 278.3 to 320.4 ps at SS, 157.6 to 187.8 ps at FF | 294.9 to 336.4 at SS, 165.9 to 195.4 at FF |
| Skew within `clk_core` | at most 80 ps | 42.1 ps at SS, 30.2 ps at FF | 41.6 and 29.4 ps |
| Arrivals at the regional gates | within 20 ps | 7.4 ps at SS, 7.4 ps at FF | 3.4 and 3.2 ps |
| Regional-gate enable setup against own gate | met | +80.3 ps worst at SS (vc) | +109.8 ps |
| Flops behind a gate whose enable can fall | at least 85% | 98.4% (10,628 of 10,806) | 98.4% (10,628 of 10,806) |
| SLVT share of cells | at most 32% | 0% (LVT and RVT only) | 0% |
| Static IR drop per rail | at most 3% | 1.21% | 1.23% |
| Die area (frozen outline) | at most 31,200 um2 | 31,183.1 um2 | 31,183.1 um2 |
| Coverage of lines and branches | 90% | 99.75% and 99.37% | 99.75% and 99.37% |
| Mutants caught, overall and control | 85% and 70% | 100% and 95% | 100% and 95% |
| DRC and LVS | clean | no marker, no open or short | no marker, no open or short |

| Target of release 1.2 | Limit | Release 1.2 (run r14) | Release 1.1 (run r11) |
|---|---|---|---|
| Hold cells | at most 4,000 | 2,917 (195.1 um2) | 8,278 (686.4 um2) |
| Cell area without taps | at most 9,800 um2 | 9,504.8 um2 | 10,206.3 um2 |
| Workload power at TT, same bench run | at most 70.68 mW | 70.23 mW | 71.38 mW |
| Setup at SS, both modes | at least +10 ps | func +25.1 ps, shift +2,593.6 ps | +11.6 and +2,603.6 ps |
| Hold at FF, both modes | at least +5 ps | func +6.5 ps, shift +6.5 ps | +7.2 and +7.2 ps |

The workload power at TT is 70.23 mW, 57.66 mW of it in the SRAM macros (an estimate, since the SRAM views are typical only). The standard cells draw 12.57 mW against 13.75 mW in release 1.1, 1.08 mW of it less in the hold cells, and the workload run takes 496.7 nJ against 504.8 nJ. `runs/signoff.csv` holds the recorded figures of run r14, and
`runs/r14-release.rst` the before-and-after table by cell class with power by class.

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/units.rst`), the
  floorplan, clock and integration guides (`doc/floorplan.rst`, `doc/clocking.rst`,
  `doc/integration.rst`), and the design review table (`doc/design_review.rst`, R1 to
  R14, S1 to S7, E1 to E5 and F1 to F5).
- Protocol models of the messages, with the register port sampled as a level, and of
  the lane pipeline (`protocol/`, `make model`).
- Release 1.1's RTL (`rtl/`), the reference model (`model/`) and the self-checking
  testbench (`tb/`), twelve runs, equal to the locked files.
- Constraints for the `func` and `shift` modes, and the flow's own, which times
  `scan_en` as a shift-mode input (`constraints/`).
- Synthesis, floorplan, power grid, scan swap and stitching, spare cells, placement,
  the trees below the clock gates with the planned trunk above them, the SRAM clock
  offset and the scan hop reorder, global and detailed routing, the repair on the
  extracted routed layout, power and hold recovery, fill and GDS (`flow/`, `tools/`).
- Hand-off views of the routed layout: GDS, LEF abstract, Liberty at SS, TT and FF and
  in shift mode at SS and FF (one corner a session, constraints without
  `set_driving_cell`), netlist, SPEF, the SDC of each mode and the clock latency table
  (`make handoff`), with a comparison of the abstract against the layout and of each
  model against flat timing, port by port.
- The project's own checks, each run on the routed layout and each seen to fail on
  its committed bad input: clock report, scan flush, four-state reset check of the
  RTL and of the routed netlist, utilization, SLVT share, gated share, cell breakdown
  with the hold cell limit, the hand-off comparison, the floorplan check and the
  cause analysis.
- The functional ECO scripts for the next change on release 1.2's routed database
  (`eco/`, `make eco-layout`).

Open (see `signoff/pending` and `runs/`), known limits of release 1.2:
- A request abandoned by `rst_mgmt_n` can still start an access in a slow core after
  the reset, while the address, direction and data registers load the next request's
  pins, so the core could capture a mix of both. The message model finds it under
  both release rules (run `messages_address`, which fails and stays in as a listed
  miss, so `make model` ends with one failure). The interface page asks the host to
  hold the abandoned access's pins for three `clk_core` cycles after the reset, which
  the two-cycle reset covers at the specified clocks. The design has no remedy.
- The design applies reservation changes one edge after the credit check, so a
  waiting lane can lose 2 credits to one other lane and 5 to two (protocol model),
  against 1 and 2 with changes applied at the check. The specification states this
  bound; four lanes were not run to the end.
- The reservations bound a waiting lane's losses only while a spent egress credit
  returns within 200 cycles and a used crossbar slot comes back within one cycle, as
  the interface page states. With credits returning 300 to 400 cycles apart, one of
  two competing lanes takes every credit (bench `shared_counter` with
  `+gap_min=300 +gap_max=400`), and with slots granted in a quarter of cycles a lane
  carrying two classes lost up to 5 credits in a row (`+grant_percent=25`). Both
  variants still end in BENCH FAIL; beyond those conditions the design has no remedy.

Weaknesses seen:
- The locked testbench's register-port reset monitor keeps a two-edge history of
  `rst_mgmt_n` that starts without a value. Under the sign-off's gate-level runs with
  random initial state it can start at 0 and check the port at the second `clk_mgmt`
  edge, one edge before the specified clear, so whether a seed fails depends on how the
  netlist orders the random draws. The first release candidate (`5c20da2`) failed seed 2
  of all twelve runs that way (`runs/r14-release.rst`).
- Hold at FF is +6.5 ps against the 5 ps target. On this layout the own timing read up
  to 9.5 ps more hold slack than sign-off at one register endpoint, 0.9 ps beyond the
  release 1.1 figure on which the 10 ps guard band was set (`runs/r14-release.rst`).
- Power recovery works only while the own worst setup slack at SS lies above its
  floor: below it, the router's recovery repairs setup toward the floor and takes every
  change back. On the release layout it sized 11,224 cells and took 186 um2 off the
  logic; on the layouts of run r13, with the worst slack at the floor, it changed no
  cell. Threshold swaps by slack were tried and dropped (run r13).
- The setup-repair cells (3,767, 305.7 um2) are traced to their drivers
  (run r12) and only thinned by power recovery: without the repair at placement the
  later repairs added more.
- The scan hop reorder found 2 hops over 24 ps at FF and swapped 1; the other had no
  neighbour within the bound and the 15 um cap. The sign-off's timing has no hop over
  the bound.
- The own timing reads setup at SS several picoseconds below the sign-off (+13.0 ps
  against +25.1 ps on this layout).
- One mutant of the control draw survives (`rtl/pbr_ingress.v:101`, the S1 registers
  loading when nothing was accepted). They are read only with `s1_valid`, so no port
  shows it (`tb/README.rst`, section Limits of the checks).
- The equivalence checker is run on the placed netlist only: on a routed netlist it
  found no partner for 5,288 registers (run r11). The sign-off's `equiv` and `rtl`
  checks prove the routed netlist equal to the synthesized netlist and to the RTL.
- Timed with ideal input edges, as in the hand-off models' sessions, the register-port
  inputs `mgmt_addr[8]` and `mgmt_wdata[4]` read -0.7 and -0.1 ps of hold at FF in
  release 1.0. With the `BUFx4_ASAP7_75t_R` drivers of the specification's
  constraints they meet it. A sharper driver at the top must be timed against the
  models' hold constraints (`doc/integration.rst`, section Timing). Release 1.2's
  models were not timed that way.

`didim_pbr` is one flat level, so flat timing across a hierarchy does not apply.

## Using the repository

You need the installed tools listed in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7
kit, Verilator, Yosys, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: sign-off's function checks (lock, design, bench, coverage, mutants), the four-state reset check, synthesis through placement, the floorplan check, equivalence of the placed netlist and the early sign-off (576 s for `.ci/run` on a clean clone of `4629f49` with an empty `HOME`, beside the release check of run r14) |
| `make signoff` | Every result from a clean checkout: the layout to GDS, every own check with its failing case, the hand-off views, the full sign-off and the cause and power analyses of its figures (44 minutes in run r14); `RECORD=1` records the figures |
| `make function` | The bench through the sign-off command |
| `make model` | Protocol models (outside CI) |
| `make place` | Synthesis, floorplan and global placement |
| `make cts`, `grt`, `droute`, `eco`, `recover` | The layout's stages after placement, each saved in its own folder of `build/` |
| `make route` | All layout stages, fill and GDS into `build/final` |
| `make handoff` | Hand-off views of the routed layout into `build/handoff` |
| `make views` | Routed timing of each mode at SS and FF, one corner a session |
| `make clock-report` | Insertion delay, skew, regional-gate arrivals and enable slack, and the port registers against the mean arrival, on the routed layout |
| `make scan-flush` | Shift through every scan chain of the routed netlist |
| `make xcheck`, `make xcheck-netlist` | Four-state reset check of the RTL and of the routed netlist |
| `make utilization`, `make slvt-share`, `make gated-share` | Utilization, SLVT share and gated share |
| `make cell-breakdown` | Routed cells by class against the synthesized netlist, with the hold cell limit |
| `make hold-causes`, `make power-by-class` | Hold cells, SRAM clocks, scan hops and own against sign-off hold; area and power by cell class and the setup-repair cells' causes, from a sign-off run's figures |
| `make picture`, `make floorplan-picture` | The routed layout, and the floorplan with the clock regions and the trunk |
| `make check-floorplan` | Placed design against the floorplan and scan targets |
| `make equivalence` | Placed netlist against the RTL |
| `make early` | Early sign-off on the placed DEF |
| `make eco-layout ECO_NAME=<name>` | A functional ECO on the recovered route, from `eco/<name>/` (`eco-src`, `eco-synth`, `eco-patch`, `eco-checks`, `eco-except` run its steps) |
| `signoff run signoff/didim_pbr.toml` | The full sign-off alone (about 35 minutes) |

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
| `eco/` | The functional ECO flow: the patch finder and the layout script |
| `protocol/` | Murphi models of the messages and the lane pipeline |
| `constraints/` | SDC for each mode and for the flow |
| `flow/` | Floorplan, pins, macros, power grid, scan, placement, clock tree, routing, repair, recovery and hand-off scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks and analyses |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Inputs of the project's own checks, and their failing cases |
