// Didim-PBR routing engine top level
module didim_pbr #(
  parameter ROUTE_GROUPS = 8
) (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_mgmt,
  input  wire         rst_mgmt_n,
  input  wire         scan_en,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_out,

  input  wire         pc0_valid,
  input  wire         pc0_vc,
  input  wire [127:0] pc0_hdr,
  input  wire         pc0_link_up,
  output wire [7:0]   pc0_crd_rtn,
  output wire         pc0_ready,

  input  wire         pc1_valid,
  input  wire         pc1_vc,
  input  wire [127:0] pc1_hdr,
  input  wire         pc1_link_up,
  output wire [7:0]   pc1_crd_rtn,
  output wire         pc1_ready,

  input  wire         pc2_valid,
  input  wire         pc2_vc,
  input  wire [127:0] pc2_hdr,
  input  wire         pc2_link_up,
  output wire [7:0]   pc2_crd_rtn,
  output wire         pc2_ready,

  input  wire         pc3_valid,
  input  wire         pc3_vc,
  input  wire [127:0] pc3_hdr,
  input  wire         pc3_link_up,
  output wire [7:0]   pc3_crd_rtn,
  output wire         pc3_ready,

  output wire [3:0]   xb_req_valid,
  output wire [19:0]  xb_req_dest,
  output wire [3:0]   xb_req_vc,
  output wire [511:0] xb_req_hdr,
  input  wire [3:0]   xb_gnt,
  input  wire [3:0]   xb_crd_valid,
  input  wire [31:0]  xb_crd_id,
  input  wire [95:0]  xb_cong,
  output wire         xb_ready,

  input  wire         mgmt_req,
  input  wire         mgmt_we,
  input  wire [15:0]  mgmt_addr,
  input  wire [31:0]  mgmt_wdata,
  output wire         mgmt_ack,
  output wire [31:0]  mgmt_rdata,
  output wire         mgmt_err
);

  wire        reset;
  wire        mgmt_reset;
  wire        ready_q;

  wire        clk_always;
  wire        clk_table;
  wire        clk_vc;
  wire [3:0]  clk_port;

  // Scan chains are stitched in the layout
  assign scan_out = 9'd0;

  // Reset synchronizers
  pbr_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .reset_out  (reset)
  );

  pbr_reset_sync u_mgmt_reset_sync (
    .clk        (clk_mgmt),
    .reset_n_in (rst_mgmt_n),
    .reset_out  (mgmt_reset)
  );

  // Always-on gate
  // The enable is a register rather than a tie, so that the timer propagates
  // the clock through the gate. Reset sets it and nothing clears it.
  (* keep *) reg always_on_q;

  always @(posedge clk_core) begin
    if (reset)
      always_on_q <= 1'b1;
  end

  pbr_clock_gate u_gate_always (
    .clk       (clk_core),
    .enable    (always_on_q),
    .scan_en   (scan_en),
    .gated_clk (clk_always)
  );

  // Port pins, packed by lane
  wire [3:0]   pc_valid = {pc3_valid, pc2_valid, pc1_valid, pc0_valid};
  wire [3:0]   pc_vc = {pc3_vc, pc2_vc, pc1_vc, pc0_vc};
  wire [511:0] pc_hdr = {pc3_hdr, pc2_hdr, pc1_hdr, pc0_hdr};
  wire [3:0]   pc_link_up = {pc3_link_up, pc2_link_up, pc1_link_up, pc0_link_up};
  wire [31:0]  pc_crd_rtn;
  wire [3:0]   pc_ready;

  assign pc0_crd_rtn = pc_crd_rtn[7:0];
  assign pc1_crd_rtn = pc_crd_rtn[15:8];
  assign pc2_crd_rtn = pc_crd_rtn[23:16];
  assign pc3_crd_rtn = pc_crd_rtn[31:24];
  assign pc0_ready = pc_ready[0];
  assign pc1_ready = pc_ready[1];
  assign pc2_ready = pc_ready[2];
  assign pc3_ready = pc_ready[3];

  // Lane signals
  wire [3:0]   link_q;
  wire [3:0]   port_wake;
  wire [3:0]   port_busy;
  wire [3:0]   s1_valid;
  wire [11:0]  s1_sq;
  wire [511:0] s1_hdr;
  wire [3:0]   deq_valid;
  wire [11:0]  deq_sq;
  wire [15:0]  deq_idx;
  wire [255:0] deq_upper;
  wire [3:0]   skid_pop;
  wire [3:0]   l3_valid;
  wire [255:0] l3_upper;
  wire [11:0]  l3_sq;
  wire [15:0]  l3_idx;
  wire [103:0] l3_entry;
  wire [3:0]   l3_ecc_fix;
  wire [3:0]   l3_ecc_bad;
  wire [255:0] lower_rdata;
  wire [19:0]  grp_port;
  wire [3:0]   grp_empty;
  wire [3:0]   res_valid;
  wire [7:0]   res_kind;
  wire [11:0]  res_sq;
  wire [15:0]  res_idx;
  wire [3:0]   v1_valid;
  wire [19:0]  v1_dest;
  wire [3:0]   v1_vc;
  wire [511:0] v1_hdr;
  wire [3:0]   gnt_ok;
  wire [3:0]   crd_ok;
  wire [31:0]  crd_id_q;
  wire [95:0]  cong_q;
  wire [3:0]   drop_valid;
  wire [11:0]  drop_reason;
  wire [47:0]  drop_dpid;
  wire [3:0]   fix_valid;

  // Configuration signals
  wire [3:0]   cfg_map_we;
  wire [3:0]   cfg_pid_we;
  wire [3:0]   cfg_key;
  wire [12:0]  cfg_wdata;
  wire [51:0]  cfg_map_rdata;
  wire [47:0]  cfg_pid;
  wire [3:0]   cfg_port_pending;
  wire         cfg_table_pending;
  wire         rgt_we;
  wire         rgt_count_we;
  wire [4:0]   rgt_group;
  wire [2:0]   rgt_member;
  wire [4:0]   rgt_wdata;
  wire [4:0]   rgt_rd_group;
  wire [2:0]   rgt_rd_member;
  wire [3:0]   rgt_rd_count;
  wire [4:0]   rgt_rd_port;
  wire         drt_req;
  wire         drt_we;
  wire [11:0]  drt_dpid;
  wire [25:0]  drt_wdata;
  wire [31:0]  drt_xor;
  wire         drt_done;
  wire [31:0]  drt_rdata;
  wire         clear_busy;

  // Busy flags
  wire         lookup_busy;
  wire         group_busy;
  wire         credit_busy;
  wire         xbar_busy;
  wire         regs_busy;

  // Regional gates
  wire [3:0] port_enable = {4{reset | ~ready_q}} | port_wake | port_busy | cfg_port_pending;
  wire table_enable = reset | ~ready_q | (|deq_valid) | lookup_busy | group_busy | cfg_table_pending;
  wire vc_enable = reset | ~ready_q | (|l3_valid) | credit_busy | xbar_busy | (|gnt_ok) | (|crd_ok) | regs_busy;

  pbr_clock_gate u_gate_port0 (
    .clk       (clk_core),
    .enable    (port_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (clk_port[0])
  );

  pbr_clock_gate u_gate_port1 (
    .clk       (clk_core),
    .enable    (port_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (clk_port[1])
  );

  pbr_clock_gate u_gate_port2 (
    .clk       (clk_core),
    .enable    (port_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_port[2])
  );

  pbr_clock_gate u_gate_port3 (
    .clk       (clk_core),
    .enable    (port_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_port[3])
  );

  pbr_clock_gate u_gate_table (
    .clk       (clk_core),
    .enable    (table_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_table)
  );

  pbr_clock_gate u_gate_vc (
    .clk       (clk_core),
    .enable    (vc_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_vc)
  );

  // Port 0
  pbr_ingress u_ingress0 (
    .clk_root      (clk_core),
    .clk_always    (clk_always),
    .clk_port      (clk_port[0]),
    .scan_en       (scan_en),
    .reset         (reset),
    .ready_q       (ready_q),
    .pc_valid      (pc_valid[0]),
    .pc_vc         (pc_vc[0]),
    .pc_hdr        (pc_hdr[127:0]),
    .pc_link_up    (pc_link_up[0]),
    .pc_ready      (pc_ready[0]),
    .link_q        (link_q[0]),
    .wake_q        (port_wake[0]),
    .s1_valid      (s1_valid[0]),
    .s1_sq         (s1_sq[2:0]),
    .s1_hdr        (s1_hdr[127:0]),
    .cfg_map_we    (cfg_map_we[0]),
    .cfg_pid_we    (cfg_pid_we[0]),
    .cfg_key       (cfg_key),
    .cfg_wdata     (cfg_wdata),
    .cfg_map_rdata (cfg_map_rdata[12:0]),
    .cfg_pid       (cfg_pid[11:0])
  );

  pbr_hdr_queue u_queue0 (
    .clk_port       (clk_port[0]),
    .reset          (reset),
    .ready_q        (ready_q),
    .link_q         (link_q[0]),
    .s1_valid       (s1_valid[0]),
    .s1_sq          (s1_sq[2:0]),
    .s1_hdr         (s1_hdr[127:0]),
    .deq_valid      (deq_valid[0]),
    .deq_sq         (deq_sq[2:0]),
    .deq_idx        (deq_idx[3:0]),
    .deq_upper      (deq_upper[63:0]),
    .skid_pop       (skid_pop[0]),
    .lower_rd_valid (l3_valid[0]),
    .lower_rd_addr  ({l3_sq[2:0], l3_idx[3:0]}),
    .lower_rdata    (lower_rdata[63:0]),
    .res_valid      (res_valid[0]),
    .res_kind       (res_kind[1:0]),
    .res_sq         (res_sq[2:0]),
    .res_idx        (res_idx[3:0]),
    .pc_crd_rtn     (pc_crd_rtn[7:0]),
    .busy           (port_busy[0])
  );

  // Port 1
  pbr_ingress u_ingress1 (
    .clk_root      (clk_core),
    .clk_always    (clk_always),
    .clk_port      (clk_port[1]),
    .scan_en       (scan_en),
    .reset         (reset),
    .ready_q       (ready_q),
    .pc_valid      (pc_valid[1]),
    .pc_vc         (pc_vc[1]),
    .pc_hdr        (pc_hdr[255:128]),
    .pc_link_up    (pc_link_up[1]),
    .pc_ready      (pc_ready[1]),
    .link_q        (link_q[1]),
    .wake_q        (port_wake[1]),
    .s1_valid      (s1_valid[1]),
    .s1_sq         (s1_sq[5:3]),
    .s1_hdr        (s1_hdr[255:128]),
    .cfg_map_we    (cfg_map_we[1]),
    .cfg_pid_we    (cfg_pid_we[1]),
    .cfg_key       (cfg_key),
    .cfg_wdata     (cfg_wdata),
    .cfg_map_rdata (cfg_map_rdata[25:13]),
    .cfg_pid       (cfg_pid[23:12])
  );

  pbr_hdr_queue u_queue1 (
    .clk_port       (clk_port[1]),
    .reset          (reset),
    .ready_q        (ready_q),
    .link_q         (link_q[1]),
    .s1_valid       (s1_valid[1]),
    .s1_sq          (s1_sq[5:3]),
    .s1_hdr         (s1_hdr[255:128]),
    .deq_valid      (deq_valid[1]),
    .deq_sq         (deq_sq[5:3]),
    .deq_idx        (deq_idx[7:4]),
    .deq_upper      (deq_upper[127:64]),
    .skid_pop       (skid_pop[1]),
    .lower_rd_valid (l3_valid[1]),
    .lower_rd_addr  ({l3_sq[5:3], l3_idx[7:4]}),
    .lower_rdata    (lower_rdata[127:64]),
    .res_valid      (res_valid[1]),
    .res_kind       (res_kind[3:2]),
    .res_sq         (res_sq[5:3]),
    .res_idx        (res_idx[7:4]),
    .pc_crd_rtn     (pc_crd_rtn[15:8]),
    .busy           (port_busy[1])
  );

  // Port 2
  pbr_ingress u_ingress2 (
    .clk_root      (clk_core),
    .clk_always    (clk_always),
    .clk_port      (clk_port[2]),
    .scan_en       (scan_en),
    .reset         (reset),
    .ready_q       (ready_q),
    .pc_valid      (pc_valid[2]),
    .pc_vc         (pc_vc[2]),
    .pc_hdr        (pc_hdr[383:256]),
    .pc_link_up    (pc_link_up[2]),
    .pc_ready      (pc_ready[2]),
    .link_q        (link_q[2]),
    .wake_q        (port_wake[2]),
    .s1_valid      (s1_valid[2]),
    .s1_sq         (s1_sq[8:6]),
    .s1_hdr        (s1_hdr[383:256]),
    .cfg_map_we    (cfg_map_we[2]),
    .cfg_pid_we    (cfg_pid_we[2]),
    .cfg_key       (cfg_key),
    .cfg_wdata     (cfg_wdata),
    .cfg_map_rdata (cfg_map_rdata[38:26]),
    .cfg_pid       (cfg_pid[35:24])
  );

  pbr_hdr_queue u_queue2 (
    .clk_port       (clk_port[2]),
    .reset          (reset),
    .ready_q        (ready_q),
    .link_q         (link_q[2]),
    .s1_valid       (s1_valid[2]),
    .s1_sq          (s1_sq[8:6]),
    .s1_hdr         (s1_hdr[383:256]),
    .deq_valid      (deq_valid[2]),
    .deq_sq         (deq_sq[8:6]),
    .deq_idx        (deq_idx[11:8]),
    .deq_upper      (deq_upper[191:128]),
    .skid_pop       (skid_pop[2]),
    .lower_rd_valid (l3_valid[2]),
    .lower_rd_addr  ({l3_sq[8:6], l3_idx[11:8]}),
    .lower_rdata    (lower_rdata[191:128]),
    .res_valid      (res_valid[2]),
    .res_kind       (res_kind[5:4]),
    .res_sq         (res_sq[8:6]),
    .res_idx        (res_idx[11:8]),
    .pc_crd_rtn     (pc_crd_rtn[23:16]),
    .busy           (port_busy[2])
  );

  // Port 3
  pbr_ingress u_ingress3 (
    .clk_root      (clk_core),
    .clk_always    (clk_always),
    .clk_port      (clk_port[3]),
    .scan_en       (scan_en),
    .reset         (reset),
    .ready_q       (ready_q),
    .pc_valid      (pc_valid[3]),
    .pc_vc         (pc_vc[3]),
    .pc_hdr        (pc_hdr[511:384]),
    .pc_link_up    (pc_link_up[3]),
    .pc_ready      (pc_ready[3]),
    .link_q        (link_q[3]),
    .wake_q        (port_wake[3]),
    .s1_valid      (s1_valid[3]),
    .s1_sq         (s1_sq[11:9]),
    .s1_hdr        (s1_hdr[511:384]),
    .cfg_map_we    (cfg_map_we[3]),
    .cfg_pid_we    (cfg_pid_we[3]),
    .cfg_key       (cfg_key),
    .cfg_wdata     (cfg_wdata),
    .cfg_map_rdata (cfg_map_rdata[51:39]),
    .cfg_pid       (cfg_pid[47:36])
  );

  pbr_hdr_queue u_queue3 (
    .clk_port       (clk_port[3]),
    .reset          (reset),
    .ready_q        (ready_q),
    .link_q         (link_q[3]),
    .s1_valid       (s1_valid[3]),
    .s1_sq          (s1_sq[11:9]),
    .s1_hdr         (s1_hdr[511:384]),
    .deq_valid      (deq_valid[3]),
    .deq_sq         (deq_sq[11:9]),
    .deq_idx        (deq_idx[15:12]),
    .deq_upper      (deq_upper[255:192]),
    .skid_pop       (skid_pop[3]),
    .lower_rd_valid (l3_valid[3]),
    .lower_rd_addr  ({l3_sq[11:9], l3_idx[15:12]}),
    .lower_rdata    (lower_rdata[255:192]),
    .res_valid      (res_valid[3]),
    .res_kind       (res_kind[7:6]),
    .res_sq         (res_sq[11:9]),
    .res_idx        (res_idx[15:12]),
    .pc_crd_rtn     (pc_crd_rtn[31:24]),
    .busy           (port_busy[3])
  );

  // DRT lookup
  pbr_route_lookup u_lookup (
    .clk_table  (clk_table),
    .reset      (reset),
    .deq_valid  (deq_valid),
    .deq_sq     (deq_sq),
    .deq_idx    (deq_idx),
    .deq_upper  (deq_upper),
    .skid_pop   (skid_pop),
    .l3_valid   (l3_valid),
    .l3_upper   (l3_upper),
    .l3_sq      (l3_sq),
    .l3_idx     (l3_idx),
    .l3_entry   (l3_entry),
    .l3_ecc_fix (l3_ecc_fix),
    .l3_ecc_bad (l3_ecc_bad),
    .drt_req    (drt_req),
    .drt_we     (drt_we),
    .drt_dpid   (drt_dpid),
    .drt_wdata  (drt_wdata),
    .drt_xor    (drt_xor),
    .drt_done   (drt_done),
    .drt_rdata  (drt_rdata),
    .clear_busy (clear_busy),
    .busy       (lookup_busy)
  );

  // Route groups
  wire [19:0] l3_group;
  wire [3:0]  l3_uio;
  wire [47:0] l3_spid;

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      assign l3_group[5*lane +: 5] = l3_entry[26*lane + 18 +: 5];
      assign l3_uio[lane] = l3_upper[64*lane + 37];
      assign l3_spid[12*lane +: 12] = l3_upper[64*lane + 40 +: 12];
    end
  endgenerate

  pbr_route_group #(
    .ROUTE_GROUPS (ROUTE_GROUPS)
  ) u_group (
    .clk_table     (clk_table),
    .reset         (reset),
    .cong_q        (cong_q),
    .rgt_we        (rgt_we),
    .rgt_count_we  (rgt_count_we),
    .rgt_group     (rgt_group),
    .rgt_member    (rgt_member),
    .rgt_wdata     (rgt_wdata),
    .rgt_rd_group  (rgt_rd_group),
    .rgt_rd_member (rgt_rd_member),
    .rgt_rd_count  (rgt_rd_count),
    .rgt_rd_port   (rgt_rd_port),
    .l3_group      (l3_group),
    .l3_uio        (l3_uio),
    .l3_spid       (l3_spid),
    .grp_port      (grp_port),
    .grp_empty     (grp_empty),
    .busy          (group_busy)
  );

  // Credit check and spend
  pbr_vc_credit u_credit (
    .clk_vc      (clk_vc),
    .reset       (reset),
    .l3_valid    (l3_valid),
    .l3_upper    (l3_upper),
    .l3_sq       (l3_sq),
    .l3_idx      (l3_idx),
    .l3_entry    (l3_entry),
    .l3_ecc_fix  (l3_ecc_fix),
    .l3_ecc_bad  (l3_ecc_bad),
    .grp_port    (grp_port),
    .grp_empty   (grp_empty),
    .lower_rdata (lower_rdata),
    .crd_ok      (crd_ok),
    .crd_id_q    (crd_id_q),
    .gnt_ok      (gnt_ok),
    .res_valid   (res_valid),
    .res_kind    (res_kind),
    .res_sq      (res_sq),
    .res_idx     (res_idx),
    .v1_valid    (v1_valid),
    .v1_dest     (v1_dest),
    .v1_vc       (v1_vc),
    .v1_hdr      (v1_hdr),
    .drop_valid  (drop_valid),
    .drop_reason (drop_reason),
    .drop_dpid   (drop_dpid),
    .fix_valid   (fix_valid),
    .busy        (credit_busy)
  );

  // Crossbar port
  pbr_xbar_if u_xbar (
    .clk_root     (clk_core),
    .clk_always   (clk_always),
    .clk_vc       (clk_vc),
    .scan_en      (scan_en),
    .reset        (reset),
    .ready_q      (ready_q),
    .xb_req_valid (xb_req_valid),
    .xb_req_dest  (xb_req_dest),
    .xb_req_vc    (xb_req_vc),
    .xb_req_hdr   (xb_req_hdr),
    .xb_gnt       (xb_gnt),
    .xb_crd_valid (xb_crd_valid),
    .xb_crd_id    (xb_crd_id),
    .xb_cong      (xb_cong),
    .xb_ready     (xb_ready),
    .v1_valid     (v1_valid),
    .v1_dest      (v1_dest),
    .v1_vc        (v1_vc),
    .v1_hdr       (v1_hdr),
    .gnt_ok       (gnt_ok),
    .crd_ok       (crd_ok),
    .crd_id_q     (crd_id_q),
    .cong_q       (cong_q),
    .busy         (xbar_busy)
  );

  // Register port
  wire        request_sync;
  wire        request_we_q;
  wire [15:0] request_addr_q;
  wire [31:0] request_wdata_q;
  wire        done_q;
  wire [31:0] result_rdata_q;
  wire        result_err_q;

  pbr_mgmt_port u_mgmt (
    .clk_mgmt        (clk_mgmt),
    .mgmt_reset      (mgmt_reset),
    .clk_always      (clk_always),
    .core_reset      (reset),
    .core_ready      (ready_q),
    .mgmt_req        (mgmt_req),
    .mgmt_we         (mgmt_we),
    .mgmt_addr       (mgmt_addr),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_ack        (mgmt_ack),
    .mgmt_rdata      (mgmt_rdata),
    .mgmt_err        (mgmt_err),
    .request_sync    (request_sync),
    .request_we_q    (request_we_q),
    .request_addr_q  (request_addr_q),
    .request_wdata_q (request_wdata_q),
    .done_q          (done_q),
    .result_rdata_q  (result_rdata_q),
    .result_err_q    (result_err_q)
  );

  pbr_core_regs #(
    .ROUTE_GROUPS (ROUTE_GROUPS)
  ) u_regs (
    .clk_vc            (clk_vc),
    .clk_always        (clk_always),
    .reset             (reset),
    .clear_busy        (clear_busy),
    .ready_q           (ready_q),
    .regs_busy         (regs_busy),
    .request_sync      (request_sync),
    .request_we_q      (request_we_q),
    .request_addr_q    (request_addr_q),
    .request_wdata_q   (request_wdata_q),
    .done_q            (done_q),
    .result_rdata_q    (result_rdata_q),
    .result_err_q      (result_err_q),
    .cfg_map_we        (cfg_map_we),
    .cfg_pid_we        (cfg_pid_we),
    .cfg_key           (cfg_key),
    .cfg_wdata         (cfg_wdata),
    .cfg_map_rdata     (cfg_map_rdata),
    .cfg_pid           (cfg_pid),
    .link_q            (link_q),
    .cfg_port_pending  (cfg_port_pending),
    .rgt_we            (rgt_we),
    .rgt_count_we      (rgt_count_we),
    .rgt_group         (rgt_group),
    .rgt_member        (rgt_member),
    .rgt_wdata         (rgt_wdata),
    .rgt_rd_group      (rgt_rd_group),
    .rgt_rd_member     (rgt_rd_member),
    .rgt_rd_count      (rgt_rd_count),
    .rgt_rd_port       (rgt_rd_port),
    .drt_req           (drt_req),
    .drt_we            (drt_we),
    .drt_dpid          (drt_dpid),
    .drt_wdata         (drt_wdata),
    .drt_xor           (drt_xor),
    .drt_done          (drt_done),
    .drt_rdata         (drt_rdata),
    .cfg_table_pending (cfg_table_pending),
    .drop_valid        (drop_valid),
    .drop_reason       (drop_reason),
    .drop_dpid         (drop_dpid),
    .fix_valid         (fix_valid)
  );

endmodule
