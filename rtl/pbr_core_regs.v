// Register port, core side
module pbr_core_regs #(
  parameter ROUTE_GROUPS = 16
) (
  input  wire         clk_vc,
  input  wire         clk_always,
  input  wire         reset,

  // Table clear and ready
  input  wire         clear_busy,
  output reg          ready_q,
  output reg          regs_busy,

  // Management side
  input  wire         request_sync,
  input  wire         request_we_q,
  input  wire [15:0]  request_addr_q,
  input  wire [31:0]  request_wdata_q,
  output reg          done_q,
  output reg  [31:0]  result_rdata_q,
  output reg          result_err_q,

  // Port configuration
  output reg  [3:0]   cfg_map_we,
  output reg  [3:0]   cfg_pid_we,
  output wire [3:0]   cfg_key,
  output wire [12:0]  cfg_wdata,
  input  wire [51:0]  cfg_map_rdata,
  input  wire [47:0]  cfg_pid,
  input  wire [3:0]   link_q,
  output reg  [3:0]   cfg_port_pending,

  // Route-group table
  output reg          rgt_we,
  output reg          rgt_count_we,
  output reg  [4:0]   rgt_group,
  output wire [2:0]   rgt_member,
  output reg  [4:0]   rgt_wdata,
  output wire [4:0]   rgt_rd_group,
  output wire [2:0]   rgt_rd_member,
  input  wire [3:0]   rgt_rd_count,
  input  wire [4:0]   rgt_rd_port,

  // Destination routing table
  output reg          drt_req,
  output reg          drt_we,
  output wire [11:0]  drt_dpid,
  output wire [25:0]  drt_wdata,
  output wire [31:0]  drt_xor,
  input  wire         drt_done,
  input  wire [31:0]  drt_rdata,
  output reg          cfg_table_pending,

  // Drop and correction events
  input  wire [3:0]   drop_valid,
  input  wire [11:0]  drop_reason,
  input  wire [47:0]  drop_dpid,
  input  wire [3:0]   fix_valid
);

  localparam [31:0] BLOCK_ID = 32'h5042_5201;

  localparam [1:0] STEP_DECODE  = 2'd0;
  localparam [1:0] STEP_ISSUE   = 2'd1;
  localparam [1:0] STEP_CAPTURE = 2'd2;
  localparam [1:0] STEP_FINISH  = 2'd3;

  // Ready and busy

  reg active_q;
  reg event_q;

  // Set ready at the first edge that sees the clear finished
  always @(posedge clk_always) begin
    if (reset)
      ready_q <= 1'b0;
    else if (!clear_busy)
      ready_q <= 1'b1;
  end

  // Busy lags the state by one cycle because it must also wake the region for
  // a request that rose while the region was stopped. A late wake only delays
  // the access, since every condition it covers is held until served.
  always @(posedge clk_always) begin
    if (reset)
      regs_busy <= 1'b0;
    else
      regs_busy <= active_q | (request_sync ^ done_q) | event_q;
  end

  // Access sequence

  reg  [1:0]  step_q;
  reg         request_fell_q;
  reg         write_q;
  reg  [15:0] address_q;
  reg  [31:0] wdata_q;

  reg         sel_id_q;
  reg         sel_status_q;
  reg         sel_ecc_diag_q;
  reg  [3:0]  sel_pid_q;
  reg  [4:0]  sel_drop_q;
  reg         sel_drop_first_q;
  reg         sel_ecc_corrected_q;
  reg  [3:0]  sel_map_q;
  reg         sel_rgt_count_q;
  reg         sel_rgt_member_q;
  reg         sel_drt_q;
  reg         error_q;

  wire start = request_sync & ready_q & ~active_q & ~done_q;
  wire decode_step = active_q & (step_q == STEP_DECODE);
  wire issue_step = active_q & (step_q == STEP_ISSUE);
  wire capture_step = active_q & (step_q == STEP_CAPTURE);
  wire finish_step = active_q & (step_q == STEP_FINISH);
  wire local_write = issue_step & write_q & ~error_q;

  // Decode the word address
  wire        is_id = (address_q == 16'h0000);
  wire        is_status = (address_q == 16'h0001);
  wire        is_ecc_diag = (address_q == 16'h0002);
  wire        is_pid_range = (address_q[15:2] == 14'h0001);
  wire        is_drop_range = (address_q[15:3] == 13'h0002) & (address_q[2:0] <= 3'd4);
  wire        is_drop_first = (address_q == 16'h0015);
  wire        is_ecc_corrected = (address_q == 16'h0016);
  wire        is_map_range = (address_q[15:6] == 10'h004);
  wire        is_rgt_count = (address_q[15:8] == 8'h02) & (address_q[7:0] < ROUTE_GROUPS);
  wire        is_rgt_member = (address_q[15:8] == 8'h04) & (address_q[7:3] < ROUTE_GROUPS);
  wire        is_drt = (address_q[15:12] == 4'h1);
  wire [3:0]  port_onehot = 4'b0001 << address_q[1:0];
  wire [3:0]  map_onehot = 4'b0001 << address_q[5:4];
  wire [4:0]  drop_onehot = 5'b00001 << address_q[2:0];
  wire        is_read_only = is_id | is_status;
  wire        is_mapped = is_id | is_status | is_ecc_diag | is_pid_range | is_drop_range
                        | is_drop_first | is_ecc_corrected | is_map_range | is_rgt_count
                        | is_rgt_member | is_drt;
  wire [3:0]  count_clamped = (wdata_q[3:0] > 4'd8) ? 4'd8 : wdata_q[3:0];

  // Sequence and done
  always @(posedge clk_vc) begin
    if (reset) begin
      active_q       <= 1'b0;
      step_q         <= STEP_DECODE;
      request_fell_q <= 1'b0;
      done_q         <= 1'b0;
    end else if (start) begin
      active_q       <= 1'b1;
      step_q         <= STEP_DECODE;
      request_fell_q <= 1'b0;
    end else if (active_q) begin
      if (!request_sync)
        request_fell_q <= 1'b1;
      if (finish_step) begin
        active_q <= 1'b0;
        done_q   <= request_sync & ~request_fell_q;
      end else if (decode_step || issue_step || !sel_drt_q || error_q || drt_done) begin
        step_q <= step_q + 2'd1;
      end
    end else if (done_q && !request_sync) begin
      done_q <= 1'b0;
    end
  end

  // Capture the request at the start
  always @(posedge clk_vc) begin
    if (reset) begin
      write_q   <= 1'b0;
      address_q <= 16'd0;
    end else if (start) begin
      write_q   <= request_we_q;
      address_q <= request_addr_q;
    end
  end

  always @(posedge clk_vc) begin
    if (start)
      wdata_q <= request_wdata_q;
  end

  // Register the decode
  always @(posedge clk_vc) begin
    if (reset) begin
      sel_id_q            <= 1'b0;
      sel_status_q        <= 1'b0;
      sel_ecc_diag_q      <= 1'b0;
      sel_pid_q           <= 4'd0;
      sel_drop_q          <= 5'd0;
      sel_drop_first_q    <= 1'b0;
      sel_ecc_corrected_q <= 1'b0;
      sel_map_q           <= 4'd0;
      sel_rgt_count_q     <= 1'b0;
      sel_rgt_member_q    <= 1'b0;
      sel_drt_q           <= 1'b0;
      error_q             <= 1'b0;
      rgt_group           <= 5'd0;
      rgt_wdata           <= 5'd0;
    end else if (decode_step) begin
      sel_id_q            <= is_id;
      sel_status_q        <= is_status;
      sel_ecc_diag_q      <= is_ecc_diag;
      sel_pid_q           <= is_pid_range ? port_onehot : 4'd0;
      sel_drop_q          <= is_drop_range ? drop_onehot : 5'd0;
      sel_drop_first_q    <= is_drop_first;
      sel_ecc_corrected_q <= is_ecc_corrected;
      sel_map_q           <= is_map_range ? map_onehot : 4'd0;
      sel_rgt_count_q     <= is_rgt_count;
      sel_rgt_member_q    <= is_rgt_member;
      sel_drt_q           <= is_drt;
      error_q             <= ~is_mapped | (write_q & is_read_only);
      rgt_group           <= address_q[10] ? address_q[7:3] : address_q[4:0];
      rgt_wdata           <= address_q[10] ? wdata_q[4:0] : {1'b0, count_clamped};
    end
  end

  // Hold the region clocks on until the access is finished, one edge past the
  // write so that the second RGT copy takes it too.
  always @(posedge clk_vc) begin
    if (reset) begin
      cfg_port_pending  <= 4'd0;
      cfg_table_pending <= 1'b0;
    end else if (decode_step) begin
      cfg_port_pending  <= (is_pid_range ? port_onehot : 4'd0) | (is_map_range ? map_onehot : 4'd0);
      cfg_table_pending <= is_rgt_count | is_rgt_member | is_drt;
    end else if (finish_step) begin
      cfg_port_pending  <= 4'd0;
      cfg_table_pending <= 1'b0;
    end
  end

  // Single-cycle writes to the ports and the RGT
  always @(posedge clk_vc) begin
    if (reset) begin
      cfg_map_we   <= 4'd0;
      cfg_pid_we   <= 4'd0;
      rgt_we       <= 1'b0;
      rgt_count_we <= 1'b0;
    end else begin
      cfg_map_we   <= local_write ? sel_map_q : 4'd0;
      cfg_pid_we   <= local_write ? sel_pid_q : 4'd0;
      rgt_we       <= local_write & sel_rgt_member_q;
      rgt_count_we <= local_write & sel_rgt_count_q;
    end
  end

  assign cfg_key = address_q[3:0];
  assign cfg_wdata = wdata_q[12:0];
  assign rgt_member = address_q[2:0];
  assign rgt_rd_group = rgt_group;
  assign rgt_rd_member = address_q[2:0];

  // DRT request, held until done
  always @(posedge clk_vc) begin
    if (reset) begin
      drt_req <= 1'b0;
      drt_we  <= 1'b0;
    end else if (issue_step && sel_drt_q && !error_q) begin
      drt_req <= 1'b1;
      drt_we  <= write_q;
    end else if (drt_done) begin
      drt_req <= 1'b0;
    end
  end

  assign drt_dpid = address_q[11:0];
  assign drt_wdata = wdata_q[25:0];

  // Registers held here

  reg  [31:0] ecc_diag_q;
  reg  [79:0] drop_counter_q;
  reg  [31:0] drop_first_q;
  reg  [15:0] ecc_corrected_q;

  // ECC_DIAG clears when the DRT write that used it completes
  always @(posedge clk_vc) begin
    if (reset)
      ecc_diag_q <= 32'd0;
    else if (local_write && sel_ecc_diag_q)
      ecc_diag_q <= wdata_q;
    else if (capture_step && sel_drt_q && write_q && drt_done)
      ecc_diag_q <= 32'd0;
  end

  assign drt_xor = ecc_diag_q;

  // Count the events of this cycle per reason
  reg  [14:0] drop_count_q;
  reg  [2:0]  fix_count_q;
  reg         first_valid_q;
  reg  [2:0]  first_reason_q;
  reg  [1:0]  first_port_q;
  reg  [11:0] first_dpid_q;

  reg  [14:0] drop_count_next;
  reg  [2:0]  fix_count_next;
  reg         first_valid_next;
  reg  [2:0]  first_reason_next;
  reg  [1:0]  first_port_next;
  reg  [11:0] first_dpid_next;

  always @(*) begin : count_events
    integer lane;
    integer reason;
    drop_count_next   = 15'd0;
    fix_count_next    = 3'd0;
    first_valid_next  = 1'b0;
    first_reason_next = 3'd0;
    first_port_next   = 2'd0;
    first_dpid_next   = 12'd0;
    for (reason = 1; reason <= 5; reason = reason + 1)
      for (lane = 0; lane < 4; lane = lane + 1)
        if (drop_valid[lane] && drop_reason[3*lane +: 3] == reason[2:0])
          drop_count_next[3*(reason-1) +: 3] = drop_count_next[3*(reason-1) +: 3] + 3'd1;
    for (lane = 0; lane < 4; lane = lane + 1)
      if (fix_valid[lane])
        fix_count_next = fix_count_next + 3'd1;
    for (lane = 3; lane >= 0; lane = lane - 1)
      if (drop_valid[lane]) begin
        first_valid_next  = 1'b1;
        first_reason_next = drop_reason[3*lane +: 3];
        first_port_next   = lane[1:0];
        first_dpid_next   = drop_dpid[12*lane +: 12];
      end
  end

  always @(posedge clk_vc) begin
    if (reset) begin
      drop_count_q   <= 15'd0;
      fix_count_q    <= 3'd0;
      first_valid_q  <= 1'b0;
      first_reason_q <= 3'd0;
      first_port_q   <= 2'd0;
      first_dpid_q   <= 12'd0;
      event_q        <= 1'b0;
    end else begin
      drop_count_q   <= drop_count_next;
      fix_count_q    <= fix_count_next;
      first_valid_q  <= first_valid_next;
      first_reason_q <= first_reason_next;
      first_port_q   <= first_port_next;
      first_dpid_q   <= first_dpid_next;
      event_q        <= (|drop_valid) | (|fix_valid);
    end
  end

  // Saturating drop counters, cleared by any write
  genvar counter;

  generate
    for (counter = 0; counter < 5; counter = counter + 1) begin : g_drop
      wire [16:0] sum = {1'b0, drop_counter_q[16*counter +: 16]} + {14'd0, drop_count_q[3*counter +: 3]};

      always @(posedge clk_vc) begin
        if (reset || (local_write && sel_drop_q[counter]))
          drop_counter_q[16*counter +: 16] <= 16'd0;
        else
          drop_counter_q[16*counter +: 16] <= sum[16] ? 16'hffff : sum[15:0];
      end
    end
  endgenerate

  wire [16:0] corrected_sum = {1'b0, ecc_corrected_q} + {14'd0, fix_count_q};

  always @(posedge clk_vc) begin
    if (reset || (local_write && sel_ecc_corrected_q))
      ecc_corrected_q <= 16'd0;
    else
      ecc_corrected_q <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
  end

  // Log the first drop since cleared
  always @(posedge clk_vc) begin
    if (reset || (local_write && sel_drop_first_q))
      drop_first_q <= 32'd0;
    else if (first_valid_q && !drop_first_q[31])
      drop_first_q <= {1'b1, 12'd0, first_reason_q, 2'd0, first_port_q, first_dpid_q};
  end

  // Read data

  wire [31:0] status = {11'd0, ROUTE_GROUPS[4:0], 8'd0, link_q, 3'd0, ready_q};

  reg  [31:0] read_data;

  always @(*) begin : select_read
    integer lane;
    integer reason;
    read_data = 32'd0;
    if (sel_id_q)
      read_data = read_data | BLOCK_ID;
    if (sel_status_q)
      read_data = read_data | status;
    if (sel_ecc_diag_q)
      read_data = read_data | ecc_diag_q;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (sel_pid_q[lane])
        read_data = read_data | {20'd0, cfg_pid[12*lane +: 12]};
      if (sel_map_q[lane])
        read_data = read_data | {19'd0, cfg_map_rdata[13*lane +: 13]};
    end
    for (reason = 0; reason < 5; reason = reason + 1)
      if (sel_drop_q[reason])
        read_data = read_data | {16'd0, drop_counter_q[16*reason +: 16]};
    if (sel_drop_first_q)
      read_data = read_data | drop_first_q;
    if (sel_ecc_corrected_q)
      read_data = read_data | {16'd0, ecc_corrected_q};
    if (sel_rgt_count_q)
      read_data = read_data | {28'd0, rgt_rd_count};
    if (sel_rgt_member_q)
      read_data = read_data | {27'd0, rgt_rd_port};
  end

  // Result, held while done is high
  // No reset, so that a done raised just before a core reset is still
  // answered with its own result.
  always @(posedge clk_vc) begin
    if (capture_step && (!sel_drt_q || error_q || drt_done)) begin
      result_err_q <= error_q;
      if (write_q || error_q)
        result_rdata_q <= 32'd0;
      else if (sel_drt_q)
        result_rdata_q <= drt_rdata;
      else
        result_rdata_q <= read_data;
    end
  end

endmodule
