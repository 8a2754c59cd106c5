// VC and egress credit stage
module pbr_vc_credit (
    input  wire         clk_vc,
    input  wire         reset,
    input  wire [3:0]   l3_valid,
    input  wire [255:0] l3_upper,
    input  wire [11:0]  l3_sq,
    input  wire [15:0]  l3_idx,
    input  wire [103:0] l3_entry,
    input  wire [3:0]   l3_ecc_fix,
    input  wire [3:0]   l3_ecc_bad,
    input  wire [19:0]  grp_port,
    input  wire [3:0]   grp_empty,
    input  wire [255:0] lower_rdata,
    input  wire [3:0]   crd_ok,
    input  wire [31:0]  crd_id_q,
    input  wire [3:0]   gnt_ok,
    output wire [3:0]   res_valid,
    output wire [7:0]   res_kind,
    output wire [11:0]  res_sq,
    output wire [15:0]  res_idx,
    output wire [3:0]   v1_valid,
    output wire [19:0]  v1_dest,
    output wire [3:0]   v1_vc,
    output wire [511:0] v1_hdr,
    output wire [3:0]   drop_valid,
    output wire [11:0]  drop_reason,
    output wire [47:0]  drop_dpid,
    output wire [3:0]   fix_valid,
    output reg          busy
);

wire [31:0] counter;
wire [255:0] port_select;
wire [31:0] channel_select;
wire [3:0] request;
wire [3:0] slot_miss;
wire [3:0] arrival;
wire [3:0] v0_valid;
wire [23:0] count;
wire [15:0] pending;
wire [15:0] holder;
wire reservations_busy;
reg [15:0] share;
wire [31:0] checked_counter;
reg [1:0] first_lane;
reg [3:0] grant;

genvar lane;

// lanes
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
        pbr_vc_lane u_lane (
            .clk_vc           (clk_vc),
            .reset            (reset),
            .l3_valid         (l3_valid[lane]),
            .l3_upper         (l3_upper[64*lane +: 64]),
            .l3_sq            (l3_sq[3*lane +: 3]),
            .l3_idx           (l3_idx[4*lane +: 4]),
            .l3_entry         (l3_entry[26*lane +: 26]),
            .l3_ecc_fix       (l3_ecc_fix[lane]),
            .l3_ecc_bad       (l3_ecc_bad[lane]),
            .grp_port         (grp_port[5*lane +: 5]),
            .grp_empty        (grp_empty[lane]),
            .lower_rdata      (lower_rdata[64*lane +: 64]),
            .gnt_ok           (gnt_ok[lane]),
            .counter          (counter[8*lane +: 8]),
            .checked_counter  (checked_counter[8*lane +: 8]),
            .port_select_q    (port_select[64*lane +: 64]),
            .channel_select_q (channel_select[8*lane +: 8]),
            .request          (request[lane]),
            .slot_miss        (slot_miss[lane]),
            .arrival          (arrival[lane]),
            .grant            (grant[lane]),
            .v0_valid         (v0_valid[lane]),
            .res_valid        (res_valid[lane]),
            .res_kind         (res_kind[2*lane +: 2]),
            .res_sq           (res_sq[3*lane +: 3]),
            .res_idx          (res_idx[4*lane +: 4]),
            .v1_valid         (v1_valid[lane]),
            .v1_dest          (v1_dest[5*lane +: 5]),
            .v1_vc            (v1_vc[lane]),
            .v1_hdr           (v1_hdr[128*lane +: 128]),
            .drop_valid       (drop_valid[lane]),
            .drop_reason      (drop_reason[3*lane +: 3]),
            .drop_dpid        (drop_dpid[12*lane +: 12]),
            .fix_valid        (fix_valid[lane])
        );
    end
endgenerate

// lanes on one counter
integer row;
integer column;

always @* begin
    for (row = 0; row < 4; row = row + 1)
        for (column = 0; column < 4; column = column + 1)
            share[4*row + column] = counter[8*row +: 8] == counter[8*column +: 8];
end

// rotating priority
always @(posedge clk_vc) begin
    if (reset)
        first_lane <= 2'd0;
    else
        first_lane <= first_lane + 2'd1;
end

// counters and reservations
pbr_credit_counters u_counters (
    .clk_vc         (clk_vc),
    .reset          (reset),
    .return_valid   (crd_ok),
    .return_counter (crd_id_q),
    .lane_port      (port_select),
    .lane_channel   (channel_select),
    .lane_counter   (counter),
    .spent          (v1_valid),
    .spent_counter  (checked_counter),
    .lane_count     (count),
    .lane_pending   (pending)
);

pbr_reservations u_reservations (
    .clk_vc        (clk_vc),
    .reset         (reset),
    .lane_counter  (counter),
    .lane_share    (share),
    .first_lane    (first_lane),
    .lane_request  (request),
    .lane_grant    (grant),
    .lane_slot_miss (slot_miss),
    .lane_arrival  (arrival),
    .event_counter (checked_counter),
    .event_arrival ({res_sq[9], res_sq[6], res_sq[3], res_sq[0]}),
    .lane_holder   (holder),
    .busy          (reservations_busy)
);

// credit check
// A lane is granted when its counter holds more credits than are taken
// before it. Last cycle's launches, not yet counted, are always taken. A lane
// that does not hold the counter also takes the requests of the lanes before
// it in rotation and one credit for a holder elsewhere, whose own request is
// then left out. The three sums are compared with the counter before the
// reservation picks one, because the reservation settles last.
reg [3:0] pending_taken;
reg [3:0] ahead_taken;
reg ahead_request;
reg holder_ahead;
reg held_elsewhere;
reg [5:0] available;
reg [1:0] rank;
reg [1:0] other_rank;
reg above_pending;
reg above_ahead;
reg above_kept;
integer current;
integer other;

always @* begin
    for (current = 0; current < 4; current = current + 1) begin
        rank = current[1:0] - first_lane;
        pending_taken = 4'd0;
        ahead_taken = 4'd0;
        holder_ahead = 1'b0;
        for (other = 0; other < 4; other = other + 1) begin
            other_rank = other[1:0] - first_lane;
            ahead_request = (other != current) & (other_rank < rank) & share[4*current + other] & request[other];
            pending_taken = pending_taken + {3'b000, pending[4*current + other]};
            ahead_taken = ahead_taken + {3'b000, ahead_request};
            holder_ahead = holder_ahead | (ahead_request & holder[4*current + other]);
        end
        held_elsewhere = |(holder[4*current +: 4] & ~(4'b0001 << current));

        available = count[6*current +: 6];
        above_pending = available > {2'b00, pending_taken};
        above_ahead = available > {2'b00, pending_taken + ahead_taken};
        above_kept = available > {2'b00, pending_taken + ahead_taken + 4'd1};

        if (holder[5*current])
            grant[current] = request[current] & above_pending;
        else if (held_elsewhere && !holder_ahead)
            grant[current] = request[current] & above_kept;
        else
            grant[current] = request[current] & above_ahead;
    end
end

// region busy
always @(posedge clk_vc) begin
    if (reset)
        busy <= 1'b0;
    else
        busy <= |l3_valid | |v0_valid | reservations_busy;
end

endmodule
