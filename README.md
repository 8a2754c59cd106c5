# Didim-PBR

Didim-PBR is the port-based routing engine for one port bank of a CXL 3.x fabric
switch. It takes message headers from four port controllers, looks up each
destination in a 4,096-entry routing table, picks an egress port (directly or
through a route group by congestion or source hash), assigns an up/down virtual
channel, spends one egress credit per header in a single-cycle credit loop, and
sends up to four headers per cycle to the central crossbar. It is one flat level,
`didim_pbr`, in ASAP7 at 1.125 GHz, with 16 SRAM macros and 56,440 cells at
synthesis.

This is **release 1.1**: commit `f24e103`, tagged `v1.1`. It is release 1.0
(commit `abba638`, tag `v1.0`) with one functional change, ECO 1, made on release
1.0's routed database: the register port now works at any ratio of `clk_core` to
`clk_mgmt`, so the tables can be programmed while the core still runs from a
reference or bypass clock. The floorplan picture shows the layout: the macros, the six
clock regions in their own colours and the clock trunk in yellow
(`make floorplan-picture`, `doc/floorplan.rst`).

![Floorplan of the final layout](doc/floorplan.png)

The routed layout of release 1.0 with its wires is in [doc/layout.png](doc/layout.png)
(the ECO is too small to show at that scale), and the ECO's cells and rerouted nets are
in [doc/eco1.png](doc/eco1.png).

## What changed since release 1.0

- The register port's handshake (review rows E1 to E5, `doc/design_review.rst`). The
  core's synchronized request returns to `clk_mgmt` as an echo through a third two-flop
  synchronizer. The request register rises only while the echo and the synchronized
  done are low, `mgmt_ack` falls only once the request, the done and the echo are all
  low, and the core's result registers keep their value through a core reset. The low
  phase of each access is 2 `clk_mgmt` edges longer at the specified clocks. After a
  `rst_mgmt_n` of two cycles the last `mgmt_ack` can still be high for one cycle, and
  the host waits for it as usual (`doc/interface.rst`, section Register-port protocol).
- The change is a patch: the frozen RTL, flow and scripts are unchanged and still
  rebuild release 1.0's routed database bit for bit. `eco/rtl.patch` and
  `eco/tb.patch` apply to a copy in `build/eco1/src` (`make eco-src`), `make eco1`
  makes the ECO on the routed database, and `signoff/didim_pbr_eco1.toml` signs it off
  with the same locked limits and a `[frozen]` table against release 1.0's layout.
