// DRT bank macro model
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [63:0] wd_in,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire        ce_in,
    input  wire        clk
);

reg [63:0] memory [0:255];

// replace the row on a write
always @(posedge clk) begin
    if (ce_in && we_in)
        memory[addr_in] <= wd_in;
end

// register the read
// The output holds a read for one cycle only. Idle and write cycles leave it
// unknown, so that a design that uses a stale output fails in simulation.
always @(posedge clk) begin
    if (ce_in && !we_in)
        rd_out <= memory[addr_in];
    else
        rd_out <= {64{1'bx}};
end

endmodule
