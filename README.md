# Didim-PBR

Didim-PBR is the port-based routing engine for one port bank of a CXL 3.x fabric
switch. It takes message headers from four port controllers, looks up each
destination in a 4,096-entry routing table, picks an egress port (directly or
through a route group by congestion or source hash), assigns an up/down virtual
channel, spends one egress credit per header in a single-cycle credit loop, and
sends up to four headers per cycle to the central crossbar. It is one flat level,
`didim_pbr`, in ASAP7 at 1.125 GHz, with 16 SRAM macros and 56,881 cells at
synthesis.

This is **release 1.3**: commit `3cf6900`, tagged `v1.3`. It is release 1.2's routed
layout with one functional change, ECO 2, made in metal only: the register port now
completes a registered request's handshake with the core through its own reset
`rst_mgmt_n`, so an abandoned access is performed once with its own address,
direction and data or not at all, and the host no longer holds its pins after the
reset. Twenty spare cells and two gates that the change left dead carry the new
logic, no cell was added, removed, moved or resized, and 49 nets were rerouted. The
floorplan picture shows the layout: the macros, the six clock regions in their own
colours and the clock trunk in yellow (`make floorplan-picture`, `doc/floorplan.rst`).

![Floorplan of the final layout](doc/floorplan.png)

The routed layout with its wires is in [doc/layout.png](doc/layout.png) (`make picture`),
and ECO 2's spares, rewired dead gates and rerouted nets in
[doc/eco2.png](doc/eco2.png) (`make eco-picture`).

## Earlier releases

| Release | Commit | What it is | How to rebuild it |
|---|---|---|---|
| 1.0 | `abba638` (`v1.0`) | The first signed-off layout | `git checkout abba638 && make signoff` |
| 1.1 | `f24e103` (`v1.1`) | Release 1.0 with ECO 1 on its routed layout: the register port at any clock ratio | `git checkout f24e103 && make signoff` (builds release 1.0, then the ECO) |
| 1.2 | `4629f49` (`v1.2`) | A new layout of release 1.1's RTL with the hold and repair cells recovered | `git checkout 4629f49 && make signoff` |
| 1.3 | `3cf6900` (`v1.3`) | Release 1.2's layout with ECO 2 in metal: the register port after its own reset | `make signoff` on this line (builds release 1.2, then the ECO) |

Each release builds from its own commit in an empty `build/`. The tags exist where
the repository takes tags; the commits are named in any case.

## What changed since release 1.2

- `rtl/`, `tb/` and `model/` stay release 1.2's, equal to the locked files, so that
  `make route` rebuilds release 1.2's routed database. ECO 2's RTL and bench changes
  are patches in `eco/eco2/` that make applies to a copy in `build/eco2/src`.
- The RTL patch holds a registered request through `rst_mgmt_n`, or when the host
  lowers `mgmt_req` before the core has seen it, until the echo shows that the core has
  seen it. A reset that finds the port busy marks the access abandoned; the address,
  direction and data registers load only while the request, the echo and the done
  are low; the done is disarmed meanwhile; and the abandoned mark clears only at an
  edge that sees all three low (review row G1). A `clk_mgmt` synchronizer of the
  core's reset lets the reset drop a held request while the core is in reset, so that
  four-state simulation resolves it at power-up.
- The bench patch gives the register-port reset monitor its start value and adds the
  abandoned-access cases to every ratio period of `mgmt_reset` (0.888, 5 and 40 ns),
  and a power-up read with both resets. It fails on release 1.2's RTL and passes on the
  patched RTL and the ECO netlist (run r16).
- The message model selects the reset rule; release 1.2's rule fails with the mixed
  capture, the first draft with G1's older result, and the shipped rule's power-up
  drop fails too (open, below; `protocol/README.rst`).
- Feasibility came first (run r15): the cones, each net's length and transition at SS,
  and the buffers in reach were counted on release 1.2's layout before any wire
  changed. The layout step (`eco/metal_eco.tcl`, `eco/eco2/edits.tcl`) rewires spares
  and dead gates on the filled layout and routes only the touched nets. Three spare
  flops moved by metal to the `clk_mgmt` root net and to chain 8; the specification
  states the synchronizer's stages on chain 8 as an exception with its reason.
