# Didim-PBR

Didim-PBR is the port-based routing engine for one port bank of a CXL 3.x fabric
switch. It takes message headers from four port controllers, looks up each
destination in a 4,096-entry routing table, picks an egress port (directly or
through a route group by congestion or source hash), assigns an up/down virtual
channel, spends one egress credit per header in a single-cycle credit loop, and
sends up to four headers per cycle to the central crossbar. It is one flat level,
`didim_pbr`, in ASAP7 at 1.125 GHz, with 16 SRAM macros and 59,022 cells at
synthesis.

This is **release 2.0**: commit `d23b2a3`, tagged `v2.0`. It is a new revision
of the RTL, laid out anew in release 1.3's outline, ports, pin shapes and pin order.
It closes the register-port and reservation rows that release 1.3 left open: the
register port's drop of a held request at power-up is now safe, and the
reservations bound a waiting lane's losses at any egress return interval, any slot
grant rate and with burst returns. The floorplan picture shows the layout: the
macros, the six clock regions in their own colours and the clock trunk in yellow
(`make floorplan-picture`, `doc/floorplan.rst`).

![Floorplan of the final layout](doc/floorplan.png)

The routed layout with its wires is in [doc/layout.png](doc/layout.png) (`make picture`).

## Earlier releases

| Release | Commit | What it is | How to rebuild it |
|---|---|---|---|
| 1.0 | `abba638` (`v1.0`) | The first signed-off layout | `git checkout abba638 && make signoff` |
| 1.1 | `f24e103` (`v1.1`) | Release 1.0 with ECO 1 on its routed layout: the register port at any clock ratio | `git checkout f24e103 && make signoff` (builds release 1.0, then the ECO) |
| 1.2 | `4629f49` (`v1.2`) | A new layout of release 1.1's RTL with the hold and repair cells recovered | `git checkout 4629f49 && make signoff` |
| 1.3 | `3cf6900` (`v1.3`) | Release 1.2's layout with ECO 2 in metal: the register port after its own reset | `git checkout 3cf6900 && make signoff` (builds release 1.2, then the ECO) |
| 2.0 | `d23b2a3` (`v2.0`) | A new revision of the RTL with ECO 2 folded in, the register port's power-up drop and the reservations fixed, laid out in release 1.3's outline and pins | `make signoff` on this line |

Each release builds from its own commit in an empty `build/`. The tags exist where
the repository takes tags; the commits are named in any case.

## What changed since release 1.3

- ECO 2's patches are folded into `rtl/` and `tb/`, and its three reclocked spare
  flops are ordinary `clk_mgmt` registers in the register port's gated region. The
  synchronizer stages left the scan chains again.
- Register port: the second stage of the core's request synchronizer is held clear
  while the core is in reset and through its table clear, so a request that the
  port drops while it still sees the core in reset was never taken by the core. The
  margin is the port's view of the core's release, within three `clk_mgmt` edges
  (four with a late synchronizer), against the 256-cycle clear. The interface page
  gives the acknowledge's edge counts with one extra edge per synchronizer, and the
  core reset that the port can miss (shorter than two `clk_mgmt` cycles).
- Reservations: the events of a credit check are forwarded into the next check, a
  holder's credit miss restarts its timer, a holder that misses for want of a
  crossbar slot while another lane waits passes the reservation on, a reservation
  passes on or is released at its age (768 to 1,024 cycles), and a slot that aged
  out with nobody waiting is barred from its counter until the next tick. The bound
  counts takes of a counter's last credit while a lane waits. The interface
  conditions on 200-cycle egress returns and one-cycle slot returns are gone.
- The protocol models check the new rules, with release 1.3's rules as failing
  variants, and the bench checks every new case (`protocol/README.rst`,
  `tb/README.rst`). The synchronizer wrapper has a simulation model that gives a
  transition one extra edge under `+sync_extra_edge`, which `make bench-late` runs.
- Layout: the same floorplan, grid, trunk, scan plan, SRAM clock offset, hop reorder,
  repair and recovery stages, a seventh spare group beside the register port with two
  `clk_mgmt` spare flops on chain 8, and hold guard bands raised to the own-against-
  sign-off differences found on the first layout (`doc/clocking.rst`). The sign-off's
  `[frozen]` table holds the ports, pins, pin order and outline to release 1.3's
  floorplan DEF, which `make baseline` builds from release 1.3's commit.
