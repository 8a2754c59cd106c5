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
    input  wire [31:0]  event_counter,
    output wire [15:0]  lane_holder,
    output wire         busy
);

// Slot 4*lane + class belongs to one lane and one class. It is free, holds
// the counter in its target, or waits for that counter. A target is the
// counter's port and VC, since the slot gives the class.
reg [15:0] hold_q;
reg [15:0] wait_q;
reg [95:0] target_q;
reg [127:0] timer_q;
reg [31:0] age_q;
reg [7:0] tick_q;

// events of the last check
// The events are applied at the next edge, which keeps the slot update off the
// credit loop. The next check sees them through the forward below.
reg [3:0] miss_q;
reg [3:0] slot_miss_q;
reg [3:0] holder_spend_q;
reg [15:0] event_holder_q;
reg [15:0] event_share_q;
reg [1:0] event_first_q;
wire [15:0] event_class;
wire [23:0] event_target;

wire [15:0] lane_class;
wire [23:0] lane_target;

// The lanes that held each lane's counter at the check are the holders of the
// event's counter now, since the check's counter is the event's and the slots
// have since taken the forwarded state.
wire [15:0] event_holder = event_holder_q;

// slots after the last check's events
reg [15:0] hold_next;
reg [15:0] taken;

genvar lane;
genvar other;
genvar class_id;

generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
        assign lane_class[4*lane +: 4] = 4'b0001 << lane_counter[8*lane + 1 +: 2];
        assign lane_target[6*lane +: 6] = {lane_counter[8*lane + 3 +: 5], lane_counter[8*lane]};
        assign event_class[4*lane +: 4] = 4'b0001 << event_counter[8*lane + 1 +: 2];
        assign event_target[6*lane +: 6] = {event_counter[8*lane + 3 +: 5], event_counter[8*lane]};

        // slots of every lane that hold this lane's counter
        // The check compares its counter with each slot's stored target and with the
        // target that the last check's events write, and the forwarded slot state
        // picks between them, so the forward runs beside the compare.
        for (other = 0; other < 4; other = other + 1) begin : others
            wire [3:0] held_now;
            wire event_match = event_target[6*other +: 6] == lane_target[6*lane +: 6];

            for (class_id = 0; class_id < 4; class_id = class_id + 1) begin : classes
                localparam integer SLOT = 4*other + class_id;
                wire stored_match = target_q[6*SLOT +: 6] == lane_target[6*lane +: 6];

                assign held_now[class_id] = lane_class[4*lane + class_id] & hold_next[SLOT]
                                          & (taken[SLOT] ? event_match : stored_match);
            end

            assign lane_holder[4*lane + other] = |held_now;
        end
    end
endgenerate

// capture the check's events
always @(posedge clk_vc) begin
    if (reset) begin
        miss_q <= 4'd0;
        slot_miss_q <= 4'd0;
        holder_spend_q <= 4'd0;
        event_holder_q <= 16'd0;
    end else begin
        event_holder_q <= lane_holder;
        miss_q <= lane_request & ~lane_grant;
        slot_miss_q <= lane_slot_miss;
        holder_spend_q <= lane_grant & {lane_holder[15], lane_holder[10], lane_holder[5], lane_holder[0]};
    end
end

always @(posedge clk_vc) begin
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

// first lane to miss on a free counter reserves it, the others wait
reg [15:0] barred_q;
reg [3:0] free_slot;
reg [3:0] barred;
reg [3:0] new_hold;
reg [3:0] new_wait;
reg contested;
integer missing;
integer contender;

always @* begin
    for (missing = 0; missing < 4; missing = missing + 1) begin
        barred[missing] = 1'b0;
        for (contender = 0; contender < 4; contender = contender + 1)
            barred[missing] = barred[missing] | (event_class[4*missing + contender] & barred_q[4*missing + contender]
                & (target_q[6*(4*missing + contender) +: 6] == event_target[6*missing +: 6]));
        free_slot[missing] = ~|(event_class[4*missing +: 4] & (hold_q[4*missing +: 4] | wait_q[4*missing +: 4]))
                           & ~barred[missing];
    end

    for (missing = 0; missing < 4; missing = missing + 1) begin
        contested = 1'b0;
        for (contender = 0; contender < 4; contender = contender + 1) begin
            if (contender != missing && ahead(contender[1:0], missing[1:0], event_first_q))
                contested = contested | (miss_q[contender] & free_slot[contender]
                                         & event_share_q[4*missing + contender]);
        end
        new_hold[missing] = miss_q[missing] & free_slot[missing] & ~|event_holder[4*missing +: 4] & ~contested;
        new_wait[missing] = miss_q[missing] & free_slot[missing] & ~new_hold[missing];
    end
end

// release, pass and restart
// A reservation is released on the holder's spend, after 256 cycles without a
// restart, or at the fourth tick after it was taken. It passes to the next
// waiter in rotation, if any. A holder that misses its slot while a lane waits
// passes it on and waits behind it; a holder's credit miss, or a slot miss with
// nobody waiting, restarts its timer.
wire tick = tick_q == 8'd255;
reg [15:0] expire_q;
reg [15:0] aged_q;
reg [15:0] vacated;
reg [15:0] release_slot;
reg [15:0] passed;
reg [15:0] restart;
reg [15:0] requeue;
reg [5:0] held_target;
reg candidate;
reg found;
reg slot_missed;
integer holder;
integer held_class;
integer step;
integer waiter;

