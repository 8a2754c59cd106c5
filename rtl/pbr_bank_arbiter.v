// DRT bank arbiter
module pbr_bank_arbiter (
    input  wire       clk_table,
    input  wire       reset,
    input  wire [3:0] lane_request,
    input  wire       engine_request,
    input  wire       engine_urgent,
    output wire [3:0] lane_grant,
    output wire       engine_grant
);

// mark lanes after the last winner
reg [3:1] after_winner_q;

// pick lanes after the last winner first
wire [3:0] preferred = lane_request & {after_winner_q, 1'b0};
wire [3:0] candidates = (|preferred) ? preferred : lane_request;
wire [3:0] pick;

assign pick[0] = candidates[0];
assign pick[1] = candidates[1] & ~candidates[0];
assign pick[2] = candidates[2] & ~(|candidates[1:0]);
assign pick[3] = candidates[3] & ~(|candidates[2:0]);

// let a waiting engine in
wire engine_first = engine_request & engine_urgent;

assign lane_grant = pick & {4{~engine_first}};
assign engine_grant = engine_request & (engine_urgent | ~(|lane_request));

// rotate after a lane grant
always @(posedge clk_table) begin
    if (reset)
        after_winner_q <= 3'd0;
    else if (|lane_grant)
        after_winner_q <= {|lane_grant[2:0], |lane_grant[1:0], lane_grant[0]};
end

endmodule
