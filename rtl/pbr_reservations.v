// Egress counter reservations
module pbr_reservations (
    input  wire         clk_vc,
    input  wire         reset,
    input  wire [31:0]  lane_counter,
    input  wire [15:0]  lane_share,
    input  wire [1:0]   first_lane,
    input  wire [3:0]   lane_request,
    input  wire [3:0]   lane_grant,
    input  wire [3:0]   lane_slot_miss,
    input  wire [3:0]   lane_arrival,
    input  wire [31:0]  event_counter,
    input  wire [3:0]   event_arrival,
    output wire [15:0]  lane_holder,
    output wire         busy
);

// Slot 8*lane + 2*class + arrival VC belongs to one sub-queue. It is free,
// holds the counter in its target, or waits for that counter. A target is the
// counter's port and VC, since the slot gives the class.
reg [31:0] hold_q;
reg [31:0] wait_q;
reg [191:0] target_q;
reg [31:0] ticked_q;
reg [7:0] tick_q;
reg tick;

// stored targets of slots of one class in different lanes, compared a cycle ahead
reg [95:0] same_q;

// bit of same_q that compares slots a and b
function integer same_bit;
    input integer a;
    input integer b;
    integer low;
    integer high;
    integer lanes;
    begin
        low = (a < b) ? a : b;
        high = (a < b) ? b : a;
        if (low / 8 == 0)
            lanes = high / 8 - 1;
        else if (low / 8 == 1)
            lanes = high / 8 + 1;
        else
            lanes = 5;
        same_bit = 24*((low % 8) / 2) + 4*lanes + 2*(low % 2) + high % 2;
    end
endfunction

// events of the last check
// The events are applied at the next edge, which keeps the slot update off the
// credit loop. The next check sees them through the forward below.
reg [3:0] miss_q;
reg [3:0] lane_unnamed_q;
reg [7:0] own_unnamed_q;
reg [3:0] slot_miss_q;
reg [3:0] spend_q;
reg [31:0] event_holder_q;
reg [7:0] event_own_q;
reg [15:0] event_share_q;
reg [1:0] event_first_q;

wire [15:0] lane_class;
wire [23:0] lane_target;
wire [15:0] event_class;
wire [23:0] event_target;

// slots after the last check's events
reg [31:0] hold_next;
reg [31:0] wait_next;
reg [31:0] taken;

genvar lane;
genvar other;
genvar vc;

generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
        assign lane_class[4*lane +: 4] = 4'b0001 << lane_counter[8*lane + 1 +: 2];
        assign lane_target[6*lane +: 6] = {lane_counter[8*lane + 3 +: 5], lane_counter[8*lane]};
        assign event_class[4*lane +: 4] = 4'b0001 << event_counter[8*lane + 1 +: 2];
        assign event_target[6*lane +: 6] = {event_counter[8*lane + 3 +: 5], event_counter[8*lane]};
    end
endgenerate

// slots of every lane that hold each lane's counter
// The check compares its counter with each slot's stored target and with the
// target that the last check's events write, and the forwarded slot state
// picks between them, so the forward runs beside the compare.
wire [31:0] held_now;
wire [7:0] own_now;

generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : checks
        for (other = 0; other < 4; other = other + 1) begin : others
            wire event_match = event_target[6*other +: 6] == lane_target[6*lane +: 6];

            for (vc = 0; vc < 2; vc = vc + 1) begin : vcs
                wire [3:0] held_class;
                wire [3:0] named_class;
                genvar class_id;
                wire [5:0] stored_target = target_q[6*(8*other + vc) + 12*lane_counter[8*lane + 1 +: 2] +: 6];
                wire stored_match = stored_target == lane_target[6*lane +: 6];

                for (class_id = 0; class_id < 4; class_id = class_id + 1) begin : classes
                    localparam integer SLOT = 8*other + 2*class_id + vc;
                    wire match = taken[SLOT] ? event_match : stored_match;

                    assign held_class[class_id] = lane_class[4*lane + class_id] & hold_next[SLOT] & match;
                    assign named_class[class_id] = lane_class[4*lane + class_id] & (hold_next[SLOT] | wait_next[SLOT])
                                                 & match;
                end

                assign held_now[8*lane + 2*other + vc] = |held_class;
                if (other == lane) begin : own
                    assign own_now[2*lane + vc] = |named_class;
                end
            end

            assign lane_holder[4*lane + other] = held_now[8*lane + 2*other] | held_now[8*lane + 2*other + 1];
        end
    end
