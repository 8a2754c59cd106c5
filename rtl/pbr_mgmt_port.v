// Register port, management side
module pbr_mgmt_port (
  input  wire        clk_mgmt,
  input  wire        mgmt_reset,
  input  wire        clk_always,
  input  wire        core_reset,
  input  wire        core_ready,

  input  wire        mgmt_req,
  input  wire        mgmt_we,
  input  wire [15:0] mgmt_addr,
  input  wire [31:0] mgmt_wdata,
  output reg         mgmt_ack,
  output reg  [31:0] mgmt_rdata,
  output reg         mgmt_err,

  output wire        request_sync,
  output reg         request_we_q,
  output reg  [15:0] request_addr_q,
  output reg  [31:0] request_wdata_q,
  input  wire        done_q,
  input  wire [31:0] result_rdata_q,
  input  wire        result_err_q
);

  reg  request_q;
  reg  abandoned_q;
  reg  done_armed_q;
  reg  replay_q;
  reg  replay_armed_q;
  reg  [1:0] quiet_edges_q;
  wire done_sync;
  wire echo_sync;
  wire core_reset_seen;
  wire core_ready_seen;

  // The core's reset as the register-port clock sees it. The core cannot start
  // an access while in reset, and clears the table for 256 cycles after it.
  wire core_running = !core_reset_seen;

  // The core in reset or in its table clear. The reset is seen within three
  // edges of taking hold when it lasts a clk_mgmt cycle, and the clear, which
  // lasts 256 cycles after any reset that the core takes, within four when
  // clk_core is the faster clock.
  wire core_down = core_reset_seen || !core_ready_seen;

  // The port is idle once the request is low and the core has seen it low: the
  // echo and the done have both fallen.
  wire port_idle = !request_q && !echo_sync && !done_sync;

  // The port's own reset, or an abandoned request still in its handshake. The
  // host lowers mgmt_req with rst_mgmt_n, two edges before the reset acts.
  wire port_reset = mgmt_reset || abandoned_q;

  // Replay
  // A core reset that the port sees while an access's handshake is open (the
  // request registered or mgmt_ack high; the echo and the done are high only
  // then) may have undone the access, or cleared the core's view of it. The
  // port then keeps the request high until the core has performed the access
  // once more after the clear: replay_armed_q records that the done was seen
  // low after the replay began, so that only a done from after the reset ends
  // it. An access that the port's own reset abandons is not replayed.
  wire replay_start = core_down && (request_q || mgmt_ack);
  wire replay_done = replay_armed_q && done_sync;
  wire replay_hold = replay_start || (replay_q && !replay_done);

  always @(posedge clk_mgmt) begin
    if (port_reset)
      replay_q <= 1'b0;
    else if (replay_start)
      replay_q <= 1'b1;
    else if (replay_done)
      replay_q <= 1'b0;
  end

  always @(posedge clk_mgmt) begin
    if (!replay_q)
      replay_armed_q <= 1'b0;
    else if (!done_sync)
      replay_armed_q <= 1'b1;
  end

  // A request that the host lowers holds the request pin register: a request
  // already registered stays high until the echo shows that the core has seen
  // it, and then falls. No new request is taken, and the done is disarmed.
  wire hold_request = port_reset || (request_q && !mgmt_req);

  // Request pin register
  // A request is taken only while the echo and the done are both low, so that
  // the core has seen the last request fall, however slow its clock, and while
  // mgmt_ack is low, so that it never meets a replay of the last access. The
  // port's own reset drops a request once the echo shows it or the port sees
  // the core in reset, which also clears the power-up state.
  always @(posedge clk_mgmt) begin
    if (port_reset)
      request_q <= request_q && !echo_sync && core_running;
    else if (replay_hold)
      request_q <= 1'b1;
    else if (request_q && !mgmt_req)
      request_q <= !echo_sync;
    else
      request_q <= mgmt_req && (request_q || (port_idle && !mgmt_ack));
  end

  // Abandoned request
  // Set when the reset finds the port busy: the request, the echo or the done is
  // high. Cleared only at an edge that sees the request, the echo and the
  // synchronized done all low; the request is still held at that edge, so that
  // a done that reaches this clock one edge after the echo's fall blocks the
  // next request. A core in reset drops it.
  always @(posedge clk_mgmt) begin
    abandoned_q <= core_running && (mgmt_reset || abandoned_q) && !port_idle;
  end

  // Address, direction and data load only while the port is idle and mgmt_ack
  // is low, which includes the edge at which the request rises. They stay fixed
  // until the core has seen the request fall, through a reset and a replay too.
  always @(posedge clk_mgmt) begin
    if (port_idle && !mgmt_ack) begin
      request_we_q    <= mgmt_we;
      request_addr_q  <= mgmt_addr;
      request_wdata_q <= mgmt_wdata;
    end
  end

  // Request into the core
  // The core takes no request until its table clear has ended, so that a request
  // that the port drops while it still sees the core in reset was never taken.
  pbr_sync u_request_sync (
    .clk      (clk_always),
    .clear    (!core_ready),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  // Done back from the core
  pbr_sync u_done_sync (
    .clk      (clk_mgmt),
    .clear    (1'b0),
    .data_in  (done_q),
    .data_out (done_sync)
  );

  // Request echoed back from the core
  pbr_sync u_echo_sync (
    .clk      (clk_mgmt),
    .clear    (1'b0),
    .data_in  (request_sync),
    .data_out (echo_sync)
  );

  // Core reset, taken straight from the core's reset synchronizer
  pbr_sync u_core_reset_seen (
    .clk      (clk_mgmt),
    .clear    (1'b0),
    .data_in  (core_reset),
    .data_out (core_reset_seen)
  );

  // Core ready, low from the core reset to the end of the clear
  pbr_sync u_core_ready_seen (
    .clk      (clk_mgmt),
    .clear    (1'b0),
    .data_in  (core_ready),
    .data_out (core_ready_seen)
  );

  // Acknowledge and result
  // The acknowledge rises on a done that arrives while the request is registered
  // high. It falls once the request, the done and the echo have been seen low
  // at four edges in a row with the core up and no replay, so the host's next
  // request finds the core ready for it. The four edges let a core reset that
  // took hold while the port still showed the echo or the done high reach the
  // port while mgmt_ack is high, so that the access is replayed. Each done
  // answers one request: once taken, the next acknowledge waits until done has
  // been seen low, which also keeps a done still high from before a reset from
  // answering the next access. While a request is abandoned, the done is
  // disarmed, so that the abandoned access is never acknowledged and its done,
  // however late, answers no later request. A replay keeps mgmt_ack high when
  // it was high, so the access is acknowledged once.
  wire port_quiet = !request_q && !done_sync && !echo_sync && !core_down;

  always @(posedge clk_mgmt) begin
    if (!port_quiet)
      quiet_edges_q <= 2'd0;
    else if (quiet_edges_q != 2'd3)
      quiet_edges_q <= quiet_edges_q + 2'd1;
  end

  wire ack_next = mgmt_ack ? !(port_quiet && quiet_edges_q == 2'd3 && !replay_q)
                           : (done_sync && done_armed_q && request_q);

  always @(posedge clk_mgmt) begin
    if (hold_request)
      done_armed_q <= 1'b0;
    else if (!done_sync)
      done_armed_q <= 1'b1;
    else if (ack_next && !mgmt_ack)
      done_armed_q <= 1'b0;
  end

  always @(posedge clk_mgmt) begin
    if (mgmt_reset) begin
      mgmt_ack   <= 1'b0;
      mgmt_rdata <= 32'd0;
      mgmt_err   <= 1'b0;
    end else if (ack_next) begin
      mgmt_ack <= 1'b1;
      if (!mgmt_ack) begin
        mgmt_rdata <= result_rdata_q;
        mgmt_err   <= result_err_q;
      end
    end else begin
      mgmt_ack   <= 1'b0;
      mgmt_rdata <= 32'd0;
      mgmt_err   <= 1'b0;
    end
  end

endmodule
