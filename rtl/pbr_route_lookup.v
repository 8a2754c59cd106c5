// DRT lookup
module pbr_route_lookup (
    input  wire         clk_table,
    input  wire         reset,
    input  wire [3:0]   deq_valid,
    input  wire [11:0]  deq_sq,
    input  wire [15:0]  deq_idx,
    input  wire [255:0] deq_upper,
    output wire [3:0]   skid_pop,
    output wire [3:0]   l3_valid,
    output wire [255:0] l3_upper,
    output wire [11:0]  l3_sq,
    output wire [15:0]  l3_idx,
    output wire [103:0] l3_entry,
    output wire [3:0]   l3_ecc_fix,
    output wire [3:0]   l3_ecc_bad,
    input  wire         drt_req,
    input  wire         drt_we,
    input  wire [11:0]  drt_dpid,
    input  wire [25:0]  drt_wdata,
    input  wire [31:0]  drt_xor,
    output wire         drt_done,
    output wire [31:0]  drt_rdata,
    output wire         clear_busy,
    output reg          busy
);

wire [3:0] head_valid;
wire [31:0] head_bank;
wire [255:0] head_upper;
wire [11:0] head_sq;
wire [15:0] head_idx;
wire [3:0] skid_busy;
wire [3:0] lane_busy;
wire [31:0] lane_grant;
wire [31:0] grant_by_lane;
wire [3:0] lane_won;
wire [7:0] engine_grant;
wire [7:0] engine_request;
wire engine_urgent;
wire engine_write;
wire [7:0] engine_row;
wire [63:0] engine_data;
wire engine_busy;
wire [511:0] bank_rdata;

genvar lane;
genvar bank;

// build the four lanes
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
        pbr_lookup_skid u_skid (
            .clk_table  (clk_table),
            .reset      (reset),
            .push       (deq_valid[lane]),
            .push_upper (deq_upper[64*lane +: 64]),
            .push_sq    (deq_sq[3*lane +: 3]),
            .push_idx   (deq_idx[4*lane +: 4]),
            .pop        (lane_won[lane]),
            .head_valid (head_valid[lane]),
            .head_bank  (head_bank[8*lane +: 8]),
            .head_upper (head_upper[64*lane +: 64]),
            .head_sq    (head_sq[3*lane +: 3]),
            .head_idx   (head_idx[4*lane +: 4]),
            .skid_pop   (skid_pop[lane]),
            .busy_next  (skid_busy[lane])
        );

        // collect the lane's grant
        for (bank = 0; bank < 8; bank = bank + 1) begin : grants
            assign grant_by_lane[8*lane + bank] = lane_grant[4*bank + lane];
        end

        assign lane_won[lane] = |grant_by_lane[8*lane +: 8];

        pbr_lookup_lane u_lane (
            .clk_table  (clk_table),
            .reset      (reset),
            .won        (lane_won[lane]),
            .head_upper (head_upper[64*lane +: 64]),
            .head_sq    (head_sq[3*lane +: 3]),
            .head_idx   (head_idx[4*lane +: 4]),
            .head_bank  (head_bank[8*lane +: 8]),
            .bank_rdata (bank_rdata),
            .l3_valid   (l3_valid[lane]),
            .l3_upper   (l3_upper[64*lane +: 64]),
            .l3_sq      (l3_sq[3*lane +: 3]),
            .l3_idx     (l3_idx[4*lane +: 4]),
            .l3_entry   (l3_entry[26*lane +: 26]),
            .l3_ecc_fix (l3_ecc_fix[lane]),
            .l3_ecc_bad (l3_ecc_bad[lane]),
            .busy_next  (lane_busy[lane])
        );
    end
endgenerate

// arbitrate and read the banks
generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : banks
        wire [3:0] request;
        wire [3:0] grant;
        reg [7:0] addr;
        integer source;

        for (lane = 0; lane < 4; lane = lane + 1) begin : requests
            assign request[lane] = head_valid[lane] & head_bank[8*lane + bank];
        end

        pbr_bank_arbiter u_arbiter (
            .clk_table      (clk_table),
            .reset          (reset),
            .lane_request   (request),
            .engine_request (engine_request[bank]),
            .engine_urgent  (engine_urgent),
            .lane_grant     (grant),
            .engine_grant   (engine_grant[bank])
        );

        assign lane_grant[4*bank +: 4] = grant;

        // select the granted row
        always @* begin
            addr = {8{~(|grant)}} & engine_row;
            for (source = 0; source < 4; source = source + 1)
                addr = addr | ({8{grant[source]}} & head_upper[64*source + 56 +: 8]);
        end

        // The clear writes every bank at once with the engine's row and data.
        pbr_sram_1p u_sram (
            .clk          (clk_table),
            .chip_enable  ((|grant) | engine_grant[bank] | clear_busy),
            .write_enable ((engine_grant[bank] & engine_write) | clear_busy),
            .addr         (addr),
            .write_data   (engine_data),
            .read_data    (bank_rdata[64*bank +: 64])
        );
    end
endgenerate

// run register accesses and the clear
pbr_drt_writer u_writer (
    .clk_table    (clk_table),
    .reset        (reset),
    .drt_req      (drt_req),
    .drt_we       (drt_we),
    .drt_dpid     (drt_dpid),
    .drt_wdata    (drt_wdata),
    .drt_xor      (drt_xor),
    .drt_done     (drt_done),
    .drt_rdata    (drt_rdata),
    .bank_rdata   (bank_rdata),
    .granted      (|engine_grant),
    .bank_request (engine_request),
    .urgent       (engine_urgent),
    .write_cycle  (engine_write),
    .row          (engine_row),
    .row_data     (engine_data),
    .clear_busy   (clear_busy),
    .busy_next    (engine_busy)
);

// register busy
always @(posedge clk_table) begin
    if (reset)
        busy <= 1'b1;
    else
        busy <= (|skid_busy) | (|lane_busy) | engine_busy;
end

endmodule
