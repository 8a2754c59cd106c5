// Two-flop synchronizer, with a model that can take two extra edges
// A bad input for scripts/bench_late.sh: the bench must fail on it.
module pbr_sync (
  input  wire clk,
  input  wire clear,
  input  wire data_in,
  output wire data_out
);

  reg meta_q;
  reg sync_q;

`ifdef PBR_SYNC_MODEL
  // Simulation model: the testbench may give a transition one edge more, as a
  // first stage that resolves late can in silicon, but never two in a row.
  reg delayed_q;
  reg late;
`endif

  // The clear acts on the second stage only, so that no logic sits ahead of the
  // first stage.
  always @(posedge clk) begin
`ifdef PBR_SYNC_MODEL
    late = data_in != meta_q && didim_pbr_tb.sync_late();
    delayed_q <= late;
    if (!late)
`endif
    meta_q <= data_in;
    sync_q <= !clear && meta_q;
  end

  assign data_out = sync_q;

endmodule
