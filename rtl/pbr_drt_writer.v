// DRT write engine and table clear
module pbr_drt_writer (
    input  wire         clk_table,
    input  wire         reset,
    input  wire         drt_req,
    input  wire         drt_we,
    input  wire [11:0]  drt_dpid,
    input  wire [25:0]  drt_wdata,
    input  wire [31:0]  drt_xor,
    output reg          drt_done,
    output wire [31:0]  drt_rdata,
    input  wire [511:0] bank_rdata,
    input  wire         granted,
    output wire [7:0]   bank_request,
    output wire         urgent,
    output reg          write_cycle,
    output reg  [7:0]   row,
    output reg  [63:0]  row_data,
    output reg          clear_busy,
    output wire         busy_next
);

reg [7:0] bank_q;
reg half_q;
reg write_q;
reg [31:0] codeword_q;
reg requesting_q;
reg landing_q;
reg holding_q;
reg [3:0] wait_q;
reg [63:0] read_row;
integer bank;

// decode the access steps
wire idle = ~(requesting_q | landing_q | holding_q);
wire accept = drt_req & idle & ~clear_busy;
wire won = requesting_q & granted;
wire finish = (won & write_cycle) | (landing_q & ~write_q);
wire clear_last = &row;

assign bank_request = bank_q & {8{requesting_q}};
assign urgent = wait_q[3];
assign busy_next = accept | requesting_q | landing_q | (holding_q & drt_req) | (clear_busy & ~clear_last);

// encode the new entry
wire [31:0] codeword;

pbr_secded_encode u_encode (
    .entry    (drt_wdata),
    .codeword (codeword)
);

// capture the request
always @(posedge clk_table) begin
    if (accept) begin
        bank_q <= 8'd1 << drt_dpid[2:0];
        half_q <= drt_dpid[3];
        write_q <= drt_we;
        codeword_q <= codeword ^ drt_xor;
    end
end

// sequence the bank cycles
// After drt_done the engine holds until drt_req has fallen, so that a request
// still high in the cycle of the done pulse is not taken as a new one.
always @(posedge clk_table) begin
    if (reset) begin
        requesting_q <= 1'b0;
        write_cycle <= 1'b0;
        landing_q <= 1'b0;
        holding_q <= 1'b0;
        drt_done <= 1'b0;
        wait_q <= 4'd0;
    end else begin
        requesting_q <= accept | (requesting_q & ~granted) | (landing_q & write_q);
        write_cycle <= (write_cycle & ~granted) | (landing_q & write_q);
        landing_q <= won & ~write_cycle;
        holding_q <= finish | (holding_q & drt_req);
        drt_done <= finish;
        if (requesting_q & ~granted)
            wait_q <= wait_q + 4'd1;
        else
            wait_q <= 4'd0;
    end
end

// count the clear, then hold the row
// The clear counts the row register through all 256 rows, and every bank
// writes row_data, which is zero from reset until the first access lands.
always @(posedge clk_table) begin
    if (reset) begin
        clear_busy <= 1'b1;
        row <= 8'd0;
    end else if (clear_busy) begin
        clear_busy <= ~clear_last;
        row <= row + 8'd1;
    end else if (accept) begin
        row <= drt_dpid[11:4];
    end
end

// select the bank read
always @* begin
    read_row = 64'd0;
    for (bank = 0; bank < 8; bank = bank + 1)
        read_row = read_row | ({64{bank_q[bank]}} & bank_rdata[64*bank +: 64]);
end

// merge the new codeword
// A read leaves its codeword in the low half, where drt_rdata is taken.
always @(posedge clk_table) begin
    if (reset) begin
        row_data <= 64'd0;
    end else if (landing_q) begin
        if (write_q) begin
            row_data[63:32] <= half_q ? codeword_q : read_row[63:32];
            row_data[31:0] <= half_q ? read_row[31:0] : codeword_q;
        end else begin
            row_data[31:0] <= half_q ? read_row[63:32] : read_row[31:0];
        end
    end
end

assign drt_rdata = row_data[31:0];

endmodule
