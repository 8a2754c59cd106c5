// Lookup lane skid
module pbr_lookup_skid (
    input  wire        clk_table,
    input  wire        reset,
    input  wire        push,
    input  wire [63:0] push_upper,
    input  wire [2:0]  push_sq,
    input  wire [3:0]  push_idx,
    input  wire        pop,
    output wire        head_valid,
    output reg  [7:0]  head_bank,
    output reg  [63:0] head_upper,
    output reg  [2:0]  head_sq,
    output reg  [3:0]  head_idx,
    output reg         skid_pop,
    output wire        busy_next
);

reg [3:0] valid_q;
reg [3:0] write_place_q;
reg [3:0] read_place_q;
reg [255:0] upper_q;
reg [11:0] sq_q;
reg [15:0] idx_q;
reg [31:0] bank_q;
integer place;
integer head;

// update the places
wire [3:0] pushed = write_place_q & {4{push}};
wire [3:0] popped = read_place_q & {4{pop}};
wire [3:0] valid_next = (valid_q & ~popped) | pushed;

// A stored head either stays or moves on to L1, so the grant is left out of
// busy to keep it off the arbitration path.
assign busy_next = (|valid_q) | push;

// move pointers and valid bits
always @(posedge clk_table) begin
    if (reset) begin
        valid_q <= 4'd0;
        write_place_q <= 4'b0001;
        read_place_q <= 4'b0001;
        skid_pop <= 1'b0;
    end else begin
        valid_q <= valid_next;
        if (push)
            write_place_q <= {write_place_q[2:0], write_place_q[3]};
        if (pop)
            read_place_q <= {read_place_q[2:0], read_place_q[3]};
        skid_pop <= pop;
    end
end

// store the header and its bank
// The bank is kept one-hot so that the head requests its bank without a
// decoder in the arbitration path.
always @(posedge clk_table) begin
    for (place = 0; place < 4; place = place + 1) begin
        if (pushed[place]) begin
            upper_q[64*place +: 64] <= push_upper;
            sq_q[3*place +: 3] <= push_sq;
            idx_q[4*place +: 4] <= push_idx;
            bank_q[8*place +: 8] <= 8'd1 << push_upper[54:52];
        end
    end
end

// select the head
assign head_valid = |(valid_q & read_place_q);

always @* begin
    head_upper = 64'd0;
    head_sq = 3'd0;
    head_idx = 4'd0;
    head_bank = 8'd0;
    for (head = 0; head < 4; head = head + 1) begin
        head_upper = head_upper | ({64{read_place_q[head]}} & upper_q[64*head +: 64]);
        head_sq = head_sq | ({3{read_place_q[head]}} & sq_q[3*head +: 3]);
        head_idx = head_idx | ({4{read_place_q[head]}} & idx_q[4*head +: 4]);
        head_bank = head_bank | ({8{read_place_q[head]}} & bank_q[8*head +: 8]);
    end
end

endmodule