endgenerate

// capture the check's events
// Whether a miss would find a slot of its lane naming its counter, and its
// own slot naming it, are taken at the check, so that the slot update starts
// from registers and the grant drives no more than the miss and the spend.
reg [7:0] unnamed_now;
integer missed;

always @* begin
    for (missed = 0; missed < 8; missed = missed + 1)
        unnamed_now[missed] = (lane_arrival[missed / 2] == missed[0]) & ~own_now[missed];
end

always @(posedge clk_vc) begin
    if (reset) begin
        miss_q <= 4'd0;
        slot_miss_q <= 4'd0;
        spend_q <= 4'd0;
    end else begin
        miss_q <= lane_request & ~lane_grant;
        slot_miss_q <= lane_slot_miss;
        spend_q <= lane_grant;
    end
end

always @(posedge clk_vc) begin
    lane_unnamed_q <= ~{own_now[7] | own_now[6], own_now[5] | own_now[4], own_now[3] | own_now[2],
                        own_now[1] | own_now[0]};
    own_unnamed_q <= unnamed_now;
end

// A miss that finds no slot of its lane naming its counter takes a place, and
// a miss that does not find its own slot naming it moves that slot.
wire [3:0] new_place = miss_q & lane_unnamed_q;
wire [7:0] own_moved = {{2{miss_q[3]}}, {2{miss_q[2]}}, {2{miss_q[1]}}, {2{miss_q[0]}}} & own_unnamed_q;

always @(posedge clk_vc) begin
    event_holder_q <= held_now;
    event_own_q <= own_now;
    event_share_q <= lane_share;
    event_first_q <= first_lane;
end

// whether lane a is served before lane b
function ahead;
    input [1:0] a;
    input [1:0] b;
    input [1:0] first;
    reg [1:0] a_rank;
    reg [1:0] b_rank;
    begin
        a_rank = a - first;
        b_rank = b - first;
        ahead = a_rank < b_rank;
    end
endfunction

// place of each lane's event
// A head acts through the slot of its lane that names its counter, its own
// or the other sub-queue's of its class. A miss that finds neither takes a
// place in its own slot: the first lane in rotation to miss on a counter that
// nobody holds reserves it, the others wait.
reg [3:0] new_hold;
reg contested;
integer missing;
integer contender;

always @* begin
    for (missing = 0; missing < 4; missing = missing + 1) begin
        contested = 1'b0;
        for (contender = 0; contender < 4; contender = contender + 1) begin
            if (contender != missing && ahead(contender[1:0], missing[1:0], event_first_q))
                contested = contested | (new_place[contender] & event_share_q[4*missing + contender]);
        end
        new_hold[missing] = new_place[missing] & ~|event_holder_q[8*missing +: 8] & ~contested;
    end
end

// release, pass and restart
// A hold is released on a spend through its slot, when its head misses on
// another counter, or at the second tick after its last restart. It passes to
// the next waiting lane in rotation, if any. A holder that misses its crossbar
// slot while a lane waits passes it on and waits behind it; a credit miss
// through the slot, or a slot miss with nobody waiting, restarts it.
reg [31:0] acts;
reg [31:0] vacate;
reg [31:0] release_slot;
reg [31:0] passed;
reg [31:0] restart;
reg [31:0] requeue;
reg [5:0] candidate;
reg found;
reg expired;
reg pass_cause;
reg earlier;
integer holder;
integer held_class;
integer held_vc;
integer step;
integer waiter;
integer waiter_vc;
integer slot;
integer waiting_slot;
integer pair;

