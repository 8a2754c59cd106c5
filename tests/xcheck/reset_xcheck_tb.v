// Four-state reset check
`timescale 1ns/1ps
module reset_xcheck_tb;

  reg clk_core = 1'b0;
  reg clk_mgmt = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_mgmt_n = 1'b0;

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
  wire [8:0] scan_out;

  integer core_cycles = 0;
  integer mgmt_cycles = 0;
  integer failures = 0;

  always #0.444 clk_core = ~clk_core;
  always #2.0 clk_mgmt = ~clk_mgmt;

  // Quiet neighbours: links up, nothing offered
  didim_pbr dut (
    .clk_core (clk_core),
    .rst_core_n (rst_core_n),
    .clk_mgmt (clk_mgmt),
    .rst_mgmt_n (rst_mgmt_n),
    .scan_en (1'b0),
    .scan_in (9'd0),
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

  wire [37:0] core_controls = {pc0_crd_rtn, pc1_crd_rtn, pc2_crd_rtn, pc3_crd_rtn,
                               pc0_ready, pc1_ready, pc2_ready, pc3_ready};
  wire [4:0] xbar_controls = {xb_req_valid, xb_ready};
  wire [1:0] mgmt_controls = {mgmt_ack, mgmt_err};

  // Check core outputs from the fourth edge of reset on
  always @(posedge clk_core) begin
    core_cycles = core_cycles + 1;
    if (core_cycles > 4) begin
      if (^core_controls === 1'bx || ^xbar_controls === 1'bx) begin
        failures = failures + 1;
        if (failures < 10)
          $display("XCHECK unknown core control output at cycle %0d: pc %b xb %b", core_cycles, core_controls, xbar_controls);
      end
    end
  end

  // Check register-port outputs from the fourth edge of reset on
  always @(posedge clk_mgmt) begin
    mgmt_cycles = mgmt_cycles + 1;
    if (mgmt_cycles > 4) begin
      if (^mgmt_controls === 1'bx) begin
        failures = failures + 1;
        if (failures < 10)
          $display("XCHECK unknown register-port output at cycle %0d: %b", mgmt_cycles, mgmt_controls);
      end
    end
  end

  // Reset, release, and run through the table clear
  initial begin
    $display("XCHECK holding both resets for 20 core cycles");
    #17.76;
    rst_core_n = 1'b1;
    rst_mgmt_n = 1'b1;
    $display("XCHECK resets released, waiting for ready");
    wait (xb_ready === 1'b1);
    $display("XCHECK ready at core cycle %0d", core_cycles);
    #88.8;
    if (pc0_ready !== 1'b1 || pc3_ready !== 1'b1) begin
      failures = failures + 1;
      $display("XCHECK port ready did not rise with xb_ready");
    end
    if (failures != 0)
      $error("XCHECK FAIL: %0d cycles with an unknown control output", failures);
    else
      $display("XCHECK PASS: no control output unknown after reset, %0d core cycles checked", core_cycles);
    $finish;
  end

  // Watchdog
  initial begin
    #2000;
    $error("XCHECK FAIL: ready never rose");
    $finish;
  end

endmodule
