# Didim-PBR

Didim-PBR is the port-based routing engine for one port bank of a CXL 3.x fabric
switch. It takes message headers from four port controllers, looks up each
destination in a 4,096-entry routing table, picks an egress port (directly or
through a route group by congestion or source hash), assigns an up/down virtual
channel, spends one egress credit per header in a single-cycle credit loop, and
sends up to four headers per cycle to the central crossbar. It is one flat level,
`didim_pbr`, in ASAP7 at 1.125 GHz, with 16 SRAM macros and 58,177 cells at
synthesis.

This is **release 2.1**: commit `81d7ab1`, tagged `v2.1`. It is release 2.0's
RTL with one reservation slot per sub-queue in place of one per class, laid out anew in
release 1.3's outline, ports, pin shapes and pin order. It closes the last open row of
release 2.0: every credit miss now gets a place among the waiters, so the reservations
bound a waiting lane's losses for every miss, also beside a stalled sub-queue of the
same class and when a head's counter changes. The floorplan picture shows the layout:
the macros, the six clock regions in their own colours and the clock trunk in yellow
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
| 2.0 | `d23b2a3` (`v2.0`) | A new revision of the RTL with ECO 2 folded in, the register port's power-up drop and the reservations fixed, laid out in release 1.3's outline and pins | `git checkout d23b2a3 && make signoff` |
| 2.1 | `81d7ab1` (`v2.1`) | Release 2.0 with one reservation slot per sub-queue, laid out anew in release 1.3's outline and pins | `make signoff` on this line |

Each release builds from its own commit in an empty `build/`. The tags exist where
the repository takes tags; the commits are named in any case.

## What changed since release 2.0

- Reservations: each lane has one slot per sub-queue, eight per lane, in place of
  one per class. The lane holds a counter when any of its slots holds it, and a head
  whose counter another slot of its lane holds or waits for acts through that slot,
  so a counter never has two holders. Every event of a check acts on the slot that
  holds or waits for its counter. A slot follows its head: a credit miss on another
  counter releases its old hold or drops its old wait in the same check. The age and
  the bar are gone, and the timeout ends 257 to 512 cycles after the last restart, at
  the second tick of a shared 256-cycle count. Every credit miss now gets a place, so
  the loss bound holds for every miss, beside a stalled sub-queue of the same class,
  when a head's counter changes and at any egress return interval
  (`doc/specification.rst`, section Credit loop).
- Credit loop: the compares between slots of different lanes are registered a cycle
  ahead and each miss's place starts from registers, so every loop path keeps more
  slack at placement than release 2.0's (run r23, `make loop`).
- The lane model's design rule is release 2.1's, with two sub-queues of one lane on
  one counter and a head that changes its counter at a retry; release 2.0's rule stays
  as failing variants. `make model` runs four runs at a time and passes every run,
  the older rules failing as expected (`protocol/README.rst`).
- The bench checks the full bound beside a blocked sub-queue and at returns over
  1,024 cycles apart, and has new phases for the review's cases J1 to J3 and for a
  slot miss that meets another lane's first miss (`tb/README.rst`).
- Layout: the same floorplan, grid, trunk, scan plan, SRAM clock offset, hop reorder,
  spares, repair and recovery. Hold recovery keeps the hold cells on paths to output
  ports and records the endpoints it acted on, which `make hold-causes` checks against
  their bands; a power recovery that the repair took back is tried again with a
  margin 2 ps higher (`doc/clocking.rst`).
- The cell area goal is 10,000 um2 (`signoff/didim_pbr.toml`).

## Status