always @* begin
    for (slot = 0; slot < 32; slot = slot + 1) begin
        acts[slot] = event_class[4*(slot / 8) + (slot % 8) / 2] & event_own_q[2*(slot / 8) + slot % 2];
        vacate[slot] = event_class[4*(slot / 8) + (slot % 8) / 2] & own_moved[2*(slot / 8) + slot % 2];
        taken[slot] = new_place[slot / 8] & event_class[4*(slot / 8) + (slot % 8) / 2]
                    & (event_arrival[slot / 8] == slot[0]);
    end

    passed = 32'd0;
    for (holder = 0; holder < 4; holder = holder + 1) begin
        for (held_class = 0; held_class < 4; held_class = held_class + 1) begin
            for (held_vc = 0; held_vc < 2; held_vc = held_vc + 1) begin
                slot = 8*holder + 2*held_class + held_vc;

                for (step = 1; step < 4; step = step + 1) begin
                    waiter = (holder + step) % 4;
                    for (waiter_vc = 0; waiter_vc < 2; waiter_vc = waiter_vc + 1) begin
                        waiting_slot = 8*waiter + 2*held_class + waiter_vc;
                        pair = 2*(step - 1) + waiter_vc;
                        candidate[pair] = (wait_q[waiting_slot] & same_q[same_bit(slot, waiting_slot)] & ~vacate[waiting_slot])
                                        | (taken[waiting_slot] & event_holder_q[8*waiter + 2*holder + held_vc]);
                    end
                end
                found = |candidate;
                expired = tick & ticked_q[slot];

                restart[slot] = hold_q[slot] & acts[slot] & (miss_q[holder] | (slot_miss_q[holder] & !found));
                requeue[slot] = hold_q[slot] & acts[slot] & slot_miss_q[holder] & found;
                release_slot[slot] = hold_q[slot]
                    & (expired | requeue[slot] | vacate[slot] | (acts[slot] & spend_q[holder]));

                // A pass needs a candidate, so it does not wait for the search.
                pass_cause = hold_q[slot]
                    & (expired | vacate[slot] | (acts[slot] & (spend_q[holder] | slot_miss_q[holder])));

                earlier = 1'b0;
                for (step = 1; step < 4; step = step + 1) begin
                    waiter = (holder + step) % 4;
                    for (waiter_vc = 0; waiter_vc < 2; waiter_vc = waiter_vc + 1) begin
                        waiting_slot = 8*waiter + 2*held_class + waiter_vc;
                        pair = 2*(step - 1) + waiter_vc;
                        if (pass_cause && candidate[pair] && !earlier)
                            passed[waiting_slot] = 1'b1;
                    end
                    earlier = earlier | candidate[2*(step - 1)] | candidate[2*(step - 1) + 1];
                end
            end
        end
    end
end

// forwarded slot state
integer next_slot;

always @* begin
    for (next_slot = 0; next_slot < 32; next_slot = next_slot + 1) begin
        hold_next[next_slot] = (hold_q[next_slot] & ~release_slot[next_slot]) | passed[next_slot]
                             | (taken[next_slot] & new_hold[next_slot / 8]);
        wait_next[next_slot] = ((wait_q[next_slot] & ~vacate[next_slot]) | requeue[next_slot]
                                | (taken[next_slot] & ~new_hold[next_slot / 8]))
                             & ~passed[next_slot];
    end
end

// slot state
always @(posedge clk_vc) begin
    if (reset) begin
        hold_q <= 32'd0;
        wait_q <= 32'd0;
    end else begin
        hold_q <= hold_next;
        wait_q <= wait_next;
    end
end

reg [191:0] target_next;
reg [95:0] same_next;
reg [31:0] fresh;
reg [31:0] ticked_next;
integer entry;
integer compared;

always @* begin
    for (entry = 0; entry < 32; entry = entry + 1) begin
        target_next[6*entry +: 6] = taken[entry] ? event_target[6*(entry / 8) +: 6] : target_q[6*entry +: 6];
        fresh[entry] = restart[entry] | passed[entry] | (taken[entry] & new_hold[entry / 8]);
        ticked_next[entry] = hold_next[entry] & ~fresh[entry] & (ticked_q[entry] | tick);
    end

    for (entry = 0; entry < 32; entry = entry + 1)
        for (compared = 0; compared < 32; compared = compared + 1)
            if (entry / 8 < compared / 8 && (entry % 8) / 2 == (compared % 8) / 2)
                same_next[same_bit(entry, compared)] = target_next[6*entry +: 6] == target_next[6*compared +: 6];
end

always @(posedge clk_vc) begin
    target_q <= target_next;
    same_q <= same_next;
end

// timeout at the second tick without a restart
always @(posedge clk_vc) begin
    if (reset)
        ticked_q <= 32'd0;
    else
        ticked_q <= ticked_next;
end

// free-running tick of the timeout, one cycle in 256
always @(posedge clk_vc) begin
    if (reset) begin
        tick_q <= 8'd0;
        tick <= 1'b0;
    end else begin
        tick_q <= tick_q + 8'd1;
        tick <= tick_q == 8'd254;
    end
end

// Held slots keep the region clocked, so that their timeouts run.
assign busy = |hold_q | |miss_q | |slot_miss_q;

endmodule