always @* begin
    passed = 16'd0;
    for (holder = 0; holder < 4; holder = holder + 1) begin
        for (held_class = 0; held_class < 4; held_class = held_class + 1) begin
            held_target = target_q[6*(4*holder + held_class) +: 6];

            found = 1'b0;
            for (step = 1; step < 4; step = step + 1) begin
                waiter = (holder + step) % 4;
                candidate = (wait_q[4*waiter + held_class]
                             & (target_q[6*(4*waiter + held_class) +: 6] == held_target))
                          | (new_wait[waiter] & event_class[4*waiter + held_class]
                             & event_holder[4*waiter + holder]);
                found = found | candidate;
            end

            slot_missed = hold_q[4*holder + held_class] & slot_miss_q[holder]
                        & event_class[4*holder + held_class] & event_holder[5*holder];
            restart[4*holder + held_class] = hold_q[4*holder + held_class]
                & ((miss_q[holder] & event_class[4*holder + held_class] & event_holder[5*holder])
                   | (slot_missed & !found));
            requeue[4*holder + held_class] = slot_missed & found;
            release_slot[4*holder + held_class] = hold_q[4*holder + held_class]
                & (expire_q[4*holder + held_class] | aged_q[4*holder + held_class]
                   | requeue[4*holder + held_class]
                   | (holder_spend_q[holder] & event_class[4*holder + held_class]
                      & event_holder[5*holder]));

            found = 1'b0;
            for (step = 1; step < 4; step = step + 1) begin
                waiter = (holder + step) % 4;
                candidate = (wait_q[4*waiter + held_class]
                             & (target_q[6*(4*waiter + held_class) +: 6] == held_target))
                          | (new_wait[waiter] & event_class[4*waiter + held_class]
                             & event_holder[4*waiter + holder]);
                if (release_slot[4*holder + held_class] && candidate && !found)
                    passed[4*waiter + held_class] = 1'b1;
                found = found | candidate;
            end
            vacated[4*holder + held_class] = aged_q[4*holder + held_class] & release_slot[4*holder + held_class] & !found;
        end
    end
end

// forwarded slot state
integer next_slot;

always @* begin
    for (next_slot = 0; next_slot < 16; next_slot = next_slot + 1) begin
        taken[next_slot] = event_class[next_slot] & (new_hold[next_slot / 4] | new_wait[next_slot / 4]);
        hold_next[next_slot] = (hold_q[next_slot] & ~release_slot[next_slot]) | passed[next_slot]
                             | (event_class[next_slot] & new_hold[next_slot / 4]);
    end
end

// slot state
integer slot;

always @(posedge clk_vc) begin
    if (reset) begin
        hold_q <= 16'd0;
        wait_q <= 16'd0;
    end else begin
        for (slot = 0; slot < 16; slot = slot + 1) begin
            hold_q[slot] <= hold_next[slot];
            wait_q[slot] <= (wait_q[slot] | (event_class[slot] & new_wait[slot / 4]) | requeue[slot])
                          & ~passed[slot];
        end
    end
end

integer entry;

always @(posedge clk_vc) begin
    for (entry = 0; entry < 16; entry = entry + 1) begin
        if (event_class[entry] && (new_hold[entry / 4] || new_wait[entry / 4]))
            target_q[6*entry +: 6] <= event_target[6*(entry / 4) +: 6];
        if (hold_q[entry] && !release_slot[entry] && !restart[entry])
            timer_q[8*entry +: 8] <= timer_q[8*entry +: 8] + 8'd1;
        else
            timer_q[8*entry +: 8] <= 8'd0;
        if (!hold_q[entry] || release_slot[entry])
            age_q[2*entry +: 2] <= 2'd0;
        else if (tick)
            age_q[2*entry +: 2] <= age_q[2*entry +: 2] + 2'd1;
    end
end

// timer and age at their limits in the next cycle
// Taken a cycle ahead, so that the release does not wait for the compares.
always @(posedge clk_vc) begin
    for (entry = 0; entry < 16; entry = entry + 1) begin
        expire_q[entry] <= hold_q[entry] && !release_slot[entry] && !restart[entry]
                         && timer_q[8*entry +: 8] == 8'd254;
        aged_q[entry] <= hold_q[entry] && !release_slot[entry] && tick_q == 8'd254
                       && age_q[2*entry +: 2] == 2'd3;
    end
end

// slots barred from their aged counter
// A reservation that ages out with no lane waiting bars its slot from that
// counter until the next tick, so that the lane's other sub-queues of the class
// can reserve before the old head takes the slot again.
integer bar_slot;

always @(posedge clk_vc) begin
    for (bar_slot = 0; bar_slot < 16; bar_slot = bar_slot + 1) begin
        if (reset)
            barred_q[bar_slot] <= 1'b0;
        else if (vacated[bar_slot])
            barred_q[bar_slot] <= 1'b1;
        else if (tick || taken[bar_slot])
            barred_q[bar_slot] <= 1'b0;
    end
end

// free-running tick of the reservation age
always @(posedge clk_vc) begin
    if (reset)
        tick_q <= 8'd0;
    else
        tick_q <= tick_q + 8'd1;
end

// Held slots keep the region clocked, so that their timers run.
assign busy = |hold_q | |miss_q | |slot_miss_q;

endmodule
