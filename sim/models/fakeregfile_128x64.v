// Queue macro model
module fakeregfile_128x64 (
    output reg  [63:0] rdata_out,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

reg [63:0] memory [0:127];

// masked write
always @(posedge wclk) begin
    if (wen_in)
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
end

// registered read
// A read of a row written at the same edge returns X, which the design never
// does. Both clocks come from one net here, so wclk is high at that rclk edge.
always @(posedge rclk) begin
    if (ren_in && wen_in && wclk && raddr_in == waddr_in)
        rdata_out <= {64{1'bx}};
    else if (ren_in)
        rdata_out <= memory[raddr_in];
    else
        rdata_out <= {64{1'bx}};
end

endmodule
