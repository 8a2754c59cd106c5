// Credit stage lane
module pbr_vc_lane (
    input  wire         clk_vc,
    input  wire         reset,
    input  wire         l3_valid,
    input  wire [63:0]  l3_upper,
    input  wire [2:0]   l3_sq,
    input  wire [3:0]   l3_idx,
    input  wire [25:0]  l3_entry,
    input  wire         l3_ecc_fix,
    input  wire         l3_ecc_bad,
    input  wire [4:0]   grp_port,
    input  wire         grp_empty,
    input  wire [63:0]  lower_rdata,
    input  wire         gnt_ok,
    output wire [7:0]   counter,
    output wire         arrival,
    output wire [7:0]   checked_counter,
    output reg  [63:0]  port_select_q,
    output reg  [7:0]   channel_select_q,
    output wire         request,
    output wire         slot_miss,
    input  wire         grant,
    output reg          v0_valid,
    output reg          res_valid,
    output reg  [1:0]   res_kind,
    output reg  [2:0]   res_sq,
    output reg  [3:0]   res_idx,
    output reg          v1_valid,
    output reg  [4:0]   v1_dest,
    output reg          v1_vc,
    output reg  [127:0] v1_hdr,
    output reg          drop_valid,
    output reg  [2:0]   drop_reason,
    output reg  [11:0]  drop_dpid,
    output reg          fix_valid
);

localparam [1:0] KIND_LAUNCH = 2'd0;
localparam [1:0] KIND_DROP = 2'd1;
localparam [1:0] KIND_WITHDRAW = 2'd2;

reg [63:0] v0_upper;
reg [2:0] v0_sq;
reg [4:0] v0_port;
reg v0_vc;
reg [4:0] checked_port_q;
reg checked_vc_q;
reg [3:0] v0_idx;
reg [2:0] v0_reason;
reg v0_drop;
reg v0_fix;
reg table_match_q;
reg same_sq_q;
reg follow_match_q;
reg advanced_q;
reg [31:0] expected_q;
reg [3:0] slots_q;

// header fields
wire pbr_form = l3_upper[36];
wire arrival_vc = l3_sq[0];
wire entry_valid = l3_entry[25];
wire entry_group = l3_entry[24];
wire entry_down = l3_entry[23];
wire [4:0] entry_target = l3_entry[22:18];

// drop reason, first that applies
reg [2:0] reason;

always @* begin
    if (!pbr_form)
        reason = 3'd1;
    else if (l3_ecc_bad)
        reason = 3'd2;
    else if (!entry_valid)
        reason = 3'd3;
    else if (arrival_vc && !entry_down)
        reason = 3'd4;
    else if (entry_group && grp_empty)
        reason = 3'd5;
    else
        reason = 3'd0;
end

// egress port and output VC
wire [4:0] egress = entry_group ? grp_port : entry_target;
wire output_vc = arrival_vc | entry_down;
wire [2:0] channel = {l3_sq[2:1], output_vc};

// order check, worked out a cycle ahead
// A launch or drop advances the expected index of its sub-queue one edge
// after its outcome is registered. The table is therefore corrected here by
// the outcome now in the result registers, and in the next cycle by the
// outcome of the header now in V0.
wire [3:0] table_idx = expected_q[4*l3_sq +: 4];
wire [3:0] result_next_idx = res_idx + 4'd1;
wire [3:0] expected_idx = (advanced_q && res_sq == l3_sq) ? result_next_idx : table_idx;
wire [3:0] follow_idx = v0_idx + 4'd1;

// stage V0
always @(posedge clk_vc) begin
    if (reset)
        v0_valid <= 1'b0;
    else
        v0_valid <= l3_valid;
end

always @(posedge clk_vc) begin
    if (l3_valid) begin
        v0_upper <= l3_upper;
        v0_sq <= l3_sq;
        v0_idx <= l3_idx;
        v0_port <= egress;
        v0_vc <= output_vc;
        port_select_q <= {2{32'd1 << egress}};
        channel_select_q <= 8'd1 << channel;
        v0_reason <= reason;
        v0_drop <= reason != 3'd0;
        v0_fix <= l3_ecc_fix;
        table_match_q <= l3_idx == expected_idx;
        same_sq_q <= l3_sq == v0_sq;
        follow_match_q <= l3_idx == follow_idx;
    end
end

// counter index {port, class, VC} and the head's arrival VC
assign counter = {v0_port, v0_sq[2:1], v0_vc};
assign arrival = v0_sq[0];

// squash, drop or request a credit
// A launch takes its slot at the edge after its outcome, so a slot is
// ready only if one is left beside the launch now in V1.
wire in_order = (advanced_q & same_sq_q) ? follow_match_q : table_match_q;
wire live = v0_valid & in_order;
wire drop = live & v0_drop;
wire slot_ready = v1_valid ? (slots_q > 4'd1) : (slots_q != 4'd0);

assign request = live & ~v0_drop & slot_ready;
assign slot_miss = live & ~v0_drop & ~slot_ready;

// outcome at edge 9
always @(posedge clk_vc) begin
    if (reset) begin
        res_valid <= 1'b0;
        v1_valid <= 1'b0;
        drop_valid <= 1'b0;
        fix_valid <= 1'b0;
        advanced_q <= 1'b0;
    end else begin
        res_valid <= live;
        v1_valid <= grant;
        drop_valid <= drop;
        fix_valid <= live & v0_fix;
        advanced_q <= drop | grant;
    end
end

always @(posedge clk_vc) begin
    if (drop)
        res_kind <= KIND_DROP;
    else if (grant)
        res_kind <= KIND_LAUNCH;
    else
        res_kind <= KIND_WITHDRAW;
    res_sq <= v0_sq;
    res_idx <= v0_idx;
    checked_port_q <= v0_port;
    checked_vc_q <= v0_vc;
    drop_reason <= v0_reason;
    drop_dpid <= v0_upper[63:52];
end

// counter of the outcome now registered
assign checked_counter = {checked_port_q, res_sq[2:1], checked_vc_q};

// launch register V1
always @(posedge clk_vc) begin
    if (v0_valid) begin
        v1_dest <= v0_port;
        v1_vc <= v0_vc;
        v1_hdr <= {v0_upper, lower_rdata};
    end
end

// expected index per sub-queue
// Each field is written under a constant index. Yosys writes a write at a
// variable offset back out as a part-select with a negative base, which
// the Verilator bench reads as if its base were zero.
integer queue;

always @(posedge clk_vc) begin
    if (reset)
        expected_q <= 32'd0;
    else if (advanced_q)
        for (queue = 0; queue < 8; queue = queue + 1)
            if (res_sq == queue[2:0])
                expected_q[4*queue +: 4] <= result_next_idx;
end

// crossbar slots, less the launch in V1
always @(posedge clk_vc) begin
    if (reset)
        slots_q <= 4'd0;
    else if (gnt_ok && !v1_valid && slots_q != 4'd15)
        slots_q <= slots_q + 4'd1;
    else if (!gnt_ok && v1_valid)
        slots_q <= slots_q - 4'd1;
end

endmodule
