// Reset synchronizer
module pbr_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  output wire reset_out
);

  reg meta_q;
  reg sync_q;

  // Keep both flops free of an asynchronous clear so that the internal reset
  // asserts and releases only on clock edges.
  always @(posedge clk) begin
    meta_q <= reset_n_in;
    sync_q <= meta_q;
  end

  assign reset_out = ~sync_q;

endmodule
