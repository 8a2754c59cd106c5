// Route-group table and member select
module pbr_route_group #(
    parameter ROUTE_GROUPS = 16
) (
    input  wire         clk_table,
    input  wire         reset,
    input  wire [95:0]  cong_q,
    input  wire         rgt_we,
    input  wire         rgt_count_we,
    input  wire [4:0]   rgt_group,
    input  wire [2:0]   rgt_member,
    input  wire [4:0]   rgt_wdata,
    input  wire [4:0]   rgt_rd_group,
    input  wire [2:0]   rgt_rd_member,
    output reg  [3:0]   rgt_rd_count,
    output reg  [4:0]   rgt_rd_port,
    input  wire [19:0]  l3_group,
    input  wire [3:0]   l3_uio,
    input  wire [47:0]  l3_spid,
    output reg  [19:0]  grp_port,
    output reg  [3:0]   grp_empty,
    output reg          busy
);

// Copy A feeds the congestion masks, which load at the edge after a write.
// The UIO picks of every group and lane are registered from the masks at
// the edge after that, and copy B takes the write at the same edge, so that
// the lane select sees list, count and picks change together.
reg [4*ROUTE_GROUPS-1:0] count_a_q;
reg [40*ROUTE_GROUPS-1:0] member_a_q;
reg [8*ROUTE_GROUPS-1:0] mask_q;
reg [12*ROUTE_GROUPS-1:0] pick_q;
reg [4*ROUTE_GROUPS-1:0] count_b_q;
reg [40*ROUTE_GROUPS-1:0] member_b_q;
reg [2:0] turn_q;

