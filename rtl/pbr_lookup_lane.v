// Lookup lane stages L1 to L3
module pbr_lookup_lane (
    input  wire         clk_table,
    input  wire         reset,
    input  wire         won,
    input  wire [63:0]  head_upper,
    input  wire [2:0]   head_sq,
    input  wire [3:0]   head_idx,
    input  wire [7:0]   head_bank,
    input  wire [511:0] bank_rdata,
    output reg          l3_valid,
    output reg  [63:0]  l3_upper,
    output reg  [2:0]   l3_sq,
    output reg  [3:0]   l3_idx,
    output reg  [25:0]  l3_entry,
    output reg          l3_ecc_fix,
    output reg          l3_ecc_bad,
    output wire         busy_next
);

reg l1_valid;
reg [63:0] l1_upper;
reg [2:0] l1_sq;
reg [3:0] l1_idx;
reg [15:0] l1_word;
reg l2_valid;
reg [63:0] l2_upper;
reg [2:0] l2_sq;
reg [3:0] l2_idx;
reg [31:0] l2_codeword;
reg [15:0] word_select;
reg [31:0] codeword;
integer bank;
integer word;

assign busy_next = l1_valid | l2_valid;

// advance the valid bits
always @(posedge clk_table) begin
    if (reset) begin
        l1_valid <= 1'b0;
        l2_valid <= 1'b0;
        l3_valid <= 1'b0;
    end else begin
        l1_valid <= won;
        l2_valid <= l1_valid;
        l3_valid <= l2_valid;
    end
end

// decode the codeword select
// Word 2b+h is half h of bank b, which is bits 32(2b+h)+31:32(2b+h) of the
// bank read bus.
always @* begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
        word_select[2*bank] = head_bank[bank] & ~head_upper[55];
        word_select[2*bank+1] = head_bank[bank] & head_upper[55];
    end
end

// load L1
always @(posedge clk_table) begin
    l1_upper <= head_upper;
    l1_sq <= head_sq;
    l1_idx <= head_idx;
    l1_word <= word_select;
end

// pick the codeword into L2
// The select is qualified by l1_valid because an unread bank drives unknown
// data. An empty stage then carries a zero codeword, which decodes clean, so
// the flags are never high without l3_valid.
always @* begin
    codeword = 32'd0;
    for (word = 0; word < 16; word = word + 1)
        codeword = codeword | ({32{l1_word[word] & l1_valid}} & bank_rdata[32*word +: 32]);
end

always @(posedge clk_table) begin
    l2_upper <= l1_upper;
    l2_sq <= l1_sq;
    l2_idx <= l1_idx;
    l2_codeword <= codeword;
end

// correct into L3
wire [25:0] entry;
wire corrected;
wire uncorrectable;

pbr_secded_decode u_decode (
    .codeword      (l2_codeword),
    .entry         (entry),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
);

always @(posedge clk_table) begin
    l3_upper <= l2_upper;
    l3_sq <= l2_sq;
    l3_idx <= l2_idx;
    l3_entry <= entry;
    l3_ecc_fix <= corrected;
    l3_ecc_bad <= uncorrectable;
end

endmodule
