# Didim-PBR

Didim-PBR is the port-based routing engine for one port bank of a CXL 3.x fabric
switch. It takes message headers from four port controllers, looks up each
destination in a 4,096-entry routing table, picks an egress port (directly or
through a route group by congestion or source hash), assigns an up/down virtual
channel, spends one egress credit per header in a single-cycle credit loop, and
sends up to four headers per cycle to the central crossbar. It is one flat level,
`didim_pbr`, in ASAP7 at 1.125 GHz, with 16 SRAM macros and 58,191 cells at
synthesis by the sign-off's count (run r25).

This is **release 2.2**: commit `5c94a7d`, tagged `v2.2` where the repository takes tags.
It is release 2.1 with the register port's replay at a core reset: a register access whose
handshake is open when the core reset takes hold is performed again after the clear and
acknowledged once, so an acknowledged write is no longer lost. It is laid out anew in
release 1.3's outline, ports, pin shapes and pin order. The floorplan picture shows the layout:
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
| 2.1 | `81d7ab1` (`v2.1`) | Release 2.0 with one reservation slot per sub-queue, laid out anew in release 1.3's outline and pins | `git checkout 81d7ab1 && make signoff` |
| 2.2 | `5c94a7d` (`v2.2`) | Release 2.1 with the register port's replay at a core reset, laid out anew in release 1.3's outline and pins | `make signoff` on this line |

Each release builds from its own commit in an empty `build/`. The tags exist where
the repository takes tags; the commits are named in any case.

## What changed since release 2.1

- Register port: a write whose handshake was open when `rst_core_n` fell could be
  acknowledged and then lost, because the core's reset undid it and the port let the
  request fall. The port now sees the core down through its reset synchronizer or a
  new synchronizer of the core's ready, which stays low through the 256-cycle clear
  after any reset. An access whose handshake is open when the core reset takes hold is
  performed again after the clear with its own address, direction and data, whether or
  not `mgmt_req` is still high, and is acknowledged once: `mgmt_ack` stays high through
  the replay if it had risen (*Didim-PBR interface*, section Reset).
- `mgmt_ack` falls after the port has seen the request, the done and the echo low at
  four edges in a row, so the low phase is 6 to 8 `clk_mgmt` edges at 0.888 ns (3 to 5
  before), and a request is registered only while `mgmt_ack` is low.
- Power-up: hold `rst_core_n` and `rst_mgmt_n` low together for at least two
  `clk_mgmt` cycles with both clocks running (interface page and integration guide).
- The message model follows the replay rule and checks that an acknowledged write is in
  effect when its handshake closes; release 2.1's rule fails that check
  (`messages_write_2_1`). `make model`: 44 passed, 0 failed in 5 min 7 s.
- The bench's `core_reset` run writes a register with the core reset 0 to 35 cycles
  after the request and with the request held across the reset and lowered 0 to 11
  cycles after it, and expects every write back after the clear; release 2.1's port
  fails it with 34 lost writes. Every run now powers up with both resets low together
  for 10 cycles (`tb/README.rst`).
- Document corrections: the routing rule's rotating count and congestion sample, the
  crossbar's slot and credit maxima, `mgmt_rdata` under `mgmt_err`, the register-port
  reset's early acknowledge and next request, the units page's slots, and review rows
  G4 and H1.

## Status

Release 2.2 is **signed off**: `make signoff RECORD=1 THREADS=8` on a clean checkout of
commit `5c94a7d` with an empty `HOME` (run r25, 38 minutes) built release 1.3's floorplan
DEF for the frozen table and the layout to GDS, passed every own check and failing case,
and ended in SIGNOFF PASS for `didim_pbr` (29 passed). `signoff run
signoff/didim_pbr.toml --release` then passed (SIGNOFF PASS, 30 passed, the record check
on all 32 items, 17 minutes). `.ci/run` on a clean clone of the same commit with an
empty `HOME` passed in 695 s. Every figure below comes from run r25's sign-off, and the
clock, gated share and port rows from its own checks. `signoff/pending` is empty. Later
commits change only documents, run records, pictures and `runs/signoff.csv`.

| Target (specification) | Limit | Release 2.2 (run r25) | Release 2.1 (run r24) |
|---|---|---|---|
| Throughput, four ports in different banks | 4.0 headers/cycle | 4.00 | 4.00 |
| Latency, acceptance to crossbar capture | at most 12 cycles | 11 | 11 |
| Setup, both modes, with 5% OCV | met | func +25.8 ps at SS, +117.1 at TT, +158.2 at FF; shift +2,582.9 ps at SS | func +20.6 ps at SS, +119.1 at TT, +157.6 at FF; shift +2,594.3 ps at SS |
| Hold, SS, TT and FF | met | func +25.7 ps at SS, +17.0 at TT, +10.0 at FF; shift +13.9 at SS, +10.0 at FF | func +24.9 ps at SS, +16.6 at TT, +10.1 at FF; shift +24.9 at SS, +10.1 at FF |
| Insertion delay to every `clk_core` sink | at most 350 ps | 286.9 to 343.3 ps at SS, 164.9 to 200.9 ps at FF | 282.6 to 339.0 ps at SS, 162.3 to 196.3 ps at FF |
| Skew within `clk_core` | at most 80 ps | 56.4 ps at SS, 36.0 ps at FF | 56.3 ps at SS, 34.0 ps at FF |
| Skew over all registers (sign-off) | about release 2.0's 36.7 ps | 37.4 ps | 38.2 ps |
| Arrivals at the regional gates | within 20 ps | 4.1 ps at SS, 3.9 ps at FF | 3.7 ps at SS, 3.5 ps at FF |
| Regional-gate enable setup against own gate | met | +58.6 ps worst at SS (vc) | +41.9 ps worst at SS (vc) |
| Flops behind a gate whose enable can fall | at least 85% | 98.3% (10,821 of 11,010) | 98.3% (10,821 of 11,004) |
| SLVT share of cells | at most 32% | 0% (LVT and RVT only) | 0% |
| Static IR drop per rail | at most 3% | 1.11% | 1.22% |
| Die area (frozen outline) | at most 31,200 um2 | 31,183.1 um2, ports, pins, pin order and outline unchanged from release 1.3 | 31,183.1 um2 |
| Coverage of lines and branches | 90% | 99.77% and 99.42% | 99.77% and 99.40% |
| Mutants caught, overall and control | 85% and 70% | 100% and 95% | 100% and 90% |
| DRC and LVS | clean | no marker, no open or short | no marker, no open or short |

