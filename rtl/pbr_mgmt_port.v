// Register port, management side
module pbr_mgmt_port (
  input  wire        clk_mgmt,
  input  wire        mgmt_reset,
  input  wire        clk_always,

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
  reg  done_armed_q;
  wire done_sync;
  wire echo_sync;

  // Request pin register
  // A request is taken only while the echo and the done are both low, so that
  // the core has seen the last request fall, however slow its clock.
  always @(posedge clk_mgmt) begin
    if (mgmt_reset)
      request_q <= 1'b0;
    else
      request_q <= mgmt_req && (request_q || (!echo_sync && !done_sync));
  end

  // Address, direction and data load only while the request is low, so they
  // stay fixed from the edge at which the request rises until it falls.
  always @(posedge clk_mgmt) begin
    if (!request_q) begin
      request_we_q    <= mgmt_we;
      request_addr_q  <= mgmt_addr;
      request_wdata_q <= mgmt_wdata;
    end
  end

  // Request into the core
  pbr_sync u_request_sync (
    .clk      (clk_always),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  // Done back from the core
  pbr_sync u_done_sync (
    .clk      (clk_mgmt),
    .data_in  (done_q),
    .data_out (done_sync)
  );

  // Request echoed back from the core
  pbr_sync u_echo_sync (
    .clk      (clk_mgmt),
    .data_in  (request_sync),
    .data_out (echo_sync)
  );

  // Acknowledge and result
  // The acknowledge rises on a done that arrives while the request is registered
  // high. It falls once the request, the done and the echo are all low, so the
  // host's next request finds the core ready for it. Each done answers one
  // request: once taken, the next acknowledge waits until done has been seen
  // low, which also keeps a done still high from before a reset from answering
  // the next access.
  wire ack_next = mgmt_ack ? (request_q || done_sync || echo_sync)
                           : (done_sync && done_armed_q && request_q);

  always @(posedge clk_mgmt) begin
    if (mgmt_reset)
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
