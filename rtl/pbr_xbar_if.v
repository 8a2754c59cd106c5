// Crossbar port registers
module pbr_xbar_if (
    input  wire         clk_root,
    input  wire         clk_always,
    input  wire         clk_vc,
    input  wire         scan_en,
    input  wire         reset,
    input  wire         ready_q,
    output reg  [3:0]   xb_req_valid,
    output reg  [19:0]  xb_req_dest,
    output reg  [3:0]   xb_req_vc,
    output wire [511:0] xb_req_hdr,
    input  wire [3:0]   xb_gnt,
    input  wire [3:0]   xb_crd_valid,
    input  wire [31:0]  xb_crd_id,
    input  wire [95:0]  xb_cong,
    output reg          xb_ready,
    input  wire [3:0]   v1_valid,
    input  wire [19:0]  v1_dest,
    input  wire [3:0]   v1_vc,
    input  wire [511:0] v1_hdr,
    output wire [3:0]   gnt_ok,
    output wire [3:0]   crd_ok,
    output reg  [31:0]  crd_id_q,
    output reg  [95:0]  cong_q,
    output reg          busy
);

reg [3:0] gnt_q;
reg [3:0] crd_valid_q;
reg ready_seen_q;
wire [3:0] header_clock;

// input pin registers
// These take no reset, to keep logic off the pin paths. They load the pins
// at every edge of the reset, and ready_seen_q masks them until ready.
always @(posedge clk_always) begin
    gnt_q <= xb_gnt;
    crd_valid_q <= xb_crd_valid;
    crd_id_q <= xb_crd_id;
    cong_q <= xb_cong;
end

// ready as the crossbar saw it
always @(posedge clk_always) begin
    if (reset) begin
        xb_ready <= 1'b0;
        ready_seen_q <= 1'b0;
    end else begin
        xb_ready <= ready_q;
        ready_seen_q <= xb_ready;
    end
end

assign gnt_ok = gnt_q & {4{ready_seen_q}};
assign crd_ok = crd_valid_q & {4{ready_seen_q}};

// request registers X0
always @(posedge clk_vc) begin
    if (reset) begin
        xb_req_valid <= 4'd0;
        busy <= 1'b0;
    end else begin
        xb_req_valid <= v1_valid;
        busy <= |v1_valid;
    end
end

always @(posedge clk_vc) begin
    xb_req_dest <= v1_dest;
    xb_req_vc <= v1_vc;
end

// header registers, one gate per lane
genvar lane;

generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : headers
        pbr_clock_gate u_header_gate (
            .clk       (clk_root),
            .enable    (v1_valid[lane]),
            .scan_en   (scan_en),
            .gated_clk (header_clock[lane])
        );

        reg [127:0] header_q;

        always @(posedge header_clock[lane]) begin
            header_q <= v1_hdr[128*lane +: 128];
        end

        assign xb_req_hdr[128*lane +: 128] = header_q;
    end
endgenerate

endmodule