Release 2.1 is **signed off**: `make signoff RECORD=1` on a clean checkout of commit
`81d7ab1` (run r24, 80 minutes) built release 1.3's floorplan DEF for the frozen table
and the layout to GDS, passed every own check and failing case, and ended in SIGNOFF
PASS for `didim_pbr` (29 passed). `signoff run signoff/didim_pbr.toml --release` then
passed (SIGNOFF PASS, 30 passed, the record check on all 32 items, 2,803 s). Every figure below comes from run r24's sign-off, and the clock, gated
share and port rows from its own checks. `signoff/pending` is empty. Since the release,
commit `373e5d5` adds one bench phase (`dropped_head`) for the one new mutant that the
release's bench left alive; the mutant check on that commit caught 30 of 30 mutants over
all modules and 19 of 20 in control logic (run r24's record). Other later commits change
only documents, run records, pictures and `runs/signoff.csv`.

| Target (specification) | Limit | Release 2.1 (run r24) | Release 2.0 (run r22) |
|---|---|---|---|
| Throughput, four ports in different banks | 4.0 headers/cycle | 4.00 | 4.00 |
| Latency, acceptance to crossbar capture | at most 12 cycles | 11 | 11 |
| Setup, both modes, with 5% OCV | met | func +20.6 ps at SS, +119.1 at TT, +157.6 at FF; shift +2,594.3 ps at SS | func +17.3 ps at SS, +121.8 at TT, +163.8 at FF; shift +2,586.7 ps at SS |
| Hold, SS, TT and FF | met | func +24.9 ps at SS, +16.6 at TT, +10.1 at FF; shift +24.9 at SS, +10.1 at FF | func +22.6 ps at SS, +16.6 at TT, +9.0 at FF; shift +14.8 at SS, +9.0 at FF |
| Insertion delay to every `clk_core` sink | at most 350 ps | 282.6 to 339.0 ps at SS, 162.3 to 196.3 ps at FF | 299.6 to 343.7 ps at SS, 169.1 to 199.6 ps at FF |
| Skew within `clk_core` | at most 80 ps | 56.3 ps at SS, 34.0 ps at FF | 44.1 ps at SS, 30.4 ps at FF |
| Skew over all registers (sign-off) | about release 2.0's 36.7 ps | 38.2 ps | 36.7 ps |
| Arrivals at the regional gates | within 20 ps | 3.7 ps at SS, 3.5 ps at FF | 3.9 ps at SS, 3.8 ps at FF |
| Regional-gate enable setup against own gate | met | +41.9 ps worst at SS (vc) | +74.6 ps worst at SS (port1) |
| Flops behind a gate whose enable can fall | at least 85% | 98.3% (10,821 of 11,004) | 98.3% (10,736 of 10,919) |
| SLVT share of cells | at most 32% | 0% (LVT and RVT only) | 0% |
| Static IR drop per rail | at most 3% | 1.22% | 1.22% |
| Die area (frozen outline) | at most 31,200 um2 | 31,183.1 um2, ports, pins, pin order and outline unchanged from release 1.3 | 31,183.1 um2 |
| Coverage of lines and branches | 90% | 99.77% and 99.40% | 99.76% and 99.39% |
| Mutants caught, overall and control | 85% and 70% | 100% and 90% (95% on `373e5d5`) | 100% and 95% |
| DRC and LVS | clean | no marker, no open or short | no marker, no open or short |

| Goal of release 2.1 | Limit | Release 2.1 (run r24) | Release 2.0 (run r22) |
|---|---|---|---|
| Hold cells (`make cell-breakdown`) | at most 4,000 | 3,620 | 3,432 |
| Cell area without taps | at most 10,000 um2 | 9,781.5 um2 | 9,705.8 um2 |
| Workload power at TT, same bench run | at most 70.68 mW | 70.37 mW | 70.39 mW |
| Setup at SS, both modes | at least +10 ps | func +20.6 ps, shift +2,594.3 ps | +17.3 and +2,586.7 ps |
| Hold at FF, both modes | at least +5 ps | func +10.1 ps, shift +10.1 ps | +9.0 and +9.0 ps |
| Register-port inputs with ideal edges, hold at FF (`make port-edges`) | met | +18.4 ps (`mgmt_addr[5]`) | +15.2 ps (`mgmt_wdata[30]`) |
| Own hold against sign-off where recovery acted (`make hold-causes`) | within each endpoint's band | 59 endpoints, at most 3.9 ps against 13 ps and 0.7 ps against 7 ps | not checked |

`runs/signoff.csv` holds the recorded figures of run r24, `runs/r24-release.rst` the
release run with its excerpts, and `runs/r23-slot-per-sub-queue.rst` the credit loop at
placement and the trial layouts before it.

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/units.rst`), the
  floorplan, clock and integration guides (`doc/floorplan.rst`, `doc/clocking.rst`,
  `doc/integration.rst`), and the design review table (`doc/design_review.rst`, R1 to
  R14, S1 to S7, E1 to E5, F1 to F5, G1 to G4, H1 to H6 and J1 to J5).
- Protocol models of the messages, with the register port sampled as a level, and of
  the lane pipeline with the reservations (`protocol/`, `make model`: 37 passed, 0
  failed in 6 min 55 s on this machine, the older rules' variants failing as expected).
- Release 2.1's RTL (`rtl/`), the reference model (`model/`) and the self-checking
  testbench (`tb/`), twelve runs, and the register-port runs with the synchronizers'
  extra edge (`make bench-late`).
- The reservation row of release 2.0 (`reservation-blocked-sub-queue`): with a slot per
  sub-queue the lane model's run beside a stalled sub-queue passes, and in the bench the
  sub-queue beside a head whose egress port is down loses at most two last credits,
  within the bound. `signoff/pending` is empty.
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
  register-port runs with the extra edge, the cause analysis and the own-against-
  sign-off hold check at every endpoint that recovery acted on.

Open (see `tb/README.rst` and `runs/r24-release.rst`):
- The release's own sign-off record shows one control mutant of the new logic alive:
  `rtl/pbr_reservations.v:235`, bit 3 of `event_arrival` stuck at 0, by which lane 3's
  down-VC misses take their place in its up-VC slot. Its control figure is 18 of 20
  (90%), below release 2.0's 19 of 20; all 30 drawn over all modules are caught. Commit
  `373e5d5`, after the release, adds the bench phase `dropped_head`, which catches it,
  and a mutant-only sign-off run on that commit caught 19 of 20 (95%). A full release
  run with that bench has not been made, so the release record keeps 90%.

Weaknesses seen:
- The bench's runs grew with the new cases: `shared_counter` from 64,707 to 114,862
  cycles in the release (116,579 with `dropped_head`) and `starve` from 62,720 to 87,788. The sign-off notes that its twelve runs
  took more than the 40 s that keep its gate-level and mutant checks quick.
- Two of the new bench phases pass on release 2.0's RTL too (two sub-queues of one lane
  on one counter, and a slot miss that meets a first miss), since release 2.0's one slot
  per class already behaves as required there; the protocol models show release 2.0's
  faults (`lane_stalled_sub_queue`, `lane_slow_egress_2_0`, `lane_route_group_2_0`).
- A slot moves only at a credit miss. A route-group head that launches on its new member
  at the first try leaves its old hold in place until the timeout, up to 512 cycles,
  during which other lanes take only the credits above one of the old counter.
- The frozen outline was sized for the RTL at freeze (8,093 um2 of cells at 54%).
  Release 2.1's netlist starts higher in it, because the reservations grew by about
  200 um2 at synthesis. The utilization check holds the outline to the RTL-freeze
  figures and reports the current start without judging it.
- The sign-off's bench runs without the synchronizer model, which its coverage and
  design checks cannot take. The extra edge is run by `make bench-late` in
  `mgmt_reset` (4 seeds) and `core_reset` (16 seeds). Gate-level runs have no model.
  Release 2.1's bench was not run in the four-state simulator.
- The bench cannot tell a core reset that the register port missed from one it saw
  where `mgmt_ack` falls as usual, and a read performed once more after a missed reset
  leaves nothing at the ports (`tb/README.rst`, section Limits of the checks).
- With two slots granted in a quarter of cycles a lane lost up to 15 last credits in a
  row in the bench, each wait within the bound, because a holder that passes the
  reservation on for want of a slot waits anew.
- The lane model runs four lanes only cut down, checks safety and not liveness, scales
  the timeout down to 13 to 16 cycles, changes a head's counter only through a
  route-group pick, and has no run of its own for review row J2, which only the bench
  covers (`protocol/README.rst`).
- The sign-off's `rtl` check rests some compare points (the lanes' ECC registers) on
  random cycles, not on a proof. The equivalence checker is run on the placed netlist
  only: on a routed netlist it found no partner for 5,288 registers (run r11).
- Power recovery is all or nothing in the router: a try whose last step leaves an
  endpoint below its margin is taken back whole. The flow then tries again 2 ps higher
  (run r23).

`didim_pbr` is one flat level, so flat timing across a hierarchy does not apply.

## Using the repository

You need the installed tools listed in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7
kit, Verilator, Yosys, rumur for the protocol models, and the `signoff` command,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the sign-off's function checks (lock, design, bench, coverage, mutants), the four-state reset check, the register-port runs with the extra edge, synthesis through placement, the floorplan check, equivalence of the placed netlist and the early sign-off (1,448 s for `.ci/run` alone on a clean clone of `81d7ab1` with an empty `HOME`) |
| `make signoff` | Every result from a clean checkout: release 1.3's floorplan for the frozen table, the layout to GDS, every own check with its failing case, the hand-off views, the sign-off and the cause and power analyses (80 minutes in run r24); `RECORD=1` records the figures |
| `make function` | The bench through the sign-off command |
| `make bench-late` | The register-port runs with the synchronizer model's extra edge, several seeds |
| `make model` | Protocol models, four runs at a time (outside CI; rumur) |
| `make place` | Synthesis, floorplan and global placement |
| `make loop` | The credit loop's paths at placement, by ideal clocks (`LOOP_DEF` names another placement) |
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
| `make hold-causes`, `make power-by-class` | Hold cells, SRAM clocks, scan hops and own against sign-off hold, failing where recovery acted on an endpoint whose difference is over its band; area and power by cell class and the setup-repair cells' causes, from a sign-off run's figures |
| `make picture`, `make floorplan-picture` | The routed layout, and the floorplan with the clock regions and the trunk |
| `make check-floorplan` | Placed design against the floorplan and scan targets |
| `make equivalence` | Placed netlist against the RTL |
| `make early` | Early sign-off on the placed DEF |
| `make eco-layout ECO_NAME=<name>` | A functional ECO on the routed layout, from `eco/<name>/`: in metal from its edits list where its settings say `ECO_METAL = 1`, or with new cells from the netlist patch |
| `signoff run signoff/didim_pbr.toml` | The full sign-off alone (about 45 minutes with 14 jobs in run r24) |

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
