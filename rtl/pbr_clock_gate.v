// Clock gate wrapper
module pbr_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
