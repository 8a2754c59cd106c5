// Egress credit counters
module pbr_credit_counters (
    input  wire         clk_vc,
    input  wire         reset,
    input  wire [3:0]   return_valid,
    input  wire [31:0]  return_counter,
    input  wire [255:0] lane_port,
    input  wire [31:0]  lane_channel,
    input  wire [31:0]  lane_counter,
    input  wire [3:0]   spent,
    input  wire [31:0]  spent_counter,
    output reg  [23:0]  lane_count,
    output wire [15:0]  lane_pending
);

// Counter 8*port + channel, where the channel is {class, VC}. The lanes
// select a counter by a one-hot port and a one-hot channel.
reg [1535:0] count_q;

// Spends arrive one cycle after their check, which keeps the counter update
// off the credit loop. Until then the check counts them as lane_pending.

genvar lane;
genvar other;
genvar counter;

generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : pending
        for (other = 0; other < 4; other = other + 1) begin : others
            assign lane_pending[4*lane + other] = spent[other]
                & (spent_counter[8*other +: 8] == lane_counter[8*lane +: 8]);
        end
    end
endgenerate

// decode returns and spends in two halves
wire [63:0] return_upper;
wire [63:0] return_lower;
wire [63:0] spend_upper;
wire [63:0] spend_lower;

generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : decode
        assign return_upper[16*lane +: 16] = {16{return_valid[lane]}} & (16'd1 << return_counter[8*lane + 4 +: 4]);
        assign return_lower[16*lane +: 16] = 16'd1 << return_counter[8*lane +: 4];
        assign spend_upper[16*lane +: 16] = {16{spent[lane]}} & (16'd1 << spent_counter[8*lane + 4 +: 4]);
        assign spend_lower[16*lane +: 16] = 16'd1 << spent_counter[8*lane +: 4];
    end

    for (counter = 0; counter < 256; counter = counter + 1) begin : counters
        localparam integer UPPER = counter / 16;
        localparam integer LOWER = counter % 16;

        wire [5:0] count = count_q[6*counter +: 6];
        wire [3:0] return_hit;
        wire [3:0] spend_hit;

        for (lane = 0; lane < 4; lane = lane + 1) begin : hits
            assign return_hit[lane] = return_upper[16*lane + UPPER] & return_lower[16*lane + LOWER];
            assign spend_hit[lane] = spend_upper[16*lane + UPPER] & spend_lower[16*lane + LOWER];
        end

        // add returns, take spends
        wire [2:0] returns = {2'b00, return_hit[0]} + {2'b00, return_hit[1]}
                           + {2'b00, return_hit[2]} + {2'b00, return_hit[3]};
        wire [2:0] spends = {2'b00, spend_hit[0]} + {2'b00, spend_hit[1]}
                          + {2'b00, spend_hit[2]} + {2'b00, spend_hit[3]};
        wire [6:0] total = {1'b0, count} + {4'b0000, returns} - {4'b0000, spends};

        always @(posedge clk_vc) begin
            if (reset)
                count_q[6*counter +: 6] <= 6'd0;
            else if (total[6])
                count_q[6*counter +: 6] <= 6'd63;
            else
                count_q[6*counter +: 6] <= total[5:0];
        end
    end
endgenerate

// read one counter per lane
// The port select is applied first, and each lane keeps two copies of it, one
// for channels 0 to 3 and one for channels 4 to 7. A port-select bit then drives
// 24 gates and a channel-select bit six, instead of one channel-select bit
// driving 192 gates across the array, which set the credit loop at the first
// placement.
reg [47:0] at_channels;
reg [5:0] selected;
integer reader;
integer port;
integer channel;

always @* begin
    for (reader = 0; reader < 4; reader = reader + 1) begin
        at_channels = 48'd0;
        for (port = 0; port < 32; port = port + 1)
            at_channels = at_channels | {{24{lane_port[64*reader + 32 + port]}}, {24{lane_port[64*reader + port]}}}
                & count_q[48*port +: 48];
        selected = 6'd0;
        for (channel = 0; channel < 8; channel = channel + 1)
            selected = selected | ({6{lane_channel[8*reader + channel]}} & at_channels[6*channel +: 6]);
        lane_count[6*reader +: 6] = selected;
    end
end

endmodule
