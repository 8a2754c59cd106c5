Didim-PBR design review
=======================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan later added cases S1 to S6, the review of the change after
release 1.0 added E1 to E5, and the review of the hold and repair cell recovery
(release 1.2) added F1 to F5, the review of the register port's change after its
own reset (release 1.3) added G1 to G4, and the review of the revision that closes
the register-port and reservation rows (release 2.0) added H1 to H6, and the review of the slot per sub-queue
(release 2.1) added J1 to J5. Every finding below was checked
against the plan and the kit's views, and the plan was changed as the Fix column
says. No requirement was eased. The last column names the bench run, model or flow
run that covers the case, and says where it does not pass yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A header waits in V0 for a credit while the bank read behind it has no register to land in, and the kit's bank model drives X while idle, so the next header is misrouted. Stopping the reads from the credit decision would put a re-arbitration into the one-cycle credit loop.
     - high
     - Every macro read lands in a register that always captures. Reads issue against a registered count of free skid places, and nothing stalls after the bank read. The lower half is read as the header enters V0.
     - Lane model; bench run ``test=bank_conflict``; project macro models
   * - R2
     - A Req header without credit waits in V0 with two NDR headers behind it in the lane. The fabric deadlocks if the Req credits depend on the NDR completions.
     - high
     - A header that misses its credit or slot is withdrawn at once. Nothing waits in V0.
     - Lane model (deadlock); bench run ``test=starve``
   * - R3
     - After a withdrawal the starved sub-queue returns to V0 every few cycles and squashes the lane again, so the other class gets about 0.14 headers per cycle.
     - medium
     - A withdrawn sub-queue is left out of the pick for 16 cycles.
     - Bench run ``test=starve`` (rate of the other class)
   * - R4
     - A lane that misses on a counter backs off, while another lane streams to it and takes every credit as it returns.
     - medium
     - The first lane to miss reserves the counter; other lanes spend only credits above one until the holder spends or 256 cycles pass.
     - Lane model (starvation; the bound with late reservation changes is open); bench run ``test=starve``
   * - R5
     - Two wire stages after X0 would make the latency 13 cycles, and extra stages would push the upstream credit loop past 16 entries.
     - medium
     - Latency counts to the crossbar's capture at edge 11; one spare stage at most; the upstream loop stays at 16 cycles or less (13 as built).
     - ``FIGURE latency_cycles`` in ``test=workload``; bench run ``test=single_subqueue``
   * - R6
     - Four UIO headers that resolve to one group with equal congestion all take the same registered best member, so one egress port takes all four.
     - medium
     - Each group registers the mask of its least congested members, and each lane picks from it by rotation on its lane number and a free-running count.
     - Bench run ``test=route_group``
   * - R7
     - At power-up nothing is pending, so every regional gate stays closed during reset and synchronous reset never reaches the counters and valid bits.
     - high
     - The synchronized core reset and the table clear hold every regional enable high.
     - Four-state reset check (``make xcheck``); bench run ``test=core_reset``
   * - R8
     - After reset the link is up but the queue is empty, so the port region stays stopped and never advertises its credits. Map writes to a port whose link is down are lost, and a DRT read of an idle table is never answered.
     - high
     - Port enables include credits owed and pending register accesses; the table enable includes register accesses.
     - Bench run ``test=link``
   * - R9
     - A register-port reset lands during a DRT write that waits on a busy bank. The next request is answered with the old write's completion.
     - medium
     - The core raises done only if the request is still high and has not fallen during the access.
     - Message model; bench run ``test=mgmt_reset``
   * - R10
     - A core reset in mid-traffic leaves the port controller with old credits plus new ones, and the crossbar never returns credits for cleared counters.
     - high
     - Registered ``ready`` outputs, low during reset and the clear. Neighbours drop their credit state when ``ready`` falls. Inputs are ignored while ``ready`` is low.
     - Bench run ``test=core_reset``
   * - R11
     - The port registers are about 15% of the flops. Kept on always-enabled gates they cap the gated share below 85%, and counting tied-on gates would meet the target without gating anything.
     - high
     - Wide port data registers load through gates enabled by their own valid. Only gates whose enable can fall count.
     - ``make gated-share``: 98.4% on the placed layout of run r03
   * - R12
     - An ASAP7 gate whose enable or test enable is held at 1 passes no edge in the timer, so always-on registers, and every register in shift mode, would be untimed.
     - medium
     - The always-on gate's enable comes from a register set by reset. The flow leaves ``scan_en`` free; the sign-off modes hold it by case analysis.
     - Flow check for unconstrained endpoints; early sign-off in both modes (run r02)
   * - R13
     - The north band would hold most of the cells around the credit loop while the south band stood mostly empty, and the east bank pair blocked the planned register-port pins.
     - medium
     - The RGT's congestion logic moves to the south band with its own copy of the member lists; the register port and its pins move to the north-east.
     - Per-band density at the first placement (run r02: south 40%, middle 33%, north 50%); the group masks still sit in the north band, open
   * - R14
     - The kit's 128x64 model is single-port and its 256x64 model ORs write data, so the clear and the read-modify-write cannot pass in simulation.
     - medium
     - The project writes its own models of both macros from their Liberty and LEF views.
     - Every bench run; gate-level runs
   * - S1
     - A link that drops and returns gets one credit per free entry again while the controller still holds its old credits, so the controller holds 32 and overwrites a header.
     - high
     - The controller zeroes its credits when the link falls and ignores returns while it is low; the link stays low 4 cycles or more; the block returns credits only to ports whose link is up.
     - Message model; bench run ``test=link``
   * - S2
     - The reset synchronizer clears asynchronously, so its output can fall just before a clock edge. Some synchronous-reset flops see it and others don't, and outputs to neighbours can go metastable.
     - high
     - Both reset synchronizers are plain two-flop synchronizers with no asynchronous clear, so the internal reset changes only on clock edges.
     - Structure of ``pbr_reset_sync``; crossings check of run r04 (passed)
   * - S3
     - With one reservation per lane, a lane whose Req header holds a reservation on a starved egress cannot reserve another counter for its DRS header, and a streaming lane re-reserves that counter every time, so the DRS header never launches.
     - high
     - One reservation slot per lane and class, and a lane that misses a reserved counter waits for it and inherits the reservation in rotation.
     - Lane model (the case as given); bench run ``test=starve``
   * - S4
     - A group shrinks by a register write. For one cycle the mask from the old list is applied to the new list, and a UIO header goes to a port in neither.
     - medium
     - The select's copy of the list changes one edge after the copy that feeds the masks, so list, count and mask change together.
     - Bench run ``test=route_group``
   * - S5
     - A two-place skid counted from issue to grant gives each lane two headers in three cycles, 2.67 per cycle for four lanes.
     - high
     - Four places, counted from issue until one cycle after the grant, which sustains one header per cycle.
     - Lane model; ``FIGURE headers_per_cycle`` in ``test=workload``
   * - S6
     - Lanes keep one bank busy every cycle, so a register read of that bank is never granted and the register port hangs.
     - medium
     - The 8-cycle waiting limit applies to every register-port bank access, reads and both cycles of a read-modify-write.
     - Bench run ``test=mgmt_reset`` (bounded read under traffic)
   * - S7
     - ``rst_mgmt_n`` falls with a read in flight and the request lowered. The read's done reaches the register port in the two edges before the synchronized reset takes hold and raises ``mgmt_ack`` after the request fell, and a request raised in the first cycle after the reset finds ``mgmt_ack`` still high with the old result.
     - high
     - ``mgmt_ack`` rises only on a done that arrives while the request is registered high and falls with the request, and each done answers one request: the next acknowledge waits until done has been seen low.
     - Bench run ``test=mgmt_reset`` (short-reset phase)
   * - E1
     - ``clk_core`` at 40 ns, ``clk_mgmt`` at 4 ns. After an acknowledged read the host lowers the request, holds ``rst_mgmt_n`` for two edges and raises a write in the first cycle after. The request is low for 16 ns and the core misses it, so its done stays high and the write is never acknowledged. With the reset during a running read, the core finishes it with done high and the write is answered with the read's result.
     - high
     - The core's synchronized request returns to ``clk_mgmt`` through a second two-flop synchronizer as an echo. The request register rises only while the echo and the synchronized done are low, and ``mgmt_ack`` falls only when the request, the done and the echo are all low. The design differs from the plan's estimate in two points, and the interface page follows the design: the low phase grows by 2 ``clk_mgmt`` edges and 3 to 4 ``clk_core`` edges (4 when the core's register logic has stopped its clock), and after a ``rst_mgmt_n`` of two edges the last access's ``mgmt_ack`` can still be high for one cycle, so the host waits for it to fall as usual.
     - Message model runs ``messages_1_0_stall`` and ``messages_1_0_mgmt_reset`` (release 1.0's rule, fail) and ``messages_register`` (pass); bench run ``test=mgmt_reset``, ratio phases at 5 ns and 40 ns, ``rst_mgmt_n`` in each phase with an access in the first allowed cycle after
   * - E2
     - A request is held through a core reset at a 40 ns core. After the clear the core performs the read again. The host lowers the request, the synchronized done is already low, so ``mgmt_ack`` falls at once and the next write is raised 8 ns later. The core misses the low phase and the write is answered with the read's result.
     - high
     - The echo of E1, for which the acknowledge waits.
     - Message model run ``messages_1_0_core_reset`` (fails); bench run ``test=mgmt_reset``, ratio phases at 5 ns and 40 ns, request held through a core reset
   * - E3
     - The data and error registers sit behind clock gates whose enable reads ``mgmt_ack`` and the request. Splicing only their next-state nets leaves the gates open while the acknowledge is held, so the 33 registers reload each edge, and a core reset in that window zeroes ``mgmt_rdata`` while ``mgmt_ack`` is high.
     - medium
     - The ECO takes the changed cones from the resynthesized RTL at both the registers' data pins and their clock gates' enables (two gates on the register-port side, two on the core's result).
     - Equivalence of the ECO netlist with the patched RTL (sign-off checks ``equiv`` and ``rtl``); bench run ``test=mgmt_reset``, ratio phases, core reset while the acknowledge is held
   * - E4
     - The message model moved the request as ordered messages that the core always took, and already lowered the acknowledge on the done level, so it could not show release 1.0's stall. A ``clk_mgmt`` reset there waited for the core.
     - medium
     - The core samples the request as a level at its own edges. Release 1.0's rule stays as a failing variant, and the reset guard is gone.
     - ``make model``: the three release 1.0 runs fail as expected and ``messages_register`` passes
   * - E5
     - A core reset takes hold in the cycle after the core's done rises. The ``clk_mgmt`` synchronizer can still catch the done, and ``mgmt_ack`` rises with the result registers already cleared, so a read returns 0 (about one time in five at 888 ps).
     - high
     - The core's result registers have no reset, so a done raised before a core reset is answered with its own result.
     - Message model run ``messages_result_reset`` (a reset that clears the result, fails); bench run ``test=mgmt_reset``, ratio phases at 0.888, 5 and 40 ns, core reset swept around the done
   * - F1
     - Hold recovery removes cells down to the routed repair's 5 ps at FF, which is also the floor. Rerouting, power recovery, fill and the sign-off's extraction then move hold again (one added load in ECO 1 took shift hold at FF from +12.0 to +7.2 ps), and the flow's own timing has differed from the sign-off's by 5 to 7.8 ps in setup. Thousands of endpoints at 5 to 6 ps fail together on a 1 ps shift, with no allowance left for coupling.
     - high
     - Power recovery runs before hold recovery. The own timing was compared with the sign-off's endpoint by endpoint on release 1.1: it read up to 8.6 ps more hold slack at FF, and at most 3.7 ps more at the endpoints with under 30 ps. Hold recovery removes a cell only where FF hold in both modes stays at or above the 5 ps margin plus a 10 ps band (the 8.6 ps and an allowance for coupling) plus 1 ps, each cell charged its delay and a tenth more. The routed hold repair runs after the last change, to the margin plus a 5 ps band, and pads only the endpoints under it. Each stage was accepted on the sign-off's figures.
     - Own against sign-off hold per endpoint on release 1.1 (run r12, ``make hold-causes``); sign-off timing of the recovered layout at SS, TT and FF in both modes, with goals on hold at FF (runs r13 and r14)
   * - F2
     - Restitching every chain in clock-arrival order makes a chain visit about 110 leaves in arrival order rather than place order, with hops of about 45 um. Each SI pin sits on the flop's functional QN net, and a 45 um hop adds about 50 ps to an SDFHx1 at SS, against a setup floor 1.6 ps below release 1.1's slack. At FF a hop needs no hold cell below about 24 ps of capture-minus-launch arrival, while the FF skew over all sinks is 29.4 ps.
     - medium
     - The stitch by location stays. After the tree, only a hop beyond 24 ps at FF is reordered, by swapping its late flop with the next, where the three new hops keep the bound, run straight from QN to SI and are at most 15 um long. No buffer is added. Release 1.1 had no hop beyond the bound; its scan-input hold cells were padding from repair on estimated wires.
     - Scan hops at FF on release 1.1 (run r12); the reorder's count in the clock tree log; scan flush through every chain (``make scan-flush``); shift hold and functional setup at sign-off; hold cells by class (``make cell-breakdown``, run r14)
   * - F3
     - Register copies in the RTL become scan flops that must join a chain, so chain lengths cannot stay fixed. The equivalence checker pairs registers one to one and cannot prove copies equal to release 1.1's RTL. At 0.365 um2 per SDFHx1, 142 copies use up the area room.
     - medium
     - Placement and buffering came first and were enough: the setup-repair cells were traced to their drivers (run r12), and power recovery on the routed layout takes back the slack that they no longer need. No RTL change was made, so the RTL is release 1.1's and no register was copied.
     - Setup-repair cells by unit, driver and path class (``make power-by-class``, run r12); sign-off checks ``equiv`` and ``rtl`` against release 1.1's RTL; cell breakdown (run r14)
   * - F4
     - Removing 4,278 hold cells frees about 355 um2, against the 406 um2 that 9,800 um2 needs. Runs r07 to r09 saved 0.7 mW in all while removing 4,938 hold cells, 485 setup-repair cells and most of the ``scan_en`` tree, so hold cells alone give at most about 0.54 mW of the 0.7 mW target.
     - medium
     - Each target was budgeted by lever from release 1.1's area and workload power by cell class, with a reserve for the cells that the plan adds (run r12). The targets stand.
     - The budget in run r12; cell breakdown and power by class on the recovered layout (run r14)
   * - F5
     - Hold recovery asks only that setup stays met, and power recovery works on paths with setup slack. One LVT-to-RVT swap of a BUFx2 at SS adds 8.4 ps, so a path at +14 ps ends at +5.6 ps, below the +10 ps floor, while "having slack".
     - medium
     - Power recovery gives back only slack above a floor of 20 ps of own setup slack at SS, delay cells replace hold buffers only on paths with 80 ps of own setup slack, and the routed repair after the last change keeps setup. The sign-off configuration has goals on setup at SS and hold at FF in both modes.
     - Sign-off timing of the recovered layout; goals ``setup_slack_*_SS_ns`` at least 0.010 and ``hold_slack_*_FF_ns`` at least 0.005 (runs r13 and r14)
   * - G1
     - ``clk_core`` at 40 ns, ``clk_mgmt`` at 4 ns. A one-edge ``rst_mgmt_n`` takes hold while the core finishes a write, with the request and echo high, so the request falls and a flag that clears on the request and echo alone clears at once. The core raises ``done_q`` at the edge at which ``request_sync`` falls. The echo synchronizer takes the fall one edge before the done synchronizer takes the rise, a read registers in that edge, and ``mgmt_ack`` rises with the write's result. The same holds at 5 ns.
     - high
     - The abandoned flag clears only at an edge that sees the request, the echo and the synchronized done all low, and that edge takes no request, since the flag still holds the request register there.
     - Message model with the done and echo synchronizers resolving independently: the first draft fails with the older result (``messages_first_draft``) and the shipped rule without its power-up drop passes (``messages_no_drop``); the shipped rule with the drop fails for another cause (G4, open); bench run ``test=mgmt_reset`` of ECO 2's patch, one-edge resets next to the acknowledge at 5 and 40 ns with a read in the first cycle after (the simulation resolves both synchronizers at the same edge, so the late done itself is shown by the model only)
   * - G2
     - The spare flops sit on ``clk_core`` chains. Moved to ``clk_mgmt`` in place, the floorplan check reports a chain holding a flop clocked from ``clk_mgmt``, and about 100 um of clock wire (about 37 ps) breaks shift hold against the hop's 24 ps. Closed out of their chains, both the floorplan check and the scan flush fail on scan flops on no chain. The specification keeps synchronizer flops out of every chain.
     - high
     - Each reclocked flop leaves its ``clk_core`` chain, which is closed around it by metal, and joins chain 8 by metal. The three flops hang on the ``clk_mgmt`` root net beside the register port's clock gates, one BUFx12f ahead of the leaf's flops (56 ps at SS, 29 ps at FF), and the hop into them starts through 139 um of wire, so no spare buffer is needed on the clock. The two synchronizer stages sit on chain 8 as a stated exception to the scan rule, the first feeding only the second. Every clock-tree change is listed under the ECO configuration's ``except``.
     - Floorplan check and scan flush on the ECO layout (``make eco-checks``); shift hold at FF and the frozen clock tree in the ECO sign-off (``didim_pbr_eco2``)
   * - G3
     - An INVx1, NOR2x1 or SDFHx1 output reaches the 320 ps transition limit at SS near 22 fF, about 80 um of wire with pin loads. The table and port3 groups lie about 95 to 105 um from the register-port logic, and a second x1 gate fed by such a slew goes over. Together they hold four BUFx2, against about eight nets of that length.
     - medium
     - The nets and their transitions were counted before any layout change, on placement estimates (run r15). An x1 driver with nothing else on it reached about 100 um there (297 to 313 ps), so the request copy comes from a dead inverter, chain 8's hop from the BUFx2 already on it, idle from the dead OA211x2, and the three nets back to the register port from the four BUFx2 of the port3 and port2 groups. Routed and extracted, the worst touched net is 219 ps.
     - Feasibility record (run r15, ``make eco-feasibility``); the sign-off's slew, capacitance and fanout checks on the ECO layout
   * - G4
     - The message model lets the table clear end at any step. With the new power-up rule it finds a core starting on a stale ``request_sync`` after a clear shorter than two core edges, which the 256-cycle clear rules out. One core-edge rule also moves ``done`` and ``request_sync`` together, so no ``clk_mgmt`` edge can see one without the other, and G1 cannot be shown.
     - medium
     - The model's clear ends no earlier than two core edges after the register port has seen the core leave reset, and the done and echo synchronizers each take the old or the new value at an edge that coincides with a core edge.
     - ``make model``: release 1.2's rule fails with the mixed capture (``messages_address_1_2``), the first draft with G1's older result, and the rule without the power-up drop passes. Closed in release 2.0: the second stage of the core's request synchronizer is held clear until the table clear ends, so the core never holds a request that the port drops, and the rule with the drop passes ``messages_register`` and ``messages_address``, while release 1.3's core fails them (``messages_register_1_3``, ``messages_address_1_3``).
   * - H1
     - Port 0 has two Req sub-queues. Head A goes to an egress port whose link is down, head B to egress 9, which port 1 streams to with a credit every 50 cycles. A reserves the dead counter and, with a timer that restarts on every ask, keeps the lane's one Req slot for ever. B can neither reserve nor wait and takes only credits above one, which port 1 always spends first.
     - high
     - A reservation passes on or is released at its age (768 to 1,024 cycles) whatever its holder does, and with nobody waiting its slot is barred from that counter for up to 256 cycles, so that B reserves first. The age alone was not enough: B reserved only when its miss came first after the age and took 0 to 7 of 164 credits in the bench. Release 2.1 replaces the age and the bar with one slot per sub-queue (J1 to J5): A's slot keeps the dead counter, B reserves or waits through its own slot, and every miss gets a place, so B's losses are bounded in credits.
     - Lane model: ``lane_stalled_neighbour`` (release 2.1's rule, a dead sub-queue beside a streaming one) passes, and ``lane_stalled_sub_queue`` (release 2.0's age and bar) fails as expected; bench run ``test=shared_counter``, phase with one egress port down beside a streaming sub-queue of the same class, which checks the full bound
   * - H2
     - Lanes 0, 1 and 2 compete for a counter that gets a credit every 150 cycles. Lane 1 holds it and then gets no crossbar slot. If a slot miss restarts the timer, it keeps the reservation without limit, one credit stays idle for it, and the other credits go to whichever of lanes 0 and 2 reaches the check first.
     - high
     - A holder that misses for want of a slot while another lane waits passes the reservation to the next waiter and waits behind it. A slot miss restarts the timer only when nobody waits.
     - Lane model ``lane_three_lanes`` (three lanes, one losing its slots, no bound on slot returns) passes, and ``lane_slot_miss_1_3`` (a slot miss that only restarts the timer) fails with an idle credit; bench run ``test=shared_counter``, phase with three lanes of which one loses its slots
   * - H3
     - The plan's bound counted every credit that other lanes spend while a lane waits. The crossbar may return four credits to one counter in one cycle, and a third lane then spends three of them, each above one, while the waiting lane is in back-off.
     - medium
     - The bound counts takes of a counter's last credit while a lane waits, as the lane model checks it. Credits above one may go to any lane, and burst returns are allowed.
     - Lane model with burst returns (every credit-scope run); bench run ``test=shared_counter``, phase with burst returns
   * - H4
     - Applying reservation changes in the check's own cycle hangs three to five gates after the grant, which cannot keep +10 ps of setup at SS. The late-rule model runs for two and three lanes took 6 and 9 minutes.
     - medium
     - The registered events are forwarded into the next check's holder select, beside the counter read, as spends are; the holders of each event's counter are registered from the check's own holder select. The lane model runs two and three lanes within five minutes each and four lanes cut down.
     - Placement timing of the loop with and without the forward, and the synthesis area it costs (run r18); ``make model`` times in the protocol guide; setup at SS in the release run
   * - H5
     - A random extra edge on the done synchronizer makes ``mgmt_ack`` rise at the fourth ``clk_mgmt`` edge after done at a 40 ns core, and at 888 ps an extra edge on the done or echo gives a low phase of 4 edges against the page's 3. Exact-edge checks then fail the correct rule.
     - medium
     - The interface page's edge counts gain one edge per synchronizer on the path, and the synchronizer's simulation model takes a random extra edge per transition under ``+sync_extra_edge``, on in the register-port runs.
     - ``make bench-late``: bench runs ``test=mgmt_reset`` (ratio phases at 0.888, 5 and 40 ns, four seeds) and ``test=core_reset`` (sixteen seeds) with the synchronizer model and ``+sync_extra_edge``; the sign-off's bench runs it without the model, which its coverage and design checks cannot take (``tb/README.rst``)
   * - H6
     - A core reset of 4 cycles at 888 ps is over before the port sees it, so after the fix a request that the host lowers then is held through the whole clear and the read is performed again. ``mgmt_ack`` falls about 64 edges after the request.
     - low
     - The interface page states the case. Only the synchronizer's second stage takes the new clear, so no logic sits ahead of it.
     - Message model with the short core reset (``messages_register``, ``messages_address``); bench case of an acknowledged access followed by a core reset of 4 cycles at 0.888 ns in the ratio phases of ``test=mgmt_reset``; with the extra edge, the port can also miss a reset shorter than two ``clk_mgmt`` cycles, which the access phase of ``test=core_reset`` meets with a 6-cycle reset (``make bench-late``, seeds 7, 9, 11 and 14)
   * - J1
     - Lane 0's up-VC DRS head turns down onto counter K (egress 9, DRS, down) and reserves it in its slot. Lane 0's down-VC DRS head then misses on K, finds no other lane holding it and reserves K too. Lane 1 waits. The up-VC head spends and passes its hold to lane 1, so lane 1 and lane 0 both hold K. One credit returns, both are granted, the count goes below zero and the egress buffer is overrun.
     - high
     - The lane stays the holder. A head whose counter another slot of its own lane holds or waits for takes no slot and spends or waits through that slot, so two slots of one lane never name one counter.
     - Lane model ``lane_shared_counter`` (both of lane 0's sub-queues of one class on one counter, with the invariant that two slots of a lane never name one counter) passes, and ``lane_own_slot_match`` (a miss that looks only at its own slot) fails; bench run ``test=shared_counter``, phase ``shared_subqueues`` (no launch beyond the returned credits, the bound). Release 2.0's one slot per class passes that phase too.
   * - J2
     - Release 2.0 matches a check's events to the holder by lane. With two slots per class, lane 0 holds K1 (up) and K2 (down). Lane 0's K1 head misses its crossbar slot at the check where lane 1 first misses on K2. The K1 slot's waiter search finds lane 1 and passes K1's hold to a slot whose target is K2, so two lanes hold K2.
     - high
     - Every event is matched to the slot that holds or waits for the counter: the check registers, per slot, which slots hold each lane's counter and whether the lane's own slots name it.
     - Bench run ``test=shared_counter``, phase ``two_counters`` (lane 1's first miss one cycle before, at and after lane 0's slot miss; lane 0 keeps both counters, and the bound on both), which fails on release 2.0's RTL
   * - J3
     - Egress 5 is down, lane 1's head holds D5 and keeps restarting, and lane 0's head waits for D5. The table is rewritten and lane 0's head now goes to egress 6, but its slot still waits for D5, so its misses on K6 get no place and lane 2 takes every last credit of K6 while egress 5 stays down.
     - high
     - A slot follows its head: a miss on a counter other than the slot's target frees the slot (a hold passes, a wait is dropped) and takes a place on the new counter in the same event.
     - Lane model ``lane_route_group`` and ``lane_route_group_returns`` (a route-group head that picks another member at each retry) pass, and ``lane_slot_stays`` and ``lane_route_group_2_0`` fail; bench run ``test=shared_counter``, phase ``moved_head`` (a table write moves a waiting head off a counter whose egress is down to a streamed one), which fails on release 2.0's RTL
   * - J4
     - Three fan-ins on the holder-to-launch path double (waiter search, passes into a slot, holder select), which at about 8.7 ps per cell at SS would take about 26 ps from that path.
     - medium
     - The compares between the stored targets of slots in different lanes are registered a cycle ahead, the place and the move of each miss start from the check's registered slot names, and a pass starts from its cause without the waiter search. Each loop path is held to its own baseline, a placement of release 2.0's committed RTL with the same flow and threads.
     - Run r23: at placement the loop paths keep 81.1, 73.7 and 46.1 ps against release 2.0's 68.0, 63.3 and 44.9 ps (``make loop``); setup at SS in the release run
   * - J5
     - Sixteen more slots with their own timers would take the cell area to about 9,950 to 10,080 um2 and the always-clocked flops up by about 200. A timeout from a shared tick ends 256 to 512 cycles after the last restart, which a bench that expects 256 would fail.
     - medium
     - The timeout counts a shared 256-cycle tick with one flag per slot, so the slots hold 471 registers against release 2.0's 386. The area goal is 10,000 um2, confirmed by a trial synthesis before layout. The specification and the bench state 257 to 512 cycles.
     - Run r23 (synthesis by unit, 552.1 um2 for the reservations; trial layout 9,781.5 um2, 70.37 mW); bench run ``test=starve`` (a holder that stops asking loses its reservation 257 to 512 cycles after its last miss); the release run's area and power goals