- ECO 2 has its own sign-off configuration (`signoff/didim_pbr_eco2.toml`): the same
  locked limits, a `[frozen]` table against release 1.2's routed DEF with the three
  reclocked flops under `except`, the new crossing, goals of no cell added, removed,
  moved or resized and at most 55 nets rerouted, and every goal of release 1.2.
- `make signoff` builds release 1.2, then ECO 2, runs the own checks, the hand-off and
  the ideal-edge port timing on both, and signs off both configurations. The ECO
  makefile's variables are named for any ECO (`ECO_NAME`).

## Status

Release 1.3 is **signed off**: `make signoff RECORD=1` on a clean checkout of commit
`3cf6900` (run r17, 56 minutes) built release 1.2's layout and ECO 2's, passed
every own check and failing case on both, and ended in SIGNOFF PASS for `didim_pbr`
(28 passed) and for `didim_pbr_eco2` (29 passed, `goals` among them).
`signoff run signoff/didim_pbr_eco2.toml --release` then passed with nothing open
(30 passed, the record check on all 20 items, 1,713 s). Every figure below comes from run r17's ECO 2 sign-off
unless it names another run. Later commits change only documents, run records and
`runs/signoff.csv`. The open items below are the project's own and stand in
`signoff/pending`.

| Target (specification) | Limit | Release 1.3 (run r17) | Release 1.2 (run r14) |
|---|---|---|---|
| Throughput, four ports in different banks | 4.0 headers/cycle | 4.00 | 4.00 |
| Latency, acceptance to crossbar capture | at most 12 cycles | 11 | 11 |
| Setup, both modes, with 5% OCV | met | func +25.1 ps at SS, +122.1 at TT, +167.0 at FF; shift +2,471.3 ps at SS | func +25.1 ps at SS, +122.1 at TT, +167.0 at FF; shift +2,593.6 ps at SS |
| Hold, SS, TT and FF | met | func +23.7 ps at SS, +16.6 at TT, +6.5 at FF; shift +6.5 ps at FF, +10.2 at SS | func +23.7 ps at SS, +16.6 at TT, +6.5 at FF; shift +6.5 ps at FF |
| Insertion delay to every `clk_core` sink | at most 350 ps | 278.3 to 320.4 ps at SS, 157.6 to 187.8 ps at FF | 278.3 to 320.4 ps at SS, 157.6 to 187.8 ps at FF |
| Skew within `clk_core` | at most 80 ps | 42.1 ps at SS, 30.2 ps at FF | 42.1 ps at SS, 30.2 ps at FF |
| Arrivals at the regional gates | within 20 ps | 7.4 ps at SS, 7.4 ps at FF | 7.4 ps at SS, 7.4 ps at FF |
| Regional-gate enable setup against own gate | met | +80.3 ps worst at SS (vc) | +80.3 ps worst at SS (vc) |
| Flops behind a gate whose enable can fall | at least 85% | 98.3% (10,625 of 10,806): the three reclocked spare flops left their gated regions | 98.4% (10,628 of 10,806) |
| SLVT share of cells | at most 32% | 0% (LVT and RVT only) | 0% |
| Static IR drop per rail | at most 3% | 1.21% | 1.21% |
| Die area (frozen outline) | at most 31,200 um2 | 31,183.1 um2 | 31,183.1 um2 |
| Coverage of lines and branches | 90% | 99.75% and 99.37%, patched RTL | 99.75% and 99.37% |
| Mutants caught, overall and control | 85% and 70% | 100% and 95%, patched RTL | 100% and 95% |
| DRC and LVS | clean | no marker, no open or short | no marker, no open or short |

