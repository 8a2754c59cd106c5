// DRT entry SEC-DED encoder
module pbr_secded_encode (
    input  wire [25:0] entry,
    output wire [31:0] codeword
);

// place data bits 0 to 25
localparam [129:0] DATA_POSITION = {
    5'd31, 5'd30, 5'd29, 5'd28, 5'd27, 5'd26, 5'd25, 5'd24, 5'd23, 5'd22, 5'd21,
    5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13, 5'd12, 5'd11, 5'd10, 5'd9,
    5'd7, 5'd6, 5'd5, 5'd3
};

reg [4:0] check;
integer index;

// compute the check bits
always @* begin
    check = 5'd0;
    for (index = 0; index < 26; index = index + 1)
        check = check ^ ({5{entry[index]}} & DATA_POSITION[5*index +: 5]);
end

// add the overall parity
assign codeword = {^{check, entry}, check, entry};

endmodule