- `make signoff` builds and signs off the one design. `eco/` keeps the generic ECO
  flow, placed and metal-only, ready for release 2.0's layout.

## Status

Release 2.0 is **signed off**: `make signoff RECORD=1` on a clean checkout of commit
`d23b2a3` (run r22, 86 minutes) built release 1.3's floorplan DEF for the frozen table
and the layout to GDS, passed every own check and failing case, and ended in SIGNOFF
PASS for `didim_pbr` (29 passed). `signoff run signoff/didim_pbr.toml --release` then
passed (SIGNOFF PASS, 30 passed, the record check on all 27 items, 2,567 s). Every
figure below comes from run r22's sign-off, and the clock, gated share and port rows
from its own checks. Later commits change only documents, run records, pictures and
`runs/signoff.csv`. The first open item below is the project's own and stands in
`signoff/pending`; the second is a requirement of the layout that the release layout
does not meet.

| Target (specification) | Limit | Release 2.0 (run r22) | Release 1.3 (run r17) |
|---|---|---|---|
| Throughput, four ports in different banks | 4.0 headers/cycle | 4.00 | 4.00 |
| Latency, acceptance to crossbar capture | at most 12 cycles | 11 | 11 |
| Setup, both modes, with 5% OCV | met | func +17.3 ps at SS, +121.8 at TT, +163.8 at FF; shift +2,586.7 ps at SS | func +25.1 ps at SS, +122.1 at TT, +167.0 at FF; shift +2,471.3 ps at SS |
| Hold, SS, TT and FF | met | func +22.6 ps at SS, +16.6 at TT, +9.0 at FF; shift +14.8 at SS, +9.0 at FF | func +23.7 ps at SS, +16.6 at TT, +6.5 at FF; shift +10.2 at SS, +6.5 at FF |
| Insertion delay to every `clk_core` sink | at most 350 ps | 299.6 to 343.7 ps at SS, 169.1 to 199.6 ps at FF | 278.3 to 320.4 ps at SS, 157.6 to 187.8 ps at FF |
| Skew within `clk_core` | at most 80 ps | 44.1 ps at SS, 30.4 ps at FF | 42.1 ps at SS, 30.2 ps at FF |
| Skew over all registers (sign-off) | about release 1.2's 36.3 ps | 36.7 ps | 60.4 ps |
| Arrivals at the regional gates | within 20 ps | 3.9 ps at SS, 3.8 ps at FF | 7.4 ps at SS, 7.4 ps at FF |
| Regional-gate enable setup against own gate | met | +74.6 ps worst at SS (port1) | +80.3 ps worst at SS (vc) |
| Flops behind a gate whose enable can fall | at least 85% | 98.3% (10,736 of 10,919) | 98.3% (10,625 of 10,806) |
| SLVT share of cells | at most 32% | 0% (LVT and RVT only) | 0% |
| Static IR drop per rail | at most 3% | 1.22% | 1.21% |
| Die area (frozen outline) | at most 31,200 um2 | 31,183.1 um2, ports, pins, pin order and outline unchanged from release 1.3 | 31,183.1 um2 |
| Coverage of lines and branches | 90% | 99.76% and 99.39% | 99.75% and 99.37% |
| Mutants caught, overall and control | 85% and 70% | 100% and 95% | 100% and 95% |
| DRC and LVS | clean | no marker, no open or short | no marker, no open or short |

