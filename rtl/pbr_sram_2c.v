// Two-clock queue macro wrapper
module pbr_sram_2c (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [6:0]  write_addr,
    input  wire [63:0] write_data,
    input  wire        read_enable,
    input  wire [6:0]  read_addr,
    output wire [63:0] read_data
);

// both ports on the region clock
fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
);

endmodule