- The ECO adds 30 cells (the echo's two registers among them), takes 3 spare gates,
  rewires 65 gates that the change left dead and removes 30 more. No other cell moved
  or changed size, and 361 nets were rerouted (run r11, `runs/r11-eco1.rst`).
- The message model samples the request as a level. Release 1.0's rule fails in it
  (a stall, and answers from an older access after either reset), and the new rule
  passes (`protocol/`, `make model`).
- The bench's `mgmt_reset` run also runs the register port with `clk_core` at 0.888,
  5 and 40 ns against `clk_mgmt` at 4 ns (`tb/README.rst`).
- The hand-off comes from the ECO layout and adds timing models for shift mode at SS
  and FF, compared with flat timing like the functional ones (`doc/integration.rst`).

## Status

Release 1.1 is **signed off**: `make signoff RECORD=1` on a clean checkout of commit
`f24e103` (run r11) built release 1.0 and the ECO, passed every own check and
failing case on both layouts, and ended in SIGNOFF PASS for both `didim_pbr` (release
1.0) and `didim_pbr_eco1` (release 1.1). `signoff run signoff/didim_pbr_eco1.toml
--release` then passed with nothing open (30 passed, the record check on all 20
items). Every figure below comes from run r11.
Later commits change only documents and run records. The open items below are the
project's own and stand in `signoff/pending`.

The RTL of release 1.0 stays frozen at commit `82e3866`, with a frozen outline of
217.78 x 136.08 um of core in a die of 222.10 x 140.40 um (53.85% starting utilization,
`flow/outline.mk`); release 1.1's RTL is that RTL with `eco/rtl.patch`.

| Target (specification) | Limit | Release 1.1 (ECO layout) | Release 1.0 (run r09) |
|---|---|---|---|
| Throughput, four ports in different banks | 4.0 headers/cycle | 4.00 | 4.00 |
| Latency, acceptance to crossbar capture | at most 12 cycles | 11 | 11 |
| Setup, both modes, with 5% OCV | met | func +11.6 ps at SS, +121.2 at TT, +165.7 at FF; shift +2,603.6 ps at SS | func +11.8 / +121.2 / +165.7; shift +2,604 |
| Hold, SS, TT and FF | met | func +25.4 ps at SS, +13.3 at TT, +7.2 at FF; shift +7.2 ps at FF | func +27.7 / +13.1 / +7.5; shift +12.0 |
| Insertion delay to every `clk_core` sink | at most 350 ps | 294.9 to 336.4 ps at SS, 165.9 to 195.4 ps at FF | the same |
| Skew within `clk_core` | at most 80 ps | 41.6 ps at SS, 29.4 ps at FF | 41.5 and 29.4 ps |
| Arrivals at the regional gates | within 20 ps | 3.4 ps at SS, 3.2 ps at FF | the same |
| Regional-gate enable setup against own gate | met | +109.8 ps worst at SS (vc) | +109.6 ps |
| Flops behind a gate whose enable can fall | at least 85% | 98.4% (10,628 of 10,806) | 98.4% (10,628 of 10,804) |
| SLVT share of cells | at most 32% | 0% (LVT and RVT only) | 0% |
| Static IR drop per rail | at most 3% | 1.23% | 1.31% |
| Die area (frozen outline) | at most 31,200 um2 | 31,183.1 um2 | 31,183.1 um2 |
| Coverage of lines and branches | 90% | 99.75% and 99.37% | 99.75% and 99.38% |
| Mutants caught, overall and control | 85% and 70% | 100% and 95% | 100% and 95% (run r10) |
| DRC and LVS | clean | no marker, no open or short | the same |

The workload power at TT is 71.4 mW, 57.6 mW of it in the SRAM macros (an estimate,
since the SRAM views are typical only). It reads 4.8 mW below release 1.0 because the
workload run is 784 ns longer, its table writes waiting for the longer low phase; the
energy of the run is 5% higher. `runs/signoff.csv` holds the recorded
figures of both configurations from run r11, and `runs/` holds a record of each run.

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/units.rst`), the
  floorplan, clock and integration guides (`doc/floorplan.rst`, `doc/clocking.rst`,
  `doc/integration.rst`), and the design review table (`doc/design_review.rst`, R1 to
  R14, S1 to S7 and E1 to E5).
- Protocol models of the messages, with the register port sampled as a level, and of
  the lane pipeline (`protocol/`, `make model`).
- Release 1.0's RTL (`rtl/`), frozen, and the ECO's RTL patch (`eco/rtl.patch`); the
  reference model (`model/`) and the self-checking testbench (`tb/`), twelve runs, with
  the ECO's bench patch (`eco/tb.patch`).
- Constraints for the `func` and `shift` modes, and the flow's own, which times
  `scan_en` as a shift-mode input (`constraints/`).
- Synthesis, floorplan, power grid, scan swap and stitching, spare cells, placement,
  the trees below the clock gates with the planned trunk above them, global and
  detailed routing, the repair on the extracted routed layout, fill and GDS
  (`flow/`, `tools/`), and ECO 1 on the routed layout (`eco/`).
- Hand-off views from the ECO layout: GDS, LEF abstract, Liberty at SS, TT and FF and
  in shift mode at SS and FF (one corner a session, constraints without
  `set_driving_cell`), netlist, SPEF, the SDC of each mode and the clock latency table
  (`make handoff`), with a comparison of the abstract against the layout and of each
  model against flat timing, port by port.
- The project's own checks, each run on both routed layouts and each seen to fail on
  its committed bad input: clock report, scan flush, four-state reset check of the
  RTL and of the routed netlist, utilization, SLVT share, gated share, cell
  breakdown, the hand-off comparison, the floorplan check and the ECO's exception list.

Open (see `signoff/pending` and `runs/`), known limits of release 1.1:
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
- Hold at FF is +7.2 ps in both modes, from +7.5 ps (functional) and +12.0 ps (shift)
  in release 1.0. The worst
  path is the scan path from `u_regs.drop_first_q[15]` through the hold buffer
  `hold12472` to `u_lookup.u_writer.codeword_q[24]`. The patch took two inputs of a
  rewired gate from that buffer's output, because it ranks only `HB` cells as hold
  buffers and `hold12472` is a `BUFx4`, and the added load moved the path.
- The own timing reads setup at SS a few picoseconds below the sign-off (+3.8 ps
  against +11.6 ps for the ECO layout).
- Setup repair adds 3,864 cells, most of them in the credit counters and the
  route-group masks. They were not traced further than their units.
- One mutant of the control draw survives (`rtl/pbr_ingress.v:101`, the S1 registers
  loading when nothing was accepted). They are read only with `s1_valid`, so no port
  shows it (`tb/README.rst`, section Limits of the checks).
- The equivalence checker was not run on the ECO layout's netlist: on a routed netlist
  it found no partner for 5,288 registers. The sign-off's `equiv` and `rtl` checks
  prove the ECO netlist equal to the resynthesized patched RTL and to the patched RTL.
- Timed with ideal input edges, as in the hand-off models' sessions, the register-port
  inputs `mgmt_addr[8]` and `mgmt_wdata[4]` read -0.7 and -0.1 ps of hold at FF in
  release 1.0. With the `BUFx4_ASAP7_75t_R` drivers of the specification's
  constraints they meet it. A sharper driver at the top must be timed against the
  models' hold constraints (`doc/integration.rst`, section Timing).
- Release 1.0 (`v1.0`) needs `clk_core` at least as fast as `clk_mgmt`, and its
  `mgmt_reset` run fails the new ratio phases (`tb/README.rst`, Known misses).

`didim_pbr` is one flat level, so flat timing across a hierarchy does not apply.

## Using the repository

You need the installed tools listed in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7
kit, Verilator, Yosys, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: sign-off's function checks (lock, design, bench, coverage, mutants) for release 1.0 and for the ECO's patched RTL, the four-state reset check, synthesis through placement, the floorplan check, equivalence of the placed netlist and the early sign-off (786 s for `.ci/run` on a clean clone of `f24e103` with an empty `HOME`, beside the `make signoff` of run r11) |
| `make signoff` | Every result from a clean checkout: release 1.0's layout to GDS, ECO 1 on it, the hand-off views of the ECO layout, every own check with its failing case on both layouts and the full sign-off of both configurations (70 minutes in run r11); `RECORD=1` records the figures |
| `make eco1` | ECO 1 on release 1.0's routed layout into `build/eco1/final` (`make eco-src`, `eco-synth` and `eco-patch` run its steps alone) |
| `make eco-checks`, `make eco-except` | The own layout checks on the ECO layout, and the `[frozen]` exceptions against the patch |
| `make eco-picture` | The ECO's cells and rerouted nets (`doc/eco1.png`) |
| `make function` | The bench through the sign-off command |
| `make model` | Protocol models (outside CI) |
| `make place` | Synthesis, floorplan and global placement |
| `make route` | Clock tree, routing, repair on the extracted layout, fill and GDS into `build/final` |
| `make handoff` | Hand-off views of the ECO layout into `build/handoff` (`HANDOFF_SOURCE=build/final` for release 1.0's) |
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
| `signoff run signoff/didim_pbr.toml` | The full sign-off of release 1.0 alone (about 30 minutes) |
| `signoff run signoff/didim_pbr_eco1.toml` | The full sign-off of release 1.1, the ECO layout, alone (about 30 minutes) |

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
| `eco/` | ECO 1: the RTL and testbench patches, the patch finder and the layout script |
| `protocol/` | Murphi models of the messages and the lane pipeline |
| `constraints/` | SDC for each mode and for the flow |
| `flow/` | Floorplan, pins, macros, power grid, scan, placement, clock tree, routing, repair and hand-off scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations of release 1.0 and of ECO 1, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Inputs of the project's own checks, and their failing cases |