| Goal of release 2.0 | Limit | Release 2.0 (run r22) | Release 1.3 (run r17) |
|---|---|---|---|
| Hold cells (`make cell-breakdown`) | at most 4,000 | 3,432 | 2,917 (release 1.2's layout, run r14) |
| Cell area without taps | at most 9,800 um2 | 9,705.8 um2 | 9,504.8 um2 |
| Workload power at TT, same bench run | at most 70.68 mW | 70.39 mW | 70.23 mW |
| Setup at SS, both modes | at least +10 ps | func +17.3 ps, shift +2,586.7 ps | +25.1 and +2,471.3 ps |
| Hold at FF, both modes | at least +5 ps | func +9.0 ps, shift +9.0 ps | +6.5 and +6.5 ps |
| Register-port inputs with ideal edges, hold at FF (`make port-edges`) | met | +15.2 ps (`mgmt_wdata[30]`) | +2.1 ps (`mgmt_wdata[8]`) |

`runs/signoff.csv` holds the recorded figures of run r22, and
`runs/r22-release.rst` the release run with its excerpts and the candidate runs
before it.

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/units.rst`), the
  floorplan, clock and integration guides (`doc/floorplan.rst`, `doc/clocking.rst`,
  `doc/integration.rst`), and the design review table (`doc/design_review.rst`, R1 to
  R14, S1 to S7, E1 to E5, F1 to F5, G1 to G4 and H1 to H6).
- Protocol models of the messages, with the register port sampled as a level, and of
  the lane pipeline with the reservations (`protocol/`, `make model`).
- Release 2.0's RTL (`rtl/`), the reference model (`model/`) and the self-checking
  testbench (`tb/`), twelve runs, and the register-port runs with the synchronizers'
  extra edge (`make bench-late`).
- Constraints for the `func` and `shift` modes, and the flow's own, which times
  `scan_en` as a shift-mode input (`constraints/`).
- Synthesis, floorplan, power grid, scan swap and stitching, spare cells, placement,
  the trees below the clock gates with the planned trunk above them, the SRAM clock
  offset and the scan hop reorder, global and detailed routing, the repair on the
  extracted routed layout, power and hold recovery, fill and GDS (`flow/`, `tools/`).
- The generic functional ECO flow, with new cells or in metal only (`eco/`).
- Hand-off views of the routed layout: GDS, LEF abstract, Liberty at SS, TT and FF
  and in shift mode at SS and FF (one corner a session, constraints without
  `set_driving_cell`), netlist, SPEF, the SDC of each mode and the clock latency table
  (`make handoff`), with a comparison of the abstract against the layout and of each
  model against flat timing, port by port.
- The project's own checks, each seen to fail on its committed bad input: clock
  report, scan flush, four-state reset check of the RTL and of the routed netlist,
  utilization, SLVT share, gated share, cell breakdown with the hold cell limit, the
  hand-off comparison, the floorplan check, the ideal-edge timing of the
  register-port inputs, the frozen pins and outline against release 1.3, the
  register-port runs with the extra edge and the cause analysis.

Open (see `signoff/pending`, `doc/clocking.rst` and `runs/`):
- A miss that gets no place among the waiters is bounded only in time
  (`reservation-blocked-sub-queue` in `signoff/pending`). Beside its own lane's
  reservation of a counter whose egress port is down, a sub-queue of the same class
  can lose two last credits before the reservation's age (768 to 1,024 cycles) and
  the bar (up to 256 cycles) act. The lane model's run `lane_stalled_sub_queue`
  shows it and stays in as a listed miss, so `make model` ends with 28 passed and 1
  failed. In the release run's bench the blocked sub-queue took 0.217 of its
  egress port's credits, with a longest wait of 960 cycles
  (`shared_counter`). Three remedies were tried: the age alone (0 to 7 of 164
  credits in the bench), the age with the bar (shipped), and one slot per sub-queue,
  which passes the model but was not built, since it doubles the slots and their
  compares in the credit loop.
- The hold guard band of hold recovery (13 ps) lies below the largest difference
  between own and sign-off hold found on the release layout: 14.9 ps at the output
  `xb_req_hdr[315]`, with 66.8 ps of own slack (run r22, `make hold-causes`). The
  bands were raised from 10 and 5 ps to 13 and 7 ps after run r20's layout showed
  12.5 and 6.3 ps, and the new layout moved the largest difference again. Where the
  bands decide, under 20 ps of own slack, the own timing read at most 3.8 ps more
  than sign-off, and the narrower band (7 ps) is above the 6.7 ps found under 30 ps.
  The bands were not raised a second time.

Weaknesses seen:
- Hold at FF is +9.0 ps against the 5 ps goal, and the workload power 70.39 mW
  against 70.68 mW.
- The frozen outline was sized for the RTL at freeze (8,093 um2 of cells at 54%).
  Release 2.0's netlist starts at 54.29% in it, because the reservation forward
  lengthens the credit loop and synthesis spends about 100 um2 more to meet it. The
  utilization check holds the outline to the RTL-freeze figures and reports the
  current start without judging it (final utilization 59.88%).
- The sign-off's bench runs without the synchronizer model, which its coverage and
  design checks cannot take. The extra edge is run by `make bench-late` in
  `mgmt_reset` (4 seeds) and `core_reset` (16 seeds), and was run by hand in the
  four-state simulator (seeds 1 to 4). Gate-level runs have no model. The bench's
  `core_reset` run failed at 4 of 16 seeds until the interface page gave the core
  reset that the register port can miss as two `clk_mgmt` cycles, not one (commit
  `7931564`), and the bench accepted both outcomes of such a reset.
- The bench cannot tell a core reset that the register port missed from one it saw
  where `mgmt_ack` falls as usual, and a read performed once more after a missed reset
  leaves nothing at the ports (`tb/README.rst`, section Limits of the checks).
- Four of release 2.0's bench cases pass on release 1.3's RTL too (slots in a quarter
  of cycles, a reservation that ages out with a lane waiting, the power-up drop and
  the acknowledge's edge counts), so only the protocol models show release 1.3's
  faults there.
- One control mutant survives: `rtl/pbr_reservations.v:182` stuck at 0, by which a
  holder without a slot finds a lane that starts to wait at the same check. The
  holder then passes the reservation one retry later, which the specification does
  not time, so no test at the ports was written for it.
- With two slots granted in a quarter of cycles a lane lost up to 13 last credits in
  a row in the bench, each wait within the bound, because a holder that passes the
  reservation on for want of a slot waits anew.
- The lane model runs four lanes only cut down, and the models check safety, not
  liveness (`protocol/README.rst`).
- The sign-off's `rtl` check rests 39 of 35,106 compare points (the lanes' ECC
  registers) on 20,000 random cycles, not on a proof. The equivalence checker is run
  on the placed netlist only: on a routed netlist it found no partner for 5,288
  registers (run r11).
- Power recovery works only while the own worst setup slack at SS lies above its
  floor (run r13).

`didim_pbr` is one flat level, so flat timing across a hierarchy does not apply.

## Using the repository

You need the installed tools listed in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7
kit, Verilator, Yosys, rumur for the protocol models, and the `signoff` command,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the sign-off's function checks (lock, design, bench, coverage, mutants), the four-state reset check, the register-port runs with the extra edge, synthesis through placement, the floorplan check, equivalence of the placed netlist and the early sign-off (1,746 s for `.ci/run` on a clean clone of `d23b2a3` with an empty `HOME`) |
| `make signoff` | Every result from a clean checkout: release 1.3's floorplan for the frozen table, the layout to GDS, every own check with its failing case, the hand-off views, the sign-off and the cause and power analyses (86 minutes in run r22); `RECORD=1` records the figures |
| `make function` | The bench through the sign-off command |
| `make bench-late` | The register-port runs with the synchronizer model's extra edge, several seeds |
| `make model` | Protocol models (outside CI) |
| `make place` | Synthesis, floorplan and global placement |
| `make cts`, `grt`, `droute`, `eco`, `recover` | The layout's stages after placement, each saved in its own folder of `build/` |
| `make route` | All layout stages, fill and GDS into `build/final` |
| `make baseline`, `make frozen-fault` | Release 1.3's floorplan DEF for the frozen table, and the table's failing case |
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
| `make eco-layout ECO_NAME=<name>` | A functional ECO on the routed layout, from `eco/<name>/`: in metal from its edits list where its settings say `ECO_METAL = 1`, or with new cells from the netlist patch |
| `signoff run signoff/didim_pbr.toml` | The full sign-off alone (about 40 minutes) |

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
| `eco/` | The functional ECO flow: the patch finder and the layout scripts, with new cells or in metal from an edits list |
| `protocol/` | Murphi models of the messages and the lane pipeline |
| `constraints/` | SDC for each mode and for the flow |
| `flow/` | Floorplan, pins, macros, power grid, scan, placement, clock tree, routing, repair, recovery, baseline and hand-off scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks and analyses |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Inputs of the project's own checks, and their failing cases |
