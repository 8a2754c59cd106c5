// Port header queue
module pbr_hdr_queue (
    input  wire         clk_port,
    input  wire         reset,
    input  wire         ready_q,
    input  wire         link_q,
    input  wire         s1_valid,
    input  wire [2:0]   s1_sq,
    input  wire [127:0] s1_hdr,
    output reg          deq_valid,
    output reg  [2:0]   deq_sq,
    output reg  [3:0]   deq_idx,
    output wire [63:0]  deq_upper,
    input  wire         skid_pop,
    input  wire         lower_rd_valid,
    input  wire [6:0]   lower_rd_addr,
    output wire [63:0]  lower_rdata,
    input  wire         res_valid,
    input  wire [1:0]   res_kind,
    input  wire [2:0]   res_sq,
    input  wire [3:0]   res_idx,
    output reg  [7:0]   pc_crd_rtn,
    output reg          busy
);

localparam [1:0] KIND_WITHDRAW = 2'd2;

wire [31:0] write_indices;
wire [31:0] read_indices;
wire [7:0] full;
wire [7:0] unread;
wire [7:0] occupied;
wire [7:0] owing;
wire [7:0] backed_off;
wire [7:0] returning;
reg [7:0] grant;
reg [2:0] skid_free;
reg [7:1] priority_mask;
reg advertised_q;

// link and ready as seen here
wire link_ready = ready_q & link_q;
wire link_rise = link_ready & ~advertised_q;

// result decode
wire [7:0] result_select = res_valid ? (8'd1 << res_sq) : 8'd0;
wire [7:0] release_select = res_kind[1] ? 8'd0 : result_select;
wire [7:0] withdraw_select = (res_kind == KIND_WITHDRAW) ? result_select : 8'd0;

// tail write at edge 2
// An arrival on a full sub-queue is not written, so a controller that sends
// without a credit cannot overwrite an unfreed entry.
wire [3:0] s1_write_idx = write_indices[4*s1_sq +: 4];
wire write_enable = s1_valid & ~full[s1_sq];
wire [7:0] allocate_select = write_enable ? (8'd1 << s1_sq) : 8'd0;

// eligible sub-queues
// A sub-queue withdrawn at this edge is left out already, since its read
// pointer rewinds at the same edge.
wire [7:0] request = unread & ~backed_off & ~withdraw_select & {8{skid_free != 3'd0}};
wire [7:0] preferred = request & {priority_mask, 1'b0};
wire [7:0] candidates = (|preferred) ? preferred : request;
wire issue = |request;

// round-robin grant
reg [7:1] next_mask;
reg [2:0] grant_sq;
reg [3:0] grant_idx;
reg below;
integer i;

always @* begin
    below = 1'b0;
    grant_sq = 3'd0;
    grant_idx = 4'd0;
    for (i = 0; i < 8; i = i + 1) begin
        grant[i] = candidates[i] & ~below;
        below = below | candidates[i];
        if (i < 7)
            next_mask[i + 1] = below;
        grant_sq = grant_sq | ({3{grant[i]}} & i[2:0]);
        grant_idx = grant_idx | ({4{grant[i]}} & read_indices[4*i +: 4]);
    end
end

// queue macros
pbr_sram_2c u_upper (
    .clk          (clk_port),
    .write_enable (write_enable),
    .write_addr   ({s1_sq, s1_write_idx}),
    .write_data   (s1_hdr[127:64]),
    .read_enable  (issue),
    .read_addr    ({grant_sq, grant_idx}),
    .read_data    (deq_upper)
);

pbr_sram_2c u_lower (
    .clk          (clk_port),
    .write_enable (write_enable),
    .write_addr   ({s1_sq, s1_write_idx}),
    .write_data   (s1_hdr[63:0]),
    .read_enable  (lower_rd_valid),
    .read_addr    (lower_rd_addr),
    .read_data    (lower_rdata)
);

// dequeue registers at edge 3
always @(posedge clk_port) begin
    if (reset) begin
        deq_valid <= 1'b0;
        priority_mask <= 7'd0;
        skid_free <= 3'd4;
    end else begin
        deq_valid <= issue;
        if (issue)
            priority_mask <= next_mask;
        skid_free <= skid_free - {2'd0, issue} + {2'd0, skid_pop};
    end
end

always @(posedge clk_port) begin
    if (issue) begin
        deq_sq <= grant_sq;
        deq_idx <= grant_idx;
    end
end

// sub-queue pointers, back-off and credits
genvar s;

generate
    for (s = 0; s < 8; s = s + 1) begin : sub_queue
        reg [4:0] write_pointer;
        reg [4:0] read_pointer;
        reg [4:0] head_pointer;
        reg [4:0] credits_owed;
        reg [3:0] backoff_count;
        reg backoff_active;

        wire allocate = allocate_select[s];
        wire release_entry = release_select[s];
        wire withdraw = withdraw_select[s];
        wire [4:0] write_next = write_pointer + {4'd0, allocate};
        wire [4:0] head_next = head_pointer + {4'd0, release_entry};
        wire [4:0] free_entries = {~head_next[4], head_next[3:0]} - write_next;
        wire rewind_wrap = res_idx < head_pointer[3:0];

        assign write_indices[4*s +: 4] = write_pointer[3:0];
        assign read_indices[4*s +: 4] = read_pointer[3:0];
        assign full[s] = (write_pointer[4] != head_pointer[4]) && (write_pointer[3:0] == head_pointer[3:0]);
        assign unread[s] = read_pointer != write_pointer;
        assign occupied[s] = write_pointer != head_pointer;
        assign owing[s] = credits_owed != 5'd0;
        assign backed_off[s] = backoff_active;
        assign returning[s] = advertised_q & link_ready & owing[s];

        // pointers
        always @(posedge clk_port) begin
            if (reset) begin
                write_pointer <= 5'd0;
                read_pointer <= 5'd0;
                head_pointer <= 5'd0;
            end else begin
                write_pointer <= write_next;
                head_pointer <= head_next;
                // rewind to the withdrawn entry
                if (withdraw)
                    read_pointer <= {head_pointer[4] ^ rewind_wrap, res_idx};
                else if (grant[s])
                    read_pointer <= read_pointer + 5'd1;
            end
        end

        // back-off after a withdrawal
        always @(posedge clk_port) begin
            if (reset) begin
                backoff_active <= 1'b0;
                backoff_count <= 4'd0;
            end else if (withdraw) begin
                backoff_active <= 1'b1;
                backoff_count <= 4'd15;
            end else if (backoff_active) begin
                backoff_active <= backoff_count != 4'd0;
                backoff_count <= backoff_count - 4'd1;
            end
        end

        // upstream credits owed
        always @(posedge clk_port) begin
            if (reset)
                credits_owed <= 5'd0;
            else if (link_rise)
                credits_owed <= free_entries;
            else
                credits_owed <= credits_owed + {4'd0, release_entry} - {4'd0, returning[s]};
        end
    end
endgenerate

// credit return and busy
always @(posedge clk_port) begin
    if (reset) begin
        advertised_q <= 1'b0;
        pc_crd_rtn <= 8'd0;
        busy <= 1'b0;
    end else begin
        advertised_q <= link_ready;
        pc_crd_rtn <= returning;
        busy <= ~ready_q | s1_valid | link_rise | (|occupied) | (link_ready & (|owing)) | (|backed_off);
    end
end

endmodule