| Target of release 1.3 | Limit | Release 1.3 (run r17) | Release 1.2 (run r14) |
|---|---|---|---|
| Cells added, removed, moved or resized | none | none | not applicable |
| Nets rerouted | at most 55 | 49 (38 touched by the edits, 11 neighbours) | not applicable |
| Cell area without taps | at most 9,800 um2 | 9,504.8 um2 | 9,504.8 um2 |
| Workload power at TT, same bench run | at most 70.68 mW | 70.23 mW | 70.23 mW |
| Setup at SS, both modes | at least +10 ps | func +25.1 ps, shift +2,471.3 ps | +25.1 and +2,593.6 ps |
| Hold at FF, both modes | at least +5 ps | func +6.5 ps, shift +6.5 ps | +6.5 and +6.5 ps |
| Register-port inputs with ideal edges, hold at FF | met | +2.1 ps (`mgmt_wdata[8]`) | +4.1 ps (`mgmt_wdata[8]`, build of 2fd3204) |

`runs/signoff.csv` holds the recorded figures of run r17 for both configurations,
and `runs/r17-release.rst` the release run with its excerpts.

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/units.rst`), the
  floorplan, clock and integration guides (`doc/floorplan.rst`, `doc/clocking.rst`,
  `doc/integration.rst`), and the design review table (`doc/design_review.rst`, R1 to
  R14, S1 to S7, E1 to E5, F1 to F5 and G1 to G4).
- Protocol models of the messages, with the register port sampled as a level, and of
  the lane pipeline (`protocol/`, `make model`).
- Release 1.2's RTL (`rtl/`), the reference model (`model/`) and the self-checking
  testbench (`tb/`), twelve runs, equal to the locked files; ECO 2's patches to them
  (`eco/eco2/`).
- Constraints for the `func` and `shift` modes, and the flow's own, which times
  `scan_en` as a shift-mode input (`constraints/`).
- Synthesis, floorplan, power grid, scan swap and stitching, spare cells, placement,
  the trees below the clock gates with the planned trunk above them, the SRAM clock
  offset and the scan hop reorder, global and detailed routing, the repair on the
  extracted routed layout, power and hold recovery, fill and GDS (`flow/`, `tools/`).
- The metal-only ECO: feasibility on placement estimates, the edits on the filled
  layout with every cell kept, the touched nets routed again, and its picture
  (`eco/`, `make eco-feasibility`, `make eco-layout`, `make eco-picture`).
- Hand-off views of both routed layouts: GDS, LEF abstract, Liberty at SS, TT and FF
  and in shift mode at SS and FF (one corner a session, constraints without
  `set_driving_cell`), netlist, SPEF, the SDC of each mode and the clock latency table
  (`make handoff`, `make eco-handoff`), with a comparison of the abstract against the
  layout and of each model against flat timing, port by port.
- The project's own checks, each run on both routed layouts and each seen to fail on
  its committed bad input: clock report, scan flush, four-state reset check of the
  RTL (and the patched RTL) and of the routed netlist, utilization, SLVT share, gated
  share, cell breakdown with the hold cell limit, the hand-off comparison, the
  floorplan check, the ideal-edge timing of the register-port inputs and the cause
  analysis.

Open (see `signoff/pending` and `runs/`):
- The register port's power-up drop fails in the message model: the port's view of
  the core reset lags the core, so it can drop a held request that the core's
  synchronizer has already taken, and the stale echo then lets a later request be
  answered with an earlier result or captured with changed pins (runs
  `messages_register` and `messages_address`, which stay in as listed misses, so
  `make model` ends with 15 passed and 2 failed). The same rule without the drop
  passes the model, but a waiting request never resolves in four-state simulation,
  which the reset check needs. No bound on the core reset's length removed the failure
  in the model. The failing case needs a `rst_mgmt_n` or a lowered request while the
  core is in reset, with a request that the core had already sampled.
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
- The simulation resolves the done and echo synchronizers at the same edge, so the
  bench's one-edge resets next to an acknowledge do not show G1's late done; the model
  does.
- The three reclocked flops are clocked 56 ps ahead of the register port's leaf flops
  at SS, which raises the sign-off's skew over every register from 36.3 to 60.4 ps and
  its worst clock slew at TT to 54.6 ps against 60 (run r16). Skew within `clk_core` is
  unchanged.
- With ideal edges the register-port input `mgmt_wdata[8]` keeps +2.1 ps of hold at FF on the
  ECO layout, 2 ps less than on release 1.2's, because its clock gate sits on the longer
  root net. A sharper driver at the top must be timed against the models' hold
  constraints (`doc/integration.rst`, section Timing).
- Hold at FF is +6.5 ps against the 5 ps target, and on release 1.2's layout the own
  timing read up to 9.5 ps more hold slack than sign-off at one register endpoint
  (`runs/r14-release.rst`).
- Power recovery works only while the own worst setup slack at SS lies above its
  floor (run r13).
- One mutant of the control draw survives (`rtl/pbr_ingress.v:101`, the S1 registers
  loading when nothing was accepted). They are read only with `s1_valid`, so no port
  shows it (`tb/README.rst`, section Limits of the checks).
- The equivalence checker is run on the placed netlist only: on a routed netlist it
  found no partner for 5,288 registers (run r11). The sign-off's `equiv` and `rtl`
  checks prove both routed netlists equal to their synthesized netlists and RTL.
- Release 1.2's testbench under `tb/` keeps the register-port reset monitor without a
  start value, so its gate-level runs can check the port one edge early under random
  start values (its first candidate failed seed 2 that way, run r14). ECO 2's patch
  fixes it.

`didim_pbr` is one flat level, so flat timing across a hierarchy does not apply.

## Using the repository

You need the installed tools listed in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7
kit, Verilator, Yosys, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: sign-off's function checks (lock, design, bench, coverage, mutants), the four-state reset check, ECO 2's patched sources with their reset check and the sign-off's lock, design and bench checks, synthesis through placement, the floorplan check, equivalence of the placed netlist and the early sign-off (978 s for `.ci/run` on a clean clone of `3cf6900` with an empty `HOME`, beside the release check of run r17) |
| `make signoff` | Every result from a clean checkout: release 1.2's layout to GDS and ECO 2's on it, every own check with its failing case on both, the hand-off views, both sign-offs side by side, and the cause and power analyses (56 minutes in run r17); `RECORD=1` records the figures |
| `make function` | The bench through the sign-off command |
| `make model` | Protocol models (outside CI) |
| `make place` | Synthesis, floorplan and global placement |
| `make cts`, `grt`, `droute`, `eco`, `recover` | The layout's stages after placement, each saved in its own folder of `build/` |
| `make route` | All layout stages, fill and GDS into `build/final` |
| `make port-edges` | The register-port inputs timed with ideal edges at SS and FF on the hand-off's parasitics |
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
| `make eco-layout ECO_NAME=<name>` | A functional ECO on release 1.2's layout, from `eco/<name>/` (default `eco2`): in metal from its edits list where its settings say `ECO_METAL = 1`, or with new cells from the netlist patch (`eco-src`, `eco-synth`, `eco-patch`, `eco-except` run the steps) |
| `make eco-feasibility` | A metal-only ECO's edits on placement estimates, with each touched net's span, load and transition at SS, before any wire changes |
| `make eco-checks`, `eco-xcheck`, `eco-handoff`, `eco-port-edges`, `eco-picture` | The own checks, the patched RTL's four-state check, the hand-off, the ideal-edge port timing and the picture of the ECO layout |
| `signoff run signoff/didim_pbr.toml` | Release 1.2's full sign-off alone (about 35 minutes) |
| `signoff run signoff/didim_pbr_eco2.toml` | Release 1.3's full sign-off alone (about 38 minutes) |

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
| `eco/` | The functional ECO flow: the patch finder, the layout scripts (with new cells, or in metal from an edits list) and each ECO's patches, edits and settings (`eco/eco2/`) |
| `protocol/` | Murphi models of the messages and the lane pipeline |
| `constraints/` | SDC for each mode and for the flow |
| `flow/` | Floorplan, pins, macros, power grid, scan, placement, clock tree, routing, repair, recovery and hand-off scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks and analyses |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Inputs of the project's own checks, and their failing cases |
