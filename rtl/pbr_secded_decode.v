// DRT entry SEC-DED decoder
module pbr_secded_decode (
    input  wire [31:0] codeword,
    output wire [25:0] entry,
    output wire        corrected,
    output wire        uncorrectable
);

// place data bits 0 to 25
localparam [129:0] DATA_POSITION = {
    5'd31, 5'd30, 5'd29, 5'd28, 5'd27, 5'd26, 5'd25, 5'd24, 5'd23, 5'd22, 5'd21,
    5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13, 5'd12, 5'd11, 5'd10, 5'd9,
    5'd7, 5'd6, 5'd5, 5'd3
};

reg [4:0] syndrome;
reg [25:0] flip;
integer index;
integer position;

wire parity_error = ^codeword;

// compute the syndrome
always @* begin
    syndrome = codeword[30:26];
    for (index = 0; index < 26; index = index + 1)
        syndrome = syndrome ^ ({5{codeword[index]}} & DATA_POSITION[5*index +: 5]);
end

// flip the data bit that the syndrome names
// A syndrome that names a check bit, or a zero syndrome with the parity bit
// flipped, flips no data bit.
always @* begin
    for (position = 0; position < 26; position = position + 1)
        flip[position] = parity_error & (syndrome == DATA_POSITION[5*position +: 5]);
end

assign entry = codeword[25:0] ^ flip;
assign corrected = parity_error;
assign uncorrectable = ~parity_error & (|syndrome);

endmodule
