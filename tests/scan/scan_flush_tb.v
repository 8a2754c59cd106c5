// Scan flush testbench
`timescale 1ns/1ps
module scan_flush_tb;

  reg scan_clock = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  wire [7:0] pc0_crd_rtn;
  wire [7:0] pc1_crd_rtn;
  wire [7:0] pc2_crd_rtn;
  wire [7:0] pc3_crd_rtn;
  wire pc0_ready;
  wire pc1_ready;
  wire pc2_ready;
  wire pc3_ready;
  wire [3:0] xb_req_valid;
  wire [19:0] xb_req_dest;
  wire [3:0] xb_req_vc;
  wire [511:0] xb_req_hdr;
  wire xb_ready;
  wire mgmt_ack;
  wire [31:0] mgmt_rdata;
  wire mgmt_err;

  integer segment;
  integer cycles;
  integer edge_count;
  integer chain;
  reg [15:0] lfsr [0:8];

  // Drive one scan clock of 5 ns on both clock pins
  always #2.5 scan_clock = ~scan_clock;

  // Hold both resets released. Every reset is synchronous and the synchronizer flops
  // are off the chains, so the reset level never reaches a shifting flop.
  didim_pbr dut (
    .clk_core (scan_clock),
    .rst_core_n (1'b1),
    .clk_mgmt (scan_clock),
    .rst_mgmt_n (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .pc0_valid (1'b0), .pc0_vc (1'b0), .pc0_hdr (128'd0), .pc0_link_up (1'b1),
    .pc0_crd_rtn (pc0_crd_rtn), .pc0_ready (pc0_ready),
    .pc1_valid (1'b0), .pc1_vc (1'b0), .pc1_hdr (128'd0), .pc1_link_up (1'b1),
    .pc1_crd_rtn (pc1_crd_rtn), .pc1_ready (pc1_ready),
    .pc2_valid (1'b0), .pc2_vc (1'b0), .pc2_hdr (128'd0), .pc2_link_up (1'b1),
    .pc2_crd_rtn (pc2_crd_rtn), .pc2_ready (pc2_ready),
    .pc3_valid (1'b0), .pc3_vc (1'b0), .pc3_hdr (128'd0), .pc3_link_up (1'b1),
    .pc3_crd_rtn (pc3_crd_rtn), .pc3_ready (pc3_ready),
    .xb_req_valid (xb_req_valid),
    .xb_req_dest (xb_req_dest),
    .xb_req_vc (xb_req_vc),
    .xb_req_hdr (xb_req_hdr),
    .xb_gnt (4'd0),
    .xb_crd_valid (4'd0),
    .xb_crd_id (32'd0),
    .xb_cong (96'd0),
    .xb_ready (xb_ready),
    .mgmt_req (1'b0),
    .mgmt_we (1'b0),
    .mgmt_addr (16'd0),
    .mgmt_wdata (32'd0),
    .mgmt_ack (mgmt_ack),
    .mgmt_rdata (mgmt_rdata),
    .mgmt_err (mgmt_err)
  );

  // Pattern bit of a chain at an edge, counted from 1: a lone one, a lone zero, then
  // pseudo-random bits, each part one segment long. The lone bit sits at a place of
  // its own in each chain, so that crossed chains show, and two bits into its part,
  // so that it never touches the edge between two backgrounds.
  function next_bit(input integer chain_index, input integer edge_index);
    integer place;
    integer part;
    begin
      place = (edge_index - 1) % segment;
      part = (edge_index - 1) / segment;
      if (part == 0)
        next_bit = (place == chain_index + 2);
      else if (part == 1)
        next_bit = (place != chain_index + 2);
      else begin
        lfsr[chain_index] = {lfsr[chain_index][14:0],
                             lfsr[chain_index][15] ^ lfsr[chain_index][13] ^ lfsr[chain_index][12] ^ lfsr[chain_index][10]};
        next_bit = lfsr[chain_index][0];
      end
    end
  endfunction

  // Shift, and print the scan outputs after each edge with the inputs for the next
  initial begin
    if (!$value$plusargs("segment=%d", segment))
      segment = 2048;
    cycles = 4 * segment;
    for (chain = 0; chain < 9; chain = chain + 1)
      lfsr[chain] = 16'hace1 ^ (chain * 16'h1f35);
    $display("scan: shifting %0d edges in four parts of %0d", cycles, segment);

    for (edge_count = 0; edge_count <= cycles; edge_count = edge_count + 1) begin
      if (edge_count > 0)
        @(negedge scan_clock);
      for (chain = 0; chain < 9; chain = chain + 1)
        scan_in[chain] = next_bit(chain, edge_count + 1);
      $display("SHIFT %0d %b %b", edge_count, scan_out, scan_in);
      if (edge_count > 0 && edge_count % segment == 0)
        $display("scan: %0d of %0d edges shifted", edge_count, cycles);
    end

    $display("SHIFT-DONE");
    $finish;
  end

endmodule