| Goal | Limit | Release 2.2 (run r25) | Release 2.1 (run r24) |
|---|---|---|---|
| Hold cells (`make cell-breakdown`) | at most 4,000 | 3,625 | 3,620 |
| Cell area without taps | at most 10,000 um2 | 9,797.3 um2 | 9,781.5 um2 |
| Workload power at TT, whole `workload` run | at most 70.68 mW | 64.94 mW (535.6 nJ over 8,247 ns) | 70.37 mW |
| Setup at SS, both modes | at least +10 ps | func +25.8 ps, shift +2,582.9 ps | +20.6 and +2,594.3 ps |
| Hold at FF, both modes | at least +5 ps | func +10.0 ps, shift +10.0 ps | +10.1 and +10.1 ps |
| Register-port inputs with ideal edges, hold at FF (`make port-edges`) | met | +12.8 ps (`mgmt_wdata[21]`) | +18.4 ps (`mgmt_addr[5]`) |
| Own hold against sign-off where recovery acted (`make hold-causes`) | within each endpoint's band | 78 endpoints, nearest 0.5 ps against 7 ps | 59 endpoints, at most 3.9 ps against 13 ps |

The workload's power fell because the run is longer, not because the design draws less:
the same 9,844 headers now take 9,288 cycles against 7,963 (checked by running release
2.1's bench on its own RTL), since every register access of the programming and
read-back phases has a low phase three edges longer. The added cycles are mostly idle.

`runs/signoff.csv` holds the recorded figures of run r25 and `runs/r25-release.rst` the
release run with its excerpts.

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/units.rst`), the
  floorplan, clock and integration guides (`doc/floorplan.rst`, `doc/clocking.rst`,
  `doc/integration.rst`), and the design review table (`doc/design_review.rst`, R1 to
  R14, S1 to S7, E1 to E5, F1 to F5, G1 to G4, H1 to H6 and J1 to J5).
- Protocol models of the messages, with the register port sampled as a level, and of
  the lane pipeline with the reservations (`protocol/`, `make model`: 44 passed, 0
  failed in 5 min 7 s on this machine, the older rules' variants failing as expected).
- Release 2.2's RTL (`rtl/`), the reference model (`model/`) and the self-checking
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

Open: nothing. `signoff/pending` is empty, and no locked limit was found to misstate
the requirements.

Weaknesses seen:
- The bench's twelve runs take about 37 to 47 s together (seed 1, four at a time), above
  the 40 s that keep the sign-off's gate-level and mutant checks quick. `core_reset`
  grew from 37,698 to 61,504 cycles with the replay phases, and every run that programs
  registers grew with the longer low phase.
- For a core reset 33 to 35 cycles after the request, the replay phases also accept an
  acknowledge that falls as usual with the register at its reset value, which the
  interface page allows for a reset in the four quiet edges; in run r25 every one of
  those writes was performed again.
- Two of the new bench phases pass on release 2.0's RTL too (two sub-queues of one lane
  on one counter, and a slot miss that meets a first miss), since release 2.0's one slot
  per class already behaves as required there; the protocol models show release 2.0's
  faults (`lane_stalled_sub_queue`, `lane_slow_egress_2_0`, `lane_route_group_2_0`).
- A slot moves only at a credit miss. A route-group head that launches on its new member
  at the first try leaves its old hold in place until the timeout, up to 512 cycles,
  during which other lanes take only the credits above one of the old counter.
- The frozen outline was sized for the RTL at freeze (8,093 um2 of cells at 54%).
  Release 2.2's netlist starts higher in it, because the reservations grew by about
  200 um2 at synthesis. The utilization check holds the outline to the RTL-freeze
  figures and reports the current start without judging it.
- The sign-off's bench runs without the synchronizer model, which its coverage and
  design checks cannot take. The extra edge is run by `make bench-late` in
  `mgmt_reset` (4 seeds) and `core_reset` (16 seeds). Gate-level runs have no model.
  Release 2.1's and 2.2's benches were not run in the four-state simulator.
- The bench cannot see when a core reset takes hold or when a repeated access ends,
  and a read performed once more leaves nothing at the ports (`tb/README.rst`, section
  Limits of the checks). A request raised while `mgmt_ack` is still high is not tested.
- The replay relies on the clear outlasting three `clk_mgmt` cycles; the message model
  deadlocks with two (`messages_replay_margin_2`).
- With two slots granted in a quarter of cycles a lane lost up to 18 last credits in a
  row in run r25's bench (`bench_slot_quarter_lost_unchecked`), each wait within the bound, because a holder that passes the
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