// count writes above 8 store 8
wire [3:0] clamped_count = (rgt_wdata[3:0] > 4'd8) ? 4'd8 : rgt_wdata[3:0];
wire [4:0] write_data = rgt_count_we ? {1'b0, clamped_count} : rgt_wdata;

// delay writes by two edges for copy B
reg [1:0] delayed_we_q;
reg [1:0] delayed_count_we_q;
reg [9:0] delayed_group_q;
reg [5:0] delayed_member_q;
reg [9:0] delayed_data_q;

wire copy_b_we = delayed_we_q[1];
wire copy_b_count_we = delayed_count_we_q[1];
wire [4:0] copy_b_group = delayed_group_q[9:5];
wire [2:0] copy_b_member = delayed_member_q[5:3];
wire [4:0] copy_b_data = delayed_data_q[9:5];

always @(posedge clk_table) begin
    if (reset) begin
        delayed_we_q <= 2'b00;
        delayed_count_we_q <= 2'b00;
        busy <= 1'b0;
    end else begin
        delayed_we_q <= {delayed_we_q[0], rgt_we};
        delayed_count_we_q <= {delayed_count_we_q[0], rgt_count_we};
        busy <= rgt_we | rgt_count_we | delayed_we_q[0] | delayed_count_we_q[0];
    end
end

always @(posedge clk_table) begin
    delayed_group_q <= {delayed_group_q[4:0], rgt_group};
    delayed_member_q <= {delayed_member_q[2:0], rgt_member};
    delayed_data_q <= {delayed_data_q[4:0], write_data};
end

// free-running turn for the UIO spread
wire [2:0] turn_next = reset ? 3'd0 : turn_q + 3'd1;

always @(posedge clk_table) begin
    turn_q <= turn_next;
end

// (lane + turn) mod n for every lane and member count, one edge ahead
// The modulo is worked out from the next turn and registered, so that the pick
// below reads it as a register and the mask-to-pick path keeps only the count
// and the rank compare.
reg [95:0] rotation_q;

genvar rotation_lane;
genvar rotation_total;

generate
    for (rotation_lane = 0; rotation_lane < 4; rotation_lane = rotation_lane + 1) begin : rotation_lanes
        for (rotation_total = 1; rotation_total < 9; rotation_total = rotation_total + 1) begin : rotation_totals
            localparam [3:0] LANE = rotation_lane;
            localparam [3:0] TOTAL = rotation_total;

            always @(posedge clk_table) begin
                rotation_q[24*rotation_lane + 3*(rotation_total - 1) +: 3] <= modulo({1'b0, turn_next} + LANE, TOTAL);
            end
        end
    end
endgenerate

genvar group;
genvar member;
genvar lane;

generate
    for (group = 0; group < ROUTE_GROUPS; group = group + 1) begin : groups
        localparam [4:0] GROUP = group;

        // copy A
        always @(posedge clk_table) begin
            if (reset)
                count_a_q[4*group +: 4] <= 4'd0;
            else if (rgt_count_we && rgt_group == GROUP)
                count_a_q[4*group +: 4] <= write_data[3:0];
        end

        // copy B
        always @(posedge clk_table) begin
            if (reset)
                count_b_q[4*group +: 4] <= 4'd0;
            else if (copy_b_count_we && copy_b_group == GROUP)
                count_b_q[4*group +: 4] <= copy_b_data[3:0];
        end

        wire [3:0] count_a = count_a_q[4*group +: 4];
        wire [7:0] used;
        wire [23:0] level;
        wire [6:0] level_seen;
        wire [7:0] below;
        wire [7:0] lowest;

        for (member = 0; member < 8; member = member + 1) begin : members
            localparam [2:0] MEMBER = member;

            always @(posedge clk_table) begin
                if (reset)
                    member_a_q[40*group + 5*member +: 5] <= 5'd0;
                else if (rgt_we && rgt_group == GROUP && rgt_member == MEMBER)
                    member_a_q[40*group + 5*member +: 5] <= write_data;
            end

            always @(posedge clk_table) begin
                if (reset)
                    member_b_q[40*group + 5*member +: 5] <= 5'd0;
                else if (copy_b_we && copy_b_group == GROUP && copy_b_member == MEMBER)
                    member_b_q[40*group + 5*member +: 5] <= copy_b_data;
            end

            // congestion level of each member in use
            assign used[member] = count_a > {1'b0, MEMBER};
            assign level[3*member +: 3] = cong_q[3*member_a_q[40*group + 5*member +: 5] +: 3];
        end

        // members at the lowest level in use
        for (member = 0; member < 8; member = member + 1) begin : levels
            localparam [2:0] LEVEL = member;

            if (member == 0) begin : first
                assign below[member] = 1'b0;
            end else begin : later
                assign below[member] = below[member - 1] | level_seen[member - 1];
            end

            if (member < 7) begin : seen
                assign level_seen[member] = |(used & {level[23:21] == LEVEL, level[20:18] == LEVEL,
                                                      level[17:15] == LEVEL, level[14:12] == LEVEL,
                                                      level[11:9] == LEVEL, level[8:6] == LEVEL,
                                                      level[5:3] == LEVEL, level[2:0] == LEVEL});
            end

            assign lowest[member] = used[member] & ~below[level[3*member +: 3]];
        end

        always @(posedge clk_table) begin
            mask_q[8*group +: 8] <= lowest;
        end

        // UIO pick for every lane
        for (lane = 0; lane < 4; lane = lane + 1) begin : picks
            always @(posedge clk_table) begin
                pick_q[12*group + 3*lane +: 3] <= pick_least(mask_q[8*group +: 8], rotation_q[24*lane +: 24]);
            end
        end
    end
endgenerate

// turn mod total, for turns of 0 to 10 and totals of 1 to 8
function automatic [2:0] modulo;
    input [3:0] turn;
    input [3:0] total;
    reg [3:0] rest;
    begin
        case (total)
            4'd2: rest = {3'b000, turn[0]};
            4'd3: rest = (turn < 4'd3) ? turn : (turn < 4'd6) ? turn - 4'd3 : (turn < 4'd9) ? turn - 4'd6 : turn - 4'd9;
            4'd4: rest = {2'b00, turn[1:0]};
            4'd5: rest = (turn < 4'd5) ? turn : (turn < 4'd10) ? turn - 4'd5 : turn - 4'd10;
            4'd6: rest = (turn < 4'd6) ? turn : turn - 4'd6;
            4'd7: rest = (turn < 4'd7) ? turn : turn - 4'd7;
            4'd8: rest = {1'b0, turn[2:0]};
            default: rest = 4'd0;
        endcase
        modulo = rest[2:0];
    end
endfunction

// the n-th set bit of a mask, n = the lane's rotation for the number of set bits
function automatic [2:0] pick_least;
    input [7:0] mask;
    input [23:0] rotation;
    reg [3:0] total;
    reg [2:0] wanted;
    reg [2:0] rank;
    integer bit_index;
    integer lower;
    begin
        total = 4'd0;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            total = total + {3'b000, mask[bit_index]};
        case (total)
            4'd1: wanted = rotation[2:0];
            4'd2: wanted = rotation[5:3];
            4'd3: wanted = rotation[8:6];
            4'd4: wanted = rotation[11:9];
            4'd5: wanted = rotation[14:12];
            4'd6: wanted = rotation[17:15];
            4'd7: wanted = rotation[20:18];
            4'd8: wanted = rotation[23:21];
            default: wanted = 3'd0;
        endcase
        pick_least = 3'd0;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            rank = 3'd0;
            for (lower = 0; lower < bit_index; lower = lower + 1)
                rank = rank + {2'b00, mask[lower]};
            if (mask[bit_index] && rank == wanted)
                pick_least = pick_least | bit_index[2:0];
        end
    end
endfunction

// per-lane select, combinational from L3
reg [8:0] count_select;
reg [39:0] members;
reg [2:0] pick;
reg [5:0] hash;
reg [8:0] product;
reg [7:0] ordered_select;
reg [7:0] member_select;
reg [4:0] port;
integer select_lane;
integer index;
integer size;

always @* begin
    for (select_lane = 0; select_lane < 4; select_lane = select_lane + 1) begin
        count_select = 9'd0;
        members = 40'd0;
        pick = 3'd0;
        for (index = 0; index < ROUTE_GROUPS; index = index + 1) begin
            if (l3_group[5*select_lane +: 5] == index[4:0]) begin
                count_select = 9'd1 << count_b_q[4*index +: 4];
                members = member_b_q[40*index +: 40];
                pick = pick_q[12*index + 3*select_lane +: 3];
            end
        end

        // ordered member (hash * count) >> 6, worked out for every count
        hash = l3_spid[12*select_lane +: 6] ^ l3_spid[12*select_lane + 6 +: 6];
        ordered_select = 8'd0;
        for (size = 1; size < 9; size = size + 1) begin
            product = {3'b000, hash} * size[8:0];
            ordered_select = ordered_select | ({8{count_select[size]}} & (8'd1 << product[8:6]));
        end
        member_select = l3_uio[select_lane] ? (8'd1 << pick) : ordered_select;

        port = 5'd0;
        for (index = 0; index < 8; index = index + 1)
            port = port | ({5{member_select[index]}} & members[5*index +: 5]);
        grp_port[5*select_lane +: 5] = port;
        grp_empty[select_lane] = ~|count_select[8:1];
    end
end

// register reads from copy B
integer entry;

always @* begin
    rgt_rd_count = 4'd0;
    rgt_rd_port = 5'd0;
    for (entry = 0; entry < ROUTE_GROUPS; entry = entry + 1) begin
        if (rgt_rd_group == entry[4:0]) begin
            rgt_rd_count = count_b_q[4*entry +: 4];
            rgt_rd_port = member_b_q[40*entry + 5*rgt_rd_member +: 5];
        end
    end
end

endmodule
