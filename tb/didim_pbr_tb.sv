// Didim-PBR testbench

`timescale 1ns / 1ps

module didim_pbr_tb;

  import pbr_model_pkg::*;
  import pbr_tb_pkg::*;

  // clocks and resets
  real period_ns;
  logic clk_core;
  logic clk_mgmt;
  logic rst_core_n;
  logic rst_mgmt_n;
  longint unsigned cycle;

  // block ports
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;
  logic [3:0] pc_valid;
  logic [3:0] pc_vc;
  logic [3:0] pc_link;
  logic [127:0] pc_hdr [PORTS];
  wire [7:0] pc_crd [PORTS];
  wire [3:0] pc_ready;
  wire [3:0] xb_req_valid;
  wire [19:0] xb_req_dest;
  wire [3:0] xb_req_vc;
  wire [511:0] xb_req_hdr;
  logic [3:0] xb_gnt;
  logic [3:0] xb_crd_valid;
  logic [31:0] xb_crd_id;
  logic [95:0] xb_cong;
  wire xb_ready;
  logic mgmt_req;
  logic mgmt_we;
  logic [15:0] mgmt_addr;
  logic [31:0] mgmt_wdata;
  wire mgmt_ack;
  wire [31:0] mgmt_rdata;
  wire mgmt_err;

  didim_pbr dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_mgmt     (clk_mgmt),
    .rst_mgmt_n   (rst_mgmt_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pc0_valid    (pc_valid[0]),
    .pc0_vc       (pc_vc[0]),
    .pc0_hdr      (pc_hdr[0]),
    .pc0_link_up  (pc_link[0]),
    .pc0_crd_rtn  (pc_crd[0]),
    .pc0_ready    (pc_ready[0]),
    .pc1_valid    (pc_valid[1]),
    .pc1_vc       (pc_vc[1]),
    .pc1_hdr      (pc_hdr[1]),
    .pc1_link_up  (pc_link[1]),
    .pc1_crd_rtn  (pc_crd[1]),
    .pc1_ready    (pc_ready[1]),
    .pc2_valid    (pc_valid[2]),
    .pc2_vc       (pc_vc[2]),
    .pc2_hdr      (pc_hdr[2]),
    .pc2_link_up  (pc_link[2]),
    .pc2_crd_rtn  (pc_crd[2]),
    .pc2_ready    (pc_ready[2]),
    .pc3_valid    (pc_valid[3]),
    .pc3_vc       (pc_vc[3]),
    .pc3_hdr      (pc_hdr[3]),
    .pc3_link_up  (pc_link[3]),
    .pc3_crd_rtn  (pc_crd[3]),
    .pc3_ready    (pc_ready[3]),
    .xb_req_valid (xb_req_valid),
    .xb_req_dest  (xb_req_dest),
    .xb_req_vc    (xb_req_vc),
    .xb_req_hdr   (xb_req_hdr),
    .xb_gnt       (xb_gnt),
    .xb_crd_valid (xb_crd_valid),
    .xb_crd_id    (xb_crd_id),
    .xb_cong      (xb_cong),
    .xb_ready     (xb_ready),
    .mgmt_req     (mgmt_req),
    .mgmt_we      (mgmt_we),
    .mgmt_addr    (mgmt_addr),
    .mgmt_wdata   (mgmt_wdata),
    .mgmt_ack     (mgmt_ack),
    .mgmt_rdata   (mgmt_rdata),
    .mgmt_err     (mgmt_err)
  );

  // bench parts
  pbr_ref_model model;
  scoreboard sb;
  port_ctrl pc [PORTS];
  xbar_model xb;
  bench_random rng;
  string test;
  int unsigned seed;
  bit monitor_on;
  bit ready_prev;
  longint unsigned cycle_limit;
  longint unsigned ready_rise;
  longint unsigned ready_fall;
  logic rst_prev;
  longint unsigned pin_fall;
  longint unsigned pin_rise;

  // traffic profile per port
  bit gen_on [PORTS];
  int gen_dpid [PORTS][$];
  int gen_keys [PORTS][$];
  int gen_classes [PORTS][$];
  int gen_spid [PORTS][$];
  int gen_hbr_percent [PORTS];
  int gen_uio_percent [PORTS];
  int gen_vc_mode [PORTS];
  int class_of_dpid [int];

  localparam int VC_BY_ENTRY = 0;
  localparam int VC_ANY = 1;
  localparam int VC_UP = 2;
  localparam int VC_DOWN = 3;

  // register master
  int ack_limit;
  int last_wait;
  bit write_open;
  int write_addr;
  logic [31:0] write_data;
  bit first_exact;
  logic [31:0] first_expected;
  bit fix_exact;

  // clocks
  initial begin
    period_ns = 0.888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_mgmt runs at 4.0 ns from an odd start, asynchronous to clk_core
  initial begin
    clk_mgmt = 1'b0;
    #1.37;
    forever #2.0 clk_mgmt = ~clk_mgmt;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // The layout flow times scan_en as a shift-mode input over three core periods, which holds only while
  // scan_en stays low through every functional run.
  always @(posedge clk_core)
    if (scan_en !== 1'b0) fail($sformatf("scan_en is %b at a clk_core edge of a functional run", scan_en));

  // Read the outputs of the last edge and drive the inputs for the next one.
  always @(negedge clk_core) begin
    now = cycle;
    if (monitor_on) bench_step();
    else idle_inputs();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // Sample the crossbar request again soon after each rising edge and just before the next one.
  // A request must hold for the whole cycle, so both samples must match the one that the
  // scoreboard reads at the falling edge.
  always @(posedge clk_core) begin
    logic [3:0] valid_early;
    logic [19:0] dest_early;
    logic [3:0] vc_early;
    logic [511:0] hdr_early;
    #(period_ns * 0.1);
    valid_early = xb_req_valid;
    dest_early = xb_req_dest;
    vc_early = xb_req_vc;
    hdr_early = xb_req_hdr;
    #(period_ns * 0.8);
    if (monitor_on && xb_ready === 1'b1) begin
      if (xb_req_valid !== valid_early)
        fail($sformatf("xb_req_valid changed within a cycle, from %b to %b", valid_early, xb_req_valid));
      for (int l = 0; l < PORTS; l++)
        if (valid_early[l] && (xb_req_dest[5 * l +: 5] !== dest_early[5 * l +: 5] || xb_req_vc[l] !== vc_early[l] ||
                               xb_req_hdr[128 * l +: 128] !== hdr_early[128 * l +: 128]))
          fail($sformatf("lane %0d changed its destination, VC or header while xb_req_valid was high: %h then %h",
                         l, hdr_early[128 * l +: 128], xb_req_hdr[128 * l +: 128]));
    end
  end

  // The acknowledge answers a request. It rises only while mgmt_req is high and falls only after
  // mgmt_req fell, so sample both in the middle of each clk_mgmt cycle.
  logic mgmt_req_last;
  logic mgmt_ack_last;
  logic mgmt_reset_last;

  always @(posedge clk_mgmt) begin
    #1.5;
    if (monitor_on && rst_mgmt_n && mgmt_reset_last) begin
      if (mgmt_ack === 1'b1 && mgmt_ack_last === 1'b0 && mgmt_req_last !== 1'b1)
        fail("mgmt_ack rose while mgmt_req was low");
      if (mgmt_ack === 1'b0 && mgmt_ack_last === 1'b1 && mgmt_req_last === 1'b1)
        fail("mgmt_ack fell while mgmt_req was still high");
    end
    mgmt_req_last = mgmt_req;
    mgmt_ack_last = mgmt_ack;
    mgmt_reset_last = rst_mgmt_n;
  end

  function automatic void idle_inputs();
    pc_valid = '0;
    pc_vc = '0;
    foreach (pc_hdr[p]) pc_hdr[p] = '0;
    for (int p = 0; p < PORTS; p++)
      if (pc[p] != null) pc_link[p] = pc[p].link;
      else pc_link[p] = 1'b0;
    xb_gnt = '0;
    xb_crd_valid = '0;
    xb_crd_id = '0;
    xb_cong = '0;
  endfunction

  function automatic void bench_step();
    if ($isunknown({pc_ready, xb_ready, xb_req_valid}) || $isunknown({pc_crd[0], pc_crd[1], pc_crd[2], pc_crd[3]}))
      fail("ready, credit or request outputs are unknown after reset");
    if (pc_ready != {4{xb_ready}}) fail($sformatf("pcN_ready %b differs from xb_ready %b", pc_ready, xb_ready));
    if (rst_prev && !rst_core_n) pin_fall = now;
    if (!rst_prev && rst_core_n) pin_rise = now;
    rst_prev = rst_core_n;
    if (ready_prev && !xb_ready) begin
      core_reset_seen();
      if (now > pin_fall + 5) fail($sformatf("ready fell %0d cycles after rst_core_n", now - pin_fall));
    end
    if (!ready_prev && xb_ready) begin
      ready_rise = now;
      if (now < pin_rise + CLEAR_CYCLES)
        fail($sformatf("ready rose %0d cycles after rst_core_n, before a clear of 256 cycles", now - pin_rise));
    end
    ready_prev = xb_ready;

    xb.step(xb_ready, xb_req_valid, xb_req_dest, xb_req_vc, xb_req_hdr);
    for (int p = 0; p < PORTS; p++) pc[p].step(pc_ready[p], pc_crd[p]);
    refill();

    for (int p = 0; p < PORTS; p++) begin
      pc_valid[p] = pc[p].valid_out;
      pc_vc[p] = pc[p].vc_out;
      pc_hdr[p] = pc[p].hdr_out;
      pc_link[p] = pc[p].link;
    end
    xb_gnt = xb.gnt_out;
    xb_crd_valid = xb.crd_valid_out;
    xb_crd_id = xb.crd_id_out;
    xb_cong = xb.cong_bus();
    sb.set_cong(xb_cong);
  endfunction

  // The core reset cleared every queue, table and counter.
  function automatic void core_reset_seen();
    note("ready fell: the block's queues, tables and counters are cleared");
    ready_fall = now;
    sb.flush();
    model.reset();
    // an access under way is performed again after the clear
    if (write_open) begin
      void'(model.start_write(write_addr, write_data));
      sb.repredict();
    end
  endfunction

  // traffic

  function automatic logic [127:0] gen_header(input int port, output logic vc);
    logic [127:0] hdr;
    logic [127:0] xlat;
    logic [25:0] entry;
    logic [1:0] msg_class;
    logic uio;
    logic [11:0] dpid;
    logic [11:0] spid;
    logic [95:0] payload;
    int key;
    msg_class = gen_classes[port].size() > 0 ? 2'(gen_classes[port][rng.below(gen_classes[port].size())])
                                             : 2'(rng.below(4));
    uio = rng.chance(gen_uio_percent[port]);
    spid = gen_spid[port].size() > 0 ? 12'(gen_spid[port][rng.below(gen_spid[port].size())]) : 12'(rng.next());
    payload = {rng.next(), rng.next(), rng.next()};
    if (gen_keys[port].size() > 0 && rng.chance(gen_hbr_percent[port])) begin
      key = gen_keys[port][rng.below(gen_keys[port].size())];
      hdr = make_header(12'(rng.next()), 12'(rng.next()), msg_class, uio, 1'b0, 4'(key), payload);
      xlat = model.translate(port, hdr, 0);
      dpid = xlat[127:116];
    end
    else begin
      dpid = 12'(gen_dpid[port][rng.below(gen_dpid[port].size())]);
      if (class_of_dpid.exists(int'(dpid))) msg_class = 2'(class_of_dpid[int'(dpid)]);
      hdr = make_header(dpid, spid, msg_class, uio, 1'b1, 4'(rng.next()), payload);
    end
    void'(secded_decode(model.drt[dpid], entry));
    case (gen_vc_mode[port])
      VC_BY_ENTRY: vc = entry[23] & 1'(rng.next());
      VC_ANY: vc = 1'(rng.next());
      VC_UP: vc = 1'b0;
      default: vc = 1'b1;
    endcase
    return hdr;
  endfunction

  // Keep a few headers ready on every port. A header for a sub-queue that already has a long
  // backlog is not queued, so that a blocked class does not crowd out the others.
  function automatic void refill();
    for (int p = 0; p < PORTS; p++)
      for (int tries = 0; tries < 8 && gen_on[p] && pc[p].sendable() < 8; tries++) begin
        logic [127:0] hdr;
        logic vc;
        hdr = gen_header(p, vc);
        if (pc[p].pending[subqueue_of(hdr, vc)].size() < 4) pc[p].push(hdr, vc, 0);
      end
  endfunction

  function automatic void push_one(input int port, input int dpid, input int msg_class, input logic vc,
                                   input logic uio, input bit probe);
    logic [127:0] hdr;
    hdr = make_header(12'(dpid), 12'(rng.next()), 2'(msg_class), uio, 1'b1, 4'(rng.next()),
                      {rng.next(), rng.next(), rng.next()});
    pc[port].push(hdr, vc, probe);
  endfunction

  function automatic void push_hbr(input int port, input int key, input int msg_class, input logic vc);
    logic [127:0] hdr;
    hdr = make_header(12'(rng.next()), 12'(rng.next()), 2'(msg_class), 1'(rng.next()), 1'b0, 4'(key),
                      {rng.next(), rng.next(), rng.next()});
    pc[port].push(hdr, vc, 0);
  endfunction

  // Headers that the controllers have not sent yet belong to the old profile.
  function automatic void discard_unsent();
    for (int p = 0; p < PORTS; p++) pc[p].discard();
  endfunction

  function automatic void traffic_off();
    foreach (gen_on[p]) gen_on[p] = 0;
  endfunction

  function automatic void clear_profiles();
    for (int p = 0; p < PORTS; p++) begin
      gen_on[p] = 0;
      gen_dpid[p].delete();
      gen_keys[p].delete();
      gen_classes[p].delete();
      gen_spid[p].delete();
      gen_hbr_percent[p] = 0;
      gen_uio_percent[p] = 0;
      gen_vc_mode[p] = VC_BY_ENTRY;
    end
    class_of_dpid.delete();
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic bit credits_full();
    for (int p = 0; p < PORTS; p++)
      if (pc[p].link && pc[p].ready_seen)
        for (int s = 0; s < SUBQUEUES; s++) if (pc[p].credits[s] != QUEUE_DEPTH) return 0;
    return 1;
  endfunction

  // Wait until every queued header has reached the crossbar or been dropped, and its credit
  // has come back.
  task automatic drain(input int limit);
    int waited;
    traffic_off();
    waited = 0;
    while (waited < limit && (sb.outstanding_launches() > 0 || !credits_full() ||
                              pc[0].backlog() + pc[1].backlog() + pc[2].backlog() + pc[3].backlog() > 0)) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("drain: %0d headers still expected at the crossbar after %0d cycles",
                     sb.outstanding_launches(), limit));
    wait_cycles(40);
    sb.drain_check();
  endtask

  // Wait until the crossbar has given its first credits to every counter.
  task automatic wait_advertised();
    while (xb.return_queue.size() > 0) wait_cycles(16);
  endtask

  // Start a phase from empty queues.
  task automatic settle(input int limit);
    int waited;
    traffic_off();
    discard_unsent();
    waited = 0;
    while (waited < limit && sb.outstanding_launches() > 0) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%0d headers still expected after %0d cycles", sb.outstanding_launches(), limit));
    wait_cycles(20);
  endtask

  // Every port whose link is up must hold exactly one credit per entry.
  task automatic check_credits_full();
    for (int p = 0; p < PORTS; p++)
      if (pc[p].link && pc[p].ready_seen)
        for (int s = 0; s < SUBQUEUES; s++)
          if (pc[p].credits[s] != QUEUE_DEPTH)
            fail($sformatf("port %0d sub-queue %0d holds %0d credits with its queue empty, not %0d",
                           p, s, pc[p].credits[s], QUEUE_DEPTH));
    note("upstream credits complete on every port whose link is up");
  endtask

  // register master

  task automatic mgmt_tick();
    @(posedge clk_mgmt);
    #0.1;
  endtask

  // After a write to a status counter the bench's own count restarts.
  function automatic void counter_written(input int addr);
    if (addr >= REG_DROP_HBR && addr <= REG_DROP_GROUP) sb.drop_possible[addr - REG_DROP_HBR + 1] = 0;
    if (addr == REG_DROP_FIRST) begin
      sb.drop_log.delete();
      first_exact = 0;
    end
    if (addr == REG_ECC_CORRECTED) begin
      sb.fix_min = 0;
      sb.fix_max = 0;
    end
  endfunction

  // The master serves one request at a time, so that each call site stays small.
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_CHECK = 2;

  typedef struct {
    int kind;
    int addr;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_queue[$];
  int unsigned reg_issued;
  int unsigned reg_done;
  logic [31:0] reg_result;

  task automatic reg_write(input int addr, input logic [31:0] data);
    int unsigned ticket;
    reg_queue.push_back('{ACCESS_WRITE, addr, data});
    reg_issued++;
    ticket = reg_issued;
    wait (reg_done >= ticket);
  endtask

  task automatic reg_read(input int addr, output logic [31:0] data);
    int unsigned ticket;
    reg_queue.push_back('{ACCESS_READ, addr, '0});
    reg_issued++;
    ticket = reg_issued;
    wait (reg_done >= ticket);
    data = reg_result;
  endtask

  // Read a register and compare it with the model. Counters are checked against the range
  // that the scoreboard allows.
  task automatic reg_check(input int addr);
    int unsigned ticket;
    reg_queue.push_back('{ACCESS_CHECK, addr, '0});
    reg_issued++;
    ticket = reg_issued;
    wait (reg_done >= ticket);
  endtask

  function automatic bit drop_first_allowed(input logic [31:0] value);
    if (first_exact) return value == first_expected;
    if (sb.drop_log.size() == 0) return value == '0;
    if (!value[31] || value[30:19] != '0 || value[15:14] != '0) return 0;
    foreach (sb.drop_log[i])
      if (value[18:16] == sb.drop_log[i].reason && value[13:12] == sb.drop_log[i].port &&
          value[11:0] == sb.drop_log[i].dpid) return 1;
    return 0;
  endfunction

  function automatic void compare_read(input int addr, input logic [31:0] data, input bit err);
    logic [31:0] expected;
    bit expect_err;
    model.ready = 1'b1;
    model.links = pc_link;
    expect_err = model.read(addr, expected);
    if (err !== expect_err) begin
      fail($sformatf("read of %h: mgmt_err %b, expected %b", addr, err, expect_err));
      return;
    end
    if (err) return;
    if (addr >= REG_DROP_HBR && addr <= REG_DROP_GROUP) begin
      int reason;
      int low;
      reason = addr - REG_DROP_HBR + 1;
      low = int'(expected[15:0]);
      if (data[31:16] != '0 || int'(data[15:0]) < low || int'(data[15:0]) > low + sb.drop_possible[reason])
        fail($sformatf("drop counter %h reads %0d, expected %0d to %0d", addr, data, low,
                       low + sb.drop_possible[reason]));
    end
    else if (addr == REG_DROP_FIRST) begin
      if (!drop_first_allowed(data)) fail($sformatf("DROP_FIRST reads %h, which logs no drop that took place first", data));
    end
    else if (addr == REG_ECC_CORRECTED) begin
      if (data[31:16] != '0 || int'(data[15:0]) < sb.fix_min || (fix_exact && int'(data[15:0]) > sb.fix_max))
        fail($sformatf("ECC_CORRECTED reads %0d, expected %0d to %0d", data, sb.fix_min, sb.fix_max));
      if (sb.fix_max == 0 && data != '0) fail($sformatf("ECC_CORRECTED reads %0d with no corrupted entry looked up", data));
    end
    else if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endfunction

  // run one four-phase access
  task automatic serve(input reg_request_t request);
    bit we;
    bit expect_err;
    bit err;
    logic [31:0] rdata;
    int waited;
    we = request.kind == ACCESS_WRITE;
    expect_err = 0;
    mgmt_tick();
    mgmt_we = we;
    mgmt_addr = 16'(request.addr);
    mgmt_wdata = we ? request.data : rng.next();
    #1.0;
    if (we) begin
      expect_err = model.start_write(request.addr, request.data);
      if (!expect_err) begin
        write_open = 1;
        write_addr = request.addr;
        write_data = request.data;
        if (model.routing_register(request.addr)) sb.repredict();
      end
    end
    if (mgmt_ack !== 1'b0) fail($sformatf("mgmt_ack is high before the request to %h rose", request.addr));
    mgmt_req = 1'b1;
    waited = 0;
    do begin
      mgmt_tick();
      waited++;
    end while (mgmt_ack !== 1'b1 && waited < ack_limit);
    last_wait = waited;
    if (mgmt_ack !== 1'b1) begin
      fail($sformatf("register access to %h (we %0d) not acknowledged in %0d clk_mgmt cycles",
                     request.addr, we, ack_limit));
      rdata = '0;
      err = 1'b1;
    end
    else begin
      rdata = mgmt_rdata;
      err = mgmt_err;
    end
    if (we) begin
      if (!expect_err) begin
        model.finish_write();
        counter_written(request.addr);
      end
      write_open = 0;
      if (err !== expect_err)
        fail($sformatf("write to %h: mgmt_err %b, expected %b", request.addr, err, expect_err));
      if (rdata !== '0) fail($sformatf("write to %h: mgmt_rdata %h, not zero", request.addr, rdata));
    end
    else if (request.kind == ACCESS_CHECK) compare_read(request.addr, rdata, err);
    reg_result = rdata;
    mgmt_req = 1'b0;
    mgmt_we = 1'(rng.next());
    mgmt_addr = 16'(rng.next());
    mgmt_wdata = rng.next();
    waited = 0;
    do begin
      mgmt_tick();
      waited++;
      // the result holds while the acknowledge is high
      if (mgmt_ack === 1'b1 && (mgmt_rdata !== rdata || mgmt_err !== err))
        fail($sformatf("access to %h: mgmt_rdata or mgmt_err changed while mgmt_ack was high", request.addr));
    end while (mgmt_ack !== 1'b0 && waited < ack_limit);
    if (mgmt_ack !== 1'b0) fail($sformatf("mgmt_ack stays high after the request to %h fell", request.addr));
  endtask

  initial begin
    reg_issued = 0;
    reg_done = 0;
    reg_result = '0;
    forever begin
      reg_request_t request;
      wait (reg_issued != reg_done);
      request = reg_queue.pop_front();
      serve(request);
      reg_done++;
    end
  end

  task automatic check_counters();
    for (int addr = REG_DROP_HBR; addr <= REG_ECC_CORRECTED; addr++) reg_check(addr);
    note($sformatf("drop counters checked: definite %0d %0d %0d %0d %0d, correction %0d to %0d",
                   model.drop_count[1], model.drop_count[2], model.drop_count[3], model.drop_count[4],
                   model.drop_count[5], sb.fix_min, sb.fix_max));
  endtask

  // table set-up helpers

  function automatic int make_dpid(input int bank, input int row, input int half);
    return (row << 4) | (half << 3) | bank;
  endfunction

  task automatic set_entry(input int dpid, input logic [25:0] entry);
    reg_write(REG_DRT + dpid, {6'b0, entry});
  endtask

  task automatic set_group(input int group, input int members[$]);
    foreach (members[m]) reg_write(REG_RGT_MEMBER + GROUP_MEMBERS * group + m, 32'(members[m]));
    reg_write(REG_RGT_COUNT + group, 32'(members.size()));
  endtask

  task automatic set_map(input int port, input int key, input bit valid, input int dpid);
    reg_write(REG_HBR_MAP + HBR_KEYS * port + key, {19'b0, valid, 12'(dpid)});
  endtask

  task automatic set_pid(input int port, input int pid);
    reg_write(REG_PORT_PID + port, 32'(pid));
  endtask

  // Pick a DPID of the bank that no earlier call returned.
  function automatic int fresh_dpid(input int bank, inout int used[int]);
    int dpid;
    do dpid = make_dpid(bank, rng.below(256), rng.below(2));
    while (used.exists(dpid));
    used[dpid] = 1;
    return dpid;
  endfunction

  function automatic logic [25:0] direct_entry(input int egress, input logic down);
    return make_entry(1'b1, 1'b0, down, 5'(egress), 18'(rng.next()));
  endfunction

  function automatic logic [25:0] group_entry(input int group, input logic down);
    return make_entry(1'b1, 1'b1, down, 5'(group), 18'(rng.next()));
  endfunction

  function automatic void all_counters(output int counters[$]);
    counters.delete();
    for (int c = 0; c < EGRESS_COUNTERS; c++) counters.push_back(c);
  endfunction

  function automatic int distinct_ports(input int count, output int ports[$]);
    bit [31:0] taken;
    taken = '0;
    ports.delete();
    while (ports.size() < count) begin
      int p;
      p = rng.below(EGRESS_PORTS);
      if (!taken[p]) begin
        taken[p] = 1'b1;
        ports.push_back(p);
      end
    end
    return count;
  endfunction

  // Assert both resets, release them and wait for the table clear.
  task automatic bring_up();
    int waited;
    longint unsigned released;
    rst_core_n = 1'b0;
    rst_mgmt_n = 1'b0;
    wait_cycles(6);
    monitor_on = 1;
    wait_cycles(2);
    if (xb_ready !== 1'b0) fail("xb_ready is not low during reset");
    rst_mgmt_n = 1'b1;
    wait_cycles(3);
    rst_core_n = 1'b1;
    released = cycle;
    waited = 0;
    while (xb_ready !== 1'b1 && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (xb_ready !== 1'b1) fail("ready never rose after reset");
    else if (cycle < released + CLEAR_CYCLES)
      fail($sformatf("ready rose %0d cycles after the reset pin, before a clear of 256 cycles", cycle - released));
    note($sformatf("ready rose %0d cycles after rst_core_n", cycle - released));
  endtask

  // Hold the returns of the listed counters, give every other counter 16 credits and bring the
  // block up.
  task automatic bring_up_holding(input int held[$]);
    int counters[$];
    for (int c = 0; c < EGRESS_COUNTERS; c++) if (!(c inside {held})) counters.push_back(c);
    xb.set_advertisement(counters, 16);
    foreach (held[i]) xb.set_mode(held[i], RETURN_HOLD);
    bring_up();
  endtask

  // Crossbar rate of one lane group over a window.
  task automatic measure(input int cycles, output real rate);
    longint unsigned start;
    start = sb.captured;
    wait_cycles(cycles);
    rate = real'(sb.captured - start) / real'(cycles);
  endtask

  task automatic end_run();
    note($sformatf("%0d headers reached the crossbar, %0d cycles", xb.captures, cycle));
    finish_run();
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      note("all checks passed");
      $display("BENCH PASS");
    end
    else begin
      note($sformatf("%0d errors", error_count));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // workload run

  task automatic test_workload();
    int used[int];
    int dpids [PORTS][$];
    int counters[$];
    int members[$];
    real rate;
    cycle_limit = 40000;
    all_counters(counters);
    xb.set_advertisement(counters, 16);
    bring_up();

    note("programming groups, port IDs, DRT entries and HBR maps");
    void'(distinct_ports(8, members));
    set_group(0, members);
    void'(distinct_ports(5, members));
    set_group(1, members);
    void'(distinct_ports(3, members));
    set_group(2, members);
    void'(distinct_ports(1, members));
    set_group(3, members);
    for (int p = 0; p < PORTS; p++) set_pid(p, int'(rng.next() & 'hfff));
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 10; i++) begin
        int dpid;
        dpid = fresh_dpid(2 * p + (i & 1), used);
        if (rng.chance(70)) set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
        else set_entry(dpid, group_entry(rng.below(4), 1'(rng.next())));
        dpids[p].push_back(dpid);
      end
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 3; k++) begin
        set_map(p, k, 1'b1, dpids[p][rng.below(dpids[p].size())]);
        gen_keys[p].push_back(k);
      end
    for (int e = 0; e < EGRESS_PORTS; e++) xb.cong[e] = 3'(rng.next());
    for (int p = 0; p < PORTS; p++) begin
      gen_dpid[p] = dpids[p];
      gen_hbr_percent[p] = 20;
      gen_uio_percent[p] = 40;
    end
    wait_advertised();

    note("latency probes, one header at a time");
    for (int i = 0; i < 24; i++) begin
      logic [127:0] hdr;
      logic vc;
      hdr = gen_header(i % PORTS, vc);
      pc[i % PORTS].push(hdr, vc, 1);
      wait_cycles(24);
    end
    if (sb.probe_count != 24) fail($sformatf("%0d of 24 latency probes reached the crossbar", sb.probe_count));
    $display("FIGURE latency_cycles %0d", sb.latency_max);

    note("sustained traffic on four ports in different banks");
    foreach (gen_on[p]) gen_on[p] = 1;
    wait_cycles(400);
    measure(2048, rate);
    $display("FIGURE headers_per_cycle %0.2f", rate);
    note($sformatf("lanes sent %0d %0d %0d %0d headers in all", sb.lane_count[0], sb.lane_count[1],
                   sb.lane_count[2], sb.lane_count[3]));
    if (rate < 3.9) fail($sformatf("sustained rate %0.2f headers per cycle with four ports in different banks", rate));

    drain(2000);
    check_credits_full();
    note("register read-back");
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(REG_ECC_DIAG);
    for (int p = 0; p < PORTS; p++) reg_check(REG_PORT_PID + p);
    reg_check(REG_HBR_MAP + HBR_KEYS * 2 + 1);
    reg_check(REG_RGT_COUNT + 1);
    reg_check(REG_RGT_MEMBER + GROUP_MEMBERS * 0 + 7);
    for (int i = 0; i < 4; i++) reg_check(REG_DRT + dpids[i][rng.below(10)]);
    check_counters();
  endtask

  // bank_conflict run

  task automatic test_bank_conflict();
    int used[int];
    int bank5[$];
    int bank2[$];
    int bank6[$];
    int counters[$];
    real rate;
    longint unsigned start [PORTS];
    longint unsigned total;
    cycle_limit = 40000;
    all_counters(counters);
    xb.set_advertisement(counters, 16);
    bring_up();

    note("programming entries in banks 5, 2 and 6");
    for (int i = 0; i < 6; i++) begin
      int dpid;
      dpid = fresh_dpid(5, used);
      set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
      bank5.push_back(dpid);
      // the other half of the same row
      set_entry(dpid ^ 8, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
      used[dpid ^ 8] = 1;
      bank5.push_back(dpid ^ 8);
    end
    for (int i = 0; i < 6; i++) begin
      int dpid;
      dpid = fresh_dpid(2, used);
      set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
      bank2.push_back(dpid);
      dpid = fresh_dpid(6, used);
      set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
      bank6.push_back(dpid);
    end

    wait_advertised();
    note("four lanes on bank 5");
    for (int p = 0; p < PORTS; p++) begin
      gen_dpid[p] = bank5;
      gen_on[p] = 1;
    end
    wait_cycles(300);
    foreach (start[p]) start[p] = sb.lane_count[p];
    measure(1200, rate);
    total = 0;
    foreach (start[p]) total += sb.lane_count[p] - start[p];
    note($sformatf("bank 5 served %0.2f headers per cycle, lanes %0d %0d %0d %0d", rate,
                   sb.lane_count[0] - start[0], sb.lane_count[1] - start[1],
                   sb.lane_count[2] - start[2], sb.lane_count[3] - start[3]));
    if (rate < 0.95) fail($sformatf("one bank served only %0.2f headers per cycle to four lanes", rate));
    foreach (start[p])
      if (real'(sb.lane_count[p] - start[p]) < 0.2 * real'(total) || real'(sb.lane_count[p] - start[p]) > 0.3 * real'(total))
        fail($sformatf("lane %0d took %0d of %0d bank cycles, outside a fair quarter", p, sb.lane_count[p] - start[p], total));

    note("lanes 0 and 1 on bank 2, lanes 2 and 3 on bank 6");
    settle(3000);
    gen_dpid[0] = bank2;
    gen_dpid[1] = bank2;
    gen_dpid[2] = bank6;
    gen_dpid[3] = bank6;
    foreach (gen_on[p]) gen_on[p] = 1;
    wait_cycles(200);
    foreach (start[p]) start[p] = sb.lane_count[p];
    measure(1000, rate);
    note($sformatf("two banks served %0.2f headers per cycle, lanes %0d %0d %0d %0d", rate,
                   sb.lane_count[0] - start[0], sb.lane_count[1] - start[1],
                   sb.lane_count[2] - start[2], sb.lane_count[3] - start[3]));
    if (rate < 1.9) fail($sformatf("two banks served only %0.2f headers per cycle to four lanes", rate));

    note("four lanes on bank 5 with sparse slots and Req credits held back");
    for (int p = 0; p < PORTS; p++) begin
      gen_dpid[p] = bank5;
      xb.grant_percent[p] = 40 + 15 * p;
    end
    discard_unsent();
    for (int e = 0; e < EGRESS_PORTS; e++) begin
      xb.set_mode(counter_of(e, CLASS_REQ, 0), RETURN_HOLD);
      xb.set_mode(counter_of(e, CLASS_REQ, 1), RETURN_HOLD);
    end
    wait_cycles(600);
    note("Req credits released");
    for (int e = 0; e < EGRESS_PORTS; e++) begin
      xb.set_mode(counter_of(e, CLASS_REQ, 0), RETURN_NORMAL);
      xb.set_mode(counter_of(e, CLASS_REQ, 1), RETURN_NORMAL);
    end
    wait_cycles(400);
    for (int p = 0; p < PORTS; p++) xb.grant_percent[p] = 100;
    drain(3000);
    check_credits_full();
    check_counters();

    // Every lane always holds a request, so the lanes must take the bank in turn, also across
    // the cycles that a register read takes.
    note("four lanes on each bank in turn, with register reads of that bank");
    for (int bank = 0; bank < 8; bank++) begin
      int entries[$];
      longint unsigned begin_cycle;
      for (int i = 0; i < 4; i++) begin
        int dpid;
        dpid = fresh_dpid(bank, used);
        set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
        entries.push_back(dpid);
      end
      for (int p = 0; p < PORTS; p++) begin
        gen_dpid[p] = entries;
        gen_on[p] = 1;
      end
      wait_cycles(150);
      foreach (start[p]) start[p] = sb.lane_count[p];
      begin_cycle = cycle;
      sb.rotation_start();
      for (int i = 0; i < 12; i++) reg_check(REG_DRT + entries[i % 4]);
      wait_cycles(100);
      sb.rotation_on = 0;
      total = 0;
      foreach (start[p]) total += sb.lane_count[p] - start[p];
      note($sformatf("bank %0d served %0.2f headers per cycle, lanes %0d %0d %0d %0d, %0d out of rotation", bank,
                     real'(total) / real'(cycle - begin_cycle), sb.lane_count[0] - start[0],
                     sb.lane_count[1] - start[1], sb.lane_count[2] - start[2], sb.lane_count[3] - start[3],
                     sb.rotation_breaks));
      if (sb.rotation_breaks != 0) fail($sformatf("lanes took bank %0d out of rotation %0d times", bank, sb.rotation_breaks));
      foreach (start[p])
        if (real'(sb.lane_count[p] - start[p]) < 0.2 * real'(total) || real'(sb.lane_count[p] - start[p]) > 0.3 * real'(total))
          fail($sformatf("lane %0d took %0d of %0d cycles of bank %0d, outside a fair quarter", p,
                         sb.lane_count[p] - start[p], total, bank));
      settle(3000);
    end
    drain(3000);
    check_credits_full();
  endtask

  // starve run

  task automatic test_starve();
    int used[int];
    int counters[$];
    int egress_x;
    int egress_y;
    int egress_z;
    int counter_x;
    int counter_y;
    int dpid_y;
    int dpid_z;
    int dpid_x0;
    int dpid_x1;
    int dpid_x2;
    int dpid_x3;
    int dpid_a;
    int unsigned tag_a;
    int unsigned tag_b;
    longint unsigned reserved;
    longint unsigned total;
    int others [PORTS][$];
    longint unsigned start;
    longint unsigned start_lane [PORTS];
    longint unsigned watched;
    longint unsigned stalls;
    longint unsigned share [2];
    int waited;
    real rate;
    cycle_limit = 40000;
    egress_x = 12;
    egress_y = 7;
    egress_z = 9;
    counter_x = counter_of(egress_x, CLASS_DRS, 0);
    counter_y = counter_of(egress_y, CLASS_REQ, 0);
    for (int c = 0; c < EGRESS_COUNTERS; c++) if (c != counter_x && c != counter_y) counters.push_back(c);
    xb.set_advertisement(counters, 16);
    xb.set_mode(counter_y, RETURN_HOLD);
    xb.set_mode(counter_x, RETURN_HOLD);
    bring_up();

    note("programming the starved, slow and open destinations");
    dpid_y = fresh_dpid(0, used);
    set_entry(dpid_y, direct_entry(egress_y, 1'b0));
    class_of_dpid[dpid_y] = CLASS_REQ;
    dpid_z = fresh_dpid(1, used);
    set_entry(dpid_z, direct_entry(egress_z, 1'b0));
    class_of_dpid[dpid_z] = CLASS_NDR;
    dpid_x0 = fresh_dpid(1, used);
    set_entry(dpid_x0, direct_entry(egress_x, 1'b0));
    class_of_dpid[dpid_x0] = CLASS_DRS;
    dpid_x1 = fresh_dpid(3, used);
    set_entry(dpid_x1, direct_entry(egress_x, 1'b0));
    class_of_dpid[dpid_x1] = CLASS_DRS;
    for (int p = 2; p < PORTS; p++)
      for (int i = 0; i < 4; i++) begin
        int dpid;
        int egress;
        dpid = fresh_dpid(2 * p + (i & 1), used);
        do egress = rng.below(EGRESS_PORTS);
        while (egress == egress_x || egress == egress_y);
        set_entry(dpid, direct_entry(egress, 1'(rng.next())));
        others[p].push_back(dpid);
      end

    wait_advertised();
    note("port 0 sends Req headers to a starved egress and NDR headers to an open one");
    gen_dpid[0] = '{dpid_y, dpid_z};
    gen_vc_mode[0] = VC_UP;
    for (int p = 2; p < PORTS; p++) begin
      gen_dpid[p] = others[p];
      gen_on[p] = 1;
    end
    gen_on[0] = 1;
    wait_cycles(300);
    start = sb.lane_class_count[0][CLASS_NDR];
    stalls = pc[0].stall_cycles;
    wait_cycles(1000);
    rate = real'(sb.lane_class_count[0][CLASS_NDR] - start) / 1000.0;
    note($sformatf("NDR headers behind the starved Req class: %0.2f per cycle, port 0 waited %0d cycles for upstream credits",
                   rate, pc[0].stall_cycles - stalls));
    // every withdrawal is followed by 16 cycles without Req picks, against about 7 cycles from a
    // pick to its withdrawal in which round robin alternates the two classes
    if (rate < 0.75) fail($sformatf("the NDR class got only %0.2f headers per cycle while Req was starved", rate));
    if (sb.lane_class_count[0][CLASS_REQ] != 0) fail("Req headers launched without egress credits");

    note("Req credits returned");
    gen_on[0] = 0;
    xb.set_mode(counter_y, RETURN_NORMAL);
    xb.give(counter_y, 24);
    wait_cycles(300);

    note("egress X returns one credit per 40 cycles; port 1 streams DRS headers to X");
    xb.set_mode(counter_y, RETURN_HOLD);
    xb.slow_period = 40;
    xb.owed[counter_x] = 4000;
    xb.set_mode(counter_x, RETURN_SLOW);
    gen_dpid[1] = '{dpid_x1};
    gen_vc_mode[1] = VC_UP;
    gen_on[1] = 1;
    wait_cycles(200);
    note("port 0 sends a Req header to Y and then a DRS header to X");
    pc[0].in_order = 1;
    push_one(0, dpid_y, CLASS_REQ, 1'b0, 1'b0, 0);
    push_one(0, dpid_x0, CLASS_DRS, 1'b0, 1'b0, 0);
    watched = make_tag(0, pc[0].next_tag - 1);
    sb.watch[watched] = 0;
    waited = 0;
    while (sb.watch[watched] == 0 && waited < 3000) begin
      wait_cycles(10);
      waited += 10;
    end
    if (sb.watch[watched] == 0) fail("port 0's DRS header to X never launched while port 1 streamed to X");
    else note($sformatf("port 0's DRS header launched %0d cycles after it was queued", waited));

    note("ports 0 and 1 share egress X, one credit per 10 cycles");
    pc[0].in_order = 0;
    xb.slow_period = 10;
    gen_dpid[0] = '{dpid_x0};
    gen_on[0] = 1;
    wait_cycles(200);
    foreach (start_lane[p]) start_lane[p] = sb.lane_class_count[p][CLASS_DRS];
    wait_cycles(2400);
    share[0] = sb.lane_class_count[0][CLASS_DRS] - start_lane[0];
    share[1] = sb.lane_class_count[1][CLASS_DRS] - start_lane[1];
    note($sformatf("egress X took %0d headers from port 0 and %0d from port 1", share[0], share[1]));
    if (share[0] + share[1] < 150) fail("egress X served fewer headers than its credits allowed");
    if (share[0] * 4 < share[0] + share[1] || share[1] * 4 < share[0] + share[1])
      fail("one port took more than three quarters of egress X");

    note("four ports share egress X, one credit per 4 cycles");
    xb.slow_period = 4;
    dpid_x2 = fresh_dpid(5, used);
    set_entry(dpid_x2, direct_entry(egress_x, 1'b0));
    class_of_dpid[dpid_x2] = CLASS_DRS;
    dpid_x3 = fresh_dpid(7, used);
    set_entry(dpid_x3, direct_entry(egress_x, 1'b0));
    class_of_dpid[dpid_x3] = CLASS_DRS;
    gen_dpid[2] = '{dpid_x2};
    gen_dpid[3] = '{dpid_x3};
    gen_vc_mode[2] = VC_UP;
    gen_vc_mode[3] = VC_UP;
    discard_unsent();
    wait_cycles(200);
    foreach (start_lane[p]) start_lane[p] = sb.lane_class_count[p][CLASS_DRS];
    wait_cycles(2000);
    total = 0;
    foreach (start_lane[p]) total += sb.lane_class_count[p][CLASS_DRS] - start_lane[p];
    note($sformatf("egress X took %0d %0d %0d %0d DRS headers from ports 0 to 3",
                   sb.lane_class_count[0][CLASS_DRS] - start_lane[0], sb.lane_class_count[1][CLASS_DRS] - start_lane[1],
                   sb.lane_class_count[2][CLASS_DRS] - start_lane[2], sb.lane_class_count[3][CLASS_DRS] - start_lane[3]));
    if (total < 400) fail("egress X served fewer headers than its credits allowed");
    foreach (start_lane[p])
      if ((sb.lane_class_count[p][CLASS_DRS] - start_lane[p]) * 8 < total)
        fail($sformatf("port %0d got less than an eighth of egress X shared by four ports", p));

    note("all credits returned");
    foreach (gen_on[p]) gen_on[p] = 0;
    xb.set_mode(counter_x, RETURN_NORMAL);
    xb.owed[counter_x] = 0;
    xb.give(counter_x, 40);
    xb.set_mode(counter_y, RETURN_NORMAL);
    xb.give(counter_y, 8);
    drain(4000);
    check_credits_full();

    note("port 0 reserves egress X and then goes elsewhere; port 1 waits for the last credit of X");
    xb.set_mode(counter_x, RETURN_HOLD);
    while (xb.credits[counter_x] > 0) begin
      push_one(2, dpid_x2, CLASS_DRS, 1'b0, 1'b0, 0);
      wait_cycles(40);
    end
    dpid_a = fresh_dpid(0, used);
    set_entry(dpid_a, direct_entry(egress_x, 1'b0));
    push_one(0, dpid_a, CLASS_DRS, 1'b0, 1'b0, 0);
    tag_a = make_tag(0, pc[0].next_tag - 1);
    sb.watch[tag_a] = 0;
    reserved = cycle;
    wait_cycles(40);
    set_entry(dpid_a, direct_entry(egress_z, 1'b0));
    waited = 0;
    while (sb.watch[tag_a] == 0 && waited < 600) begin
      wait_cycles(4);
      waited += 4;
    end
    if (sb.watch[tag_a] == 0) fail("port 0's header never launched after its entry moved to an open egress");
    push_one(1, dpid_x1, CLASS_DRS, 1'b0, 1'b0, 0);
    tag_b = make_tag(1, pc[1].next_tag - 1);
    sb.watch[tag_b] = 0;
    xb.give(counter_x, 1);
    waited = 0;
    while (sb.watch[tag_b] == 0 && waited < 1500) begin
      wait_cycles(4);
      waited += 4;
    end
    if (sb.watch[tag_b] == 0) fail("the reservation of egress X never passed from port 0 to the waiting port 1");
    else begin
      note($sformatf("port 1 took the last credit of X %0d cycles after port 0 reserved it", sb.watch[tag_b] - reserved));
      if (sb.watch[tag_b] < reserved + 200)
        fail("port 1 spent the last credit of a counter that port 0 still held reserved");
    end
    xb.set_mode(counter_x, RETURN_NORMAL);
    drain(2000);
    check_credits_full();
    check_counters();
  endtask

  // single_subqueue run

  task automatic test_single_subqueue();
    int used[int];
    int counters[$];
    int classes [PORTS];
    logic down [PORTS];
    longint unsigned start [PORTS];
    longint unsigned stalls [PORTS];
    cycle_limit = 30000;
    all_counters(counters);
    xb.set_advertisement(counters, 24);
    bring_up();
    classes = '{CLASS_REQ, CLASS_RWD, CLASS_NDR, CLASS_DRS};
    down = '{1'b0, 1'b1, 1'b0, 1'b1};

    note("programming eight destinations per port");
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 8; i++) begin
        int dpid;
        dpid = fresh_dpid(2 * p + (i & 1), used);
        set_entry(dpid, direct_entry(4 * i + p, down[p]));
        gen_dpid[p].push_back(dpid);
      end
      gen_classes[p].push_back(classes[p]);
      gen_vc_mode[p] = down[p] ? VC_DOWN : VC_UP;
    end
    wait_advertised();

    note("each port streams on one sub-queue");
    foreach (gen_on[p]) gen_on[p] = 1;
    wait_cycles(300);
    foreach (start[p]) begin
      start[p] = sb.lane_count[p];
      stalls[p] = pc[p].stall_cycles;
    end
    wait_cycles(1500);
    for (int p = 0; p < PORTS; p++) begin
      real rate;
      rate = real'(sb.lane_count[p] - start[p]) / 1500.0;
      note($sformatf("port %0d sub-queue %0d: %0.3f headers per cycle, %0d cycles waiting for an upstream credit",
                     p, 2 * classes[p] + int'(down[p]), rate, pc[p].stall_cycles - stalls[p]));
      if (rate < 0.99) fail($sformatf("port %0d sustained only %0.3f headers per cycle on one sub-queue", p, rate));
    end

    // Back-to-back launches meet a lane's last slot, and none may launch without one.
    note("each port streams on one sub-queue while its lane gets a slot in 60 to 90% of cycles");
    for (int p = 0; p < PORTS; p++) xb.grant_percent[p] = 60 + 10 * p;
    wait_cycles(1000);
    for (int p = 0; p < PORTS; p++) xb.grant_percent[p] = 100;
    drain(2000);
    check_credits_full();
    check_counters();
  endtask

  // route_group run

  task automatic test_route_group();
    int used[int];
    int counters[$];
    int spread_dpid [PORTS];
    int ordered_dpid [PORTS];
    int last_dpid [PORTS];
    int wide_dpid [PORTS];
    int shrink_dpid [PORTS];
    int empty_dpid [PORTS];
    int outside_dpid [PORTS];
    int up_only_dpid;
    longint unsigned start_dest [EGRESS_PORTS];
    longint unsigned spread_total;
    real rate;
    cycle_limit = 60000;
    all_counters(counters);
    xb.set_advertisement(counters, 12);
    xb.drain_limit = 1;
    xb.return_delay = 2;
    bring_up();

    note("programming groups 0 to 4 and the last group");
    set_group(1, '{8, 9, 10, 11});
    set_group(2, '{1, 3, 5, 7, 9});
    set_group(0, '{16, 17, 18, 19, 20, 21, 22, 23});
    for (int m = 0; m < 3; m++) reg_write(REG_RGT_MEMBER + GROUP_MEMBERS * 3 + m, 32'(m + 2));
    set_group(ROUTE_GROUPS - 1, '{24, 25, 26});
    for (int m = 0; m < 8; m++) reg_write(REG_RGT_MEMBER + GROUP_MEMBERS * 4 + m, 32'(24 + m));
    // a count above 8 stores 8
    reg_write(REG_RGT_COUNT + 4, 32'd12);
    reg_check(REG_RGT_COUNT + 4);
    reg_check(REG_RGT_COUNT + 3);
    for (int p = 0; p < PORTS; p++) set_pid(p, int'(rng.next() & 'hfff));
    for (int p = 0; p < PORTS; p++) begin
      spread_dpid[p] = fresh_dpid(2 * p, used);
      set_entry(spread_dpid[p], group_entry(1, 1'(rng.next())));
      ordered_dpid[p] = fresh_dpid(2 * p + 1, used);
      set_entry(ordered_dpid[p], group_entry(2, 1'(rng.next())));
      last_dpid[p] = fresh_dpid(2 * p, used);
      set_entry(last_dpid[p], group_entry(ROUTE_GROUPS - 1, 1'(rng.next())));
      wide_dpid[p] = fresh_dpid(2 * p + 1, used);
      set_entry(wide_dpid[p], group_entry(4, 1'(rng.next())));
      shrink_dpid[p] = fresh_dpid(2 * p, used);
      set_entry(shrink_dpid[p], group_entry(0, 1'(rng.next())));
      empty_dpid[p] = fresh_dpid(2 * p + 1, used);
      set_entry(empty_dpid[p], group_entry(3, 1'b1));
      outside_dpid[p] = fresh_dpid(2 * p, used);
      set_entry(outside_dpid[p], group_entry(ROUTE_GROUPS + 4, 1'b1));
      set_map(p, 0, 1'b1, ordered_dpid[p]);
      set_map(p, 1, 1'b1, spread_dpid[p]);
    end
    up_only_dpid = fresh_dpid(6, used);
    set_entry(up_only_dpid, group_entry(3, 1'b0));
    wait_advertised();

    note("four lanes of UIO traffic to one group at equal congestion");
    for (int p = 0; p < PORTS; p++) begin
      gen_dpid[p] = '{spread_dpid[p]};
      gen_uio_percent[p] = 100;
      gen_on[p] = 1;
    end
    wait_cycles(200);
    foreach (start_dest[e]) start_dest[e] = sb.dest_count[e];
    measure(1000, rate);
    spread_total = 0;
    for (int e = 8; e < 12; e++) spread_total += sb.dest_count[e] - start_dest[e];
    note($sformatf("group 1 took %0.2f headers per cycle: members 8 to 11 got %0d %0d %0d %0d", rate,
                   sb.dest_count[8] - start_dest[8], sb.dest_count[9] - start_dest[9],
                   sb.dest_count[10] - start_dest[10], sb.dest_count[11] - start_dest[11]));
    if (rate < 3.0) fail($sformatf("UIO traffic of four lanes to one group reached only %0.2f headers per cycle", rate));
    for (int e = 8; e < 12; e++)
      if (real'(sb.dest_count[e] - start_dest[e]) < 0.15 * real'(spread_total))
        fail($sformatf("member %0d got too small a share of the group's UIO traffic", e));

    note("members 8 and 9 become congested");
    xb.cong[8] = 3'd3;
    xb.cong[9] = 3'd5;
    xb.cong[10] = 3'd1;
    xb.cong[11] = 3'd1;
    wait_cycles(100);
    foreach (start_dest[e]) start_dest[e] = sb.dest_count[e];
    wait_cycles(300);
    if (sb.dest_count[8] != start_dest[8] || sb.dest_count[9] != start_dest[9])
      fail("UIO headers still went to congested members long after the change");
    note($sformatf("%0d pairs of UIO headers captured in one cycle checked against the rotation by lane", sb.spread_pairs));
    if (sb.spread_pairs < 100) fail("too few UIO headers of one group met in one cycle to check the rotation by lane");

    note("ordered traffic through groups 2, 4 and the last group, translated and PBR form");
    for (int p = 0; p < PORTS; p++) begin
      gen_dpid[p] = '{ordered_dpid[p], last_dpid[p], wide_dpid[p]};
      gen_uio_percent[p] = 30;
      gen_keys[p] = '{0, 1};
      gen_hbr_percent[p] = 30;
      for (int i = 0; i < 12; i++) gen_spid[p].push_back(int'(rng.next() & 'hfff));
    end
    for (int i = 0; i < 6; i++) begin
      for (int e = 0; e < EGRESS_PORTS; e++) xb.cong[e] = 3'(rng.below(3));
      wait_cycles(100);
    end

    note("group 0 shrinks from 8 to 3 members under UIO traffic");
    for (int e = 16; e < 24; e++) xb.cong[e] = 3'd2;
    xb.cong[21] = 3'd0;
    xb.cong[22] = 3'd0;
    for (int p = 0; p < PORTS; p++) begin
      gen_dpid[p] = '{shrink_dpid[p]};
      gen_uio_percent[p] = 90;
      gen_hbr_percent[p] = 0;
    end
    wait_cycles(200);
    reg_write(REG_RGT_COUNT + 0, 32'd3);
    wait_cycles(200);
    note("member 1 of group 0 moves to egress 30");
    xb.cong[30] = 3'd0;
    wait_cycles(50);
    reg_write(REG_RGT_MEMBER + 1, 32'd30);
    wait_cycles(200);
    reg_write(REG_RGT_COUNT + 0, 32'd8);
    wait_cycles(200);

    note("empty groups and a VC violation through a group");
    traffic_off();
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      push_one(p, empty_dpid[p], rng.below(4), 1'(rng.next()), 1'(rng.next()), 0);
      push_one(p, outside_dpid[p], rng.below(4), 1'(rng.next()), 1'(rng.next()), 0);
      push_one(p, up_only_dpid, rng.below(4), 1'b1, 1'(rng.next()), 0);
      push_one(p, last_dpid[p], rng.below(4), 1'b0, 1'(rng.next()), 0);
    end
    drain(4000);
    check_credits_full();
    check_counters();
    reg_check(REG_RGT_MEMBER + 1);
    reg_check(REG_RGT_COUNT + 0);

    // Every group gets eight members, and four lanes send UIO traffic to it at equal congestion
    // and then at four random patterns, so that each lane's pick meets every place in the group.
    note("UIO traffic of four lanes to every group with eight members");
    for (int round = 0; round < 2 * ROUTE_GROUPS; round++) begin
      int members[$];
      int group;
      longint unsigned pairs;
      // each group twice, the second time with its members four places on
      group = round / 2;
      for (int m = 0; m < GROUP_MEMBERS; m++)
        members.push_back((4 * group + 3 * ((m + 4 * (round % 2)) % GROUP_MEMBERS)) % EGRESS_PORTS);
      set_group(group, members);
      for (int p = 0; p < PORTS; p++) begin
        set_entry(spread_dpid[p], group_entry(group, 1'(rng.next())));
        gen_dpid[p] = '{spread_dpid[p]};
        gen_uio_percent[p] = 100;
        gen_keys[p].delete();
        gen_hbr_percent[p] = 0;
      end
      pairs = sb.spread_pairs;
      for (int pattern = 0; pattern < 5; pattern++) begin
        for (int e = 0; e < EGRESS_PORTS; e++) xb.cong[e] = pattern == 0 ? 3'd1 : 3'(rng.below(pattern < 3 ? 2 : 8));
        foreach (gen_on[p]) gen_on[p] = 1;
        wait_cycles(120);
      end
      settle(2000);
      note($sformatf("group %0d: %0d pairs of UIO headers captured in one cycle", group, sb.spread_pairs - pairs));
      if (sb.spread_pairs - pairs < 100) fail($sformatf("too few UIO headers of group %0d met in one cycle", group));
    end
    drain(4000);
    check_credits_full();
  endtask

  // table_write run

  task automatic test_table_write();
    int used[int];
    int counters[$];
    int dpids [PORTS][$];
    int all_dpids[$];
    cycle_limit = 60000;
    all_counters(counters);
    xb.set_advertisement(counters, 16);
    bring_up();

    note("programming entries, two groups, maps and port IDs");
    set_group(0, '{3, 14, 15, 27});
    set_group(1, '{5, 6});
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 3; i++) begin
        int dpid;
        dpid = fresh_dpid(2 * p + (i & 1), used);
        set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
        dpids[p].push_back(dpid);
      end
      // the other half of the first entry's row
      set_entry(dpids[p][0] ^ 8, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
      used[dpids[p][0] ^ 8] = 1;
      dpids[p].push_back(dpids[p][0] ^ 8);
      foreach (dpids[p][i]) all_dpids.push_back(dpids[p][i]);
      set_pid(p, int'(rng.next() & 'hfff));
      for (int k = 0; k < 4; k++) set_map(p, k, 1'b1, dpids[p][k]);
      gen_dpid[p] = dpids[p];
      gen_keys[p] = '{0, 1, 2, 3};
      gen_hbr_percent[p] = 30;
      gen_uio_percent[p] = 30;
    end
    wait_advertised();

    note("writes and reads while all four ports stream");
    foreach (gen_on[p]) gen_on[p] = 1;
    wait_cycles(100);
    for (int i = 0; i < 70; i++) begin
      int action;
      int dpid;
      int port;
      action = rng.below(100);
      dpid = all_dpids[rng.below(all_dpids.size())];
      port = rng.below(PORTS);
      if (action < 45) begin
        logic [25:0] entry;
        if (rng.chance(25)) entry = group_entry(rng.below(3), 1'(rng.next()));
        else entry = direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next()));
        if (rng.chance(10)) entry[25] = 1'b0;
        set_entry(dpid, entry);
      end
      else if (action < 60) reg_check(REG_DRT + dpid);
      else if (action < 70) reg_write(REG_RGT_MEMBER + GROUP_MEMBERS * rng.below(2) + rng.below(2), rng.next());
      else if (action < 75) reg_write(REG_RGT_COUNT + rng.below(2), 32'(1 + rng.below(4)));
      else if (action < 87) set_map(port, rng.below(4), rng.chance(85), dpids[port][rng.below(4)]);
      else if (action < 93) set_pid(port, int'(rng.next()));
      else if (action < 96) reg_check(REG_HBR_MAP + HBR_KEYS * port + rng.below(4));
      else reg_check(REG_RGT_MEMBER + GROUP_MEMBERS * rng.below(2) + rng.below(4));
    end
    drain(4000);
    check_credits_full();
    check_counters();
    foreach (all_dpids[i]) if (i % 3 == 0) reg_check(REG_DRT + all_dpids[i]);
  endtask

  // ecc run

  task automatic test_ecc();
    int used[int];
    int counters[$];
    int single[$];
    int double_bad[$];
    int invalid_bad;
    int up_bad;
    int unmapped[$];
    logic [31:0] data;
    cycle_limit = 40000;
    all_counters(counters);
    xb.set_advertisement(counters, 16);
    fix_exact = 1;
    bring_up();

    note("reset values");
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(REG_ECC_DIAG);
    for (int p = 0; p < PORTS; p++) reg_check(REG_PORT_PID + p);
    check_counters();
    reg_check(REG_HBR_MAP + rng.below(PORTS * HBR_KEYS));
    reg_check(REG_RGT_COUNT + ROUTE_GROUPS - 1);
    reg_check(REG_RGT_MEMBER + rng.below(ROUTE_GROUPS * GROUP_MEMBERS));
    for (int i = 0; i < 3; i++) reg_check(REG_DRT + rng.below(DRT_ENTRIES));

    note("unmapped addresses and read-only registers");
    unmapped = '{'h0003, 'h0008, 'h000f, 'h0017, 'h00ff, 'h0140, 'h01ff, REG_RGT_COUNT + ROUTE_GROUPS, 'h03ff,
                 REG_RGT_MEMBER + ROUTE_GROUPS * GROUP_MEMBERS, 'h0fff, 'h2000, 'h8000, 'hffff};
    foreach (unmapped[i]) begin
      reg_check(unmapped[i]);
      reg_write(unmapped[i], rng.next());
    end
    reg_write(REG_ID, rng.next());
    reg_write(REG_STATUS, rng.next());
    reg_check(REG_ID);
    reg_check(REG_STATUS);

    note("field widths and write-to-clear");
    reg_write(REG_PORT_PID + 1, 32'hffff_ffff);
    reg_check(REG_PORT_PID + 1);
    reg_write(REG_HBR_MAP + 63, 32'hffff_ffff);
    reg_check(REG_HBR_MAP + 63);
    reg_write(REG_RGT_COUNT + 7, 32'd9);
    reg_check(REG_RGT_COUNT + 7);
    reg_write(REG_RGT_COUNT + 7, 32'd5);
    reg_check(REG_RGT_COUNT + 7);
    reg_write(REG_RGT_MEMBER + ROUTE_GROUPS * GROUP_MEMBERS - 1, 32'hffff_ffff);
    reg_check(REG_RGT_MEMBER + ROUTE_GROUPS * GROUP_MEMBERS - 1);
    reg_write(REG_ECC_DIAG, 32'h8000_0001);
    reg_check(REG_ECC_DIAG);
    reg_write(REG_ECC_DIAG, 32'h0);
    for (int addr = REG_DROP_HBR; addr <= REG_ECC_CORRECTED; addr++) reg_write(addr, rng.next());
    check_counters();

    note("single-bit errors on every codeword bit, double-bit errors");
    for (int b = 0; b < 32; b++) begin
      int dpid;
      dpid = fresh_dpid(b % 8, used);
      reg_write(REG_ECC_DIAG, 32'd1 << b);
      set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
      if (b % 8 == 0) reg_check(REG_ECC_DIAG);
      if (b % 4 == 0) reg_check(REG_DRT + dpid);
      single.push_back(dpid);
    end
    for (int i = 0; i < 8; i++) begin
      int dpid;
      int first;
      int second;
      dpid = fresh_dpid(i, used);
      first = rng.below(32);
      do second = rng.below(32);
      while (second == first);
      reg_write(REG_ECC_DIAG, (32'd1 << first) | (32'd1 << second));
      set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
      reg_check(REG_DRT + dpid);
      double_bad.push_back(dpid);
    end
    // an uncorrectable entry that is also invalid, and one that is up-only
    invalid_bad = fresh_dpid(3, used);
    reg_write(REG_ECC_DIAG, 32'h0000_0003);
    set_entry(invalid_bad, make_entry(1'b0, 1'b0, 1'b0, 5'd4, 18'(rng.next())));
    up_bad = fresh_dpid(4, used);
    reg_write(REG_ECC_DIAG, 32'h8000_0010);
    set_entry(up_bad, direct_entry(6, 1'b0));
    // rewriting the other half of a row keeps the corrupted codeword as it was read
    set_entry(single[5] ^ 8, direct_entry(rng.below(EGRESS_PORTS), 1'b1));
    used[single[5] ^ 8] = 1;
    reg_check(REG_DRT + single[5]);
    reg_check(REG_DRT + (single[5] ^ 8));
    set_entry(double_bad[2] ^ 8, direct_entry(rng.below(EGRESS_PORTS), 1'b0));
    used[double_bad[2] ^ 8] = 1;
    reg_check(REG_DRT + double_bad[2]);
    wait_advertised();
    reg_write(REG_DROP_FIRST, '0);
    reg_write(REG_ECC_CORRECTED, '0);

    note("one uncorrectable lookup alone on port 2, then mixed traffic");
    push_one(2, double_bad[3], CLASS_RWD, 1'b0, 1'b0, 0);
    wait_cycles(40);
    first_exact = 1;
    first_expected = {1'b1, 12'b0, 3'(DROP_ECC_UNCORRECTABLE), 2'b0, 2'd2, 12'(double_bad[3])};
    for (int p = 0; p < PORTS; p++) begin
      gen_dpid[p] = single;
      foreach (double_bad[i]) gen_dpid[p].push_back(double_bad[i]);
      gen_dpid[p].push_back(invalid_bad);
      gen_dpid[p].push_back(single[5] ^ 8);
      gen_on[p] = 1;
    end
    pc[1].push(make_header(12'(up_bad), 12'h123, 2'd0, 1'b0, 1'b1, 4'd0, '0), 1'b1, 0);
    wait_cycles(600);
    drain(3000);
    check_credits_full();
    check_counters();
    reg_check(REG_DRT + single[5]);

    note("four lanes drop in the same cycle");
    reg_write(REG_DROP_FIRST, '0);
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) push_one(p, double_bad[2 * p + 1], CLASS_NDR, 1'b0, 1'b0, 0);
    wait_cycles(60);
    first_exact = 1;
    first_expected = {1'b1, 12'b0, 3'(DROP_ECC_UNCORRECTABLE), 2'b0, 2'd0, 12'(double_bad[1])};
    drain(1000);
    check_counters();

    note("a clean rewrite ends the corrections");
    set_entry(single[0], direct_entry(2, 1'b0));
    reg_check(REG_DRT + single[0]);
    reg_check(REG_ECC_DIAG);
  endtask

  // hbr run

  task automatic test_hbr();
    int used[int];
    int counters[$];
    int dpids [PORTS][$];
    int unmapped [PORTS][$];
    int invalid_dpid;
    int up_only_dpid;
    int empty_dpid;
    cycle_limit = 40000;
    all_counters(counters);
    xb.set_advertisement(counters, 16);
    bring_up();

    note("every map entry written with a value of its own and read back");
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < HBR_KEYS; k++) set_map(p, k, 1'(k), 16 * p + k + 'h100);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < HBR_KEYS; k++) reg_check(REG_HBR_MAP + HBR_KEYS * p + k);

    note("programming port IDs, entries and all 64 map entries");
    reg_write(REG_RGT_COUNT + 5, 32'd0);
    for (int p = 0; p < PORTS; p++) begin
      set_pid(p, 'h100 * (p + 1) + int'(rng.next() & 'hff));
      for (int i = 0; i < 6; i++) begin
        int dpid;
        dpid = fresh_dpid(rng.below(8), used);
        set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
        dpids[p].push_back(dpid);
      end
      for (int k = 0; k < HBR_KEYS; k++) begin
        if (k % 5 == 3) begin
          // invalid entries, one with a DPID in it
          set_map(p, k, 1'b0, k == 8 ? dpids[p][0] : 0);
          unmapped[p].push_back(k);
        end
        else set_map(p, k, 1'b1, dpids[p][rng.below(6)]);
      end
    end
    invalid_dpid = fresh_dpid(1, used);
    up_only_dpid = fresh_dpid(2, used);
    set_entry(up_only_dpid, direct_entry(17, 1'b0));
    empty_dpid = fresh_dpid(3, used);
    set_entry(empty_dpid, group_entry(5, 1'b1));
    wait_advertised();

    note("one unmapped key alone on each port");
    for (int p = 0; p < PORTS - 1; p++) begin
      logic [127:0] hdr;
      reg_write(REG_DROP_FIRST, '0);
      hdr = make_header(12'h5a0 + 12'(p), 12'h3c3, 2'd1, 1'b0, 1'b0, 4'(unmapped[p][0]), '0);
      pc[p].push(hdr, 1'b0, 0);
      wait_cycles(40);
      first_exact = 1;
      first_expected = {1'b1, 12'b0, 3'(DROP_HBR_UNMAPPED), 2'b0, 2'(p), 12'h5a0 + 12'(p)};
      reg_check(REG_DROP_FIRST);
    end
    reg_write(REG_DROP_FIRST, '0);
    begin
      logic [127:0] hdr;
      hdr = make_header(12'h5a5, 12'h3c3, 2'd1, 1'b0, 1'b0, 4'(unmapped[3][0]), '0);
      pc[3].push(hdr, 1'b0, 0);
    end
    wait_cycles(40);
    first_exact = 1;
    first_expected = {1'b1, 12'b0, 3'(DROP_HBR_UNMAPPED), 2'b0, 2'd3, 12'h5a5};

    note("every key of every port, twice, with PBR headers that carry a key");
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < HBR_KEYS; k++)
        for (int p = 0; p < PORTS; p++) begin
          push_hbr(p, k, rng.below(4), 1'b0);
          push_one(p, dpids[p][rng.below(6)], rng.below(4), 1'b0, 1'(rng.next()), 0);
        end
    wait_cycles(300);

    note("invalid entries, VC violations and empty groups");
    for (int p = 0; p < PORTS; p++) begin
      push_one(p, invalid_dpid, rng.below(4), 1'(rng.next()), 1'b0, 0);
      push_one(p, up_only_dpid, rng.below(4), 1'b1, 1'b0, 0);
      push_one(p, up_only_dpid, rng.below(4), 1'b0, 1'b0, 0);
      push_one(p, empty_dpid, rng.below(4), 1'b0, 1'(rng.next()), 0);
      push_one(p, empty_dpid, rng.below(4), 1'b1, 1'(rng.next()), 0);
    end
    drain(2000);
    check_credits_full();
    check_counters();

    note("counters cleared by writes, maps and port IDs rewritten");
    for (int addr = REG_DROP_HBR; addr <= REG_ECC_CORRECTED; addr++) reg_write(addr, rng.next());
    check_counters();
    for (int p = 0; p < PORTS; p++) begin
      set_pid(p, int'(rng.next()));
      set_map(p, unmapped[p][0], 1'b1, dpids[p][1]);
      set_map(p, 0, 1'b0, dpids[p][2]);
      gen_keys[p] = '{0, unmapped[p][0], 1, 2};
      gen_hbr_percent[p] = 100;
      gen_dpid[p] = dpids[p];
      gen_vc_mode[p] = VC_ANY;
      gen_on[p] = 1;
    end
    wait_cycles(400);
    drain(2000);
    check_credits_full();
    check_counters();
    for (int p = 0; p < PORTS; p++) reg_check(REG_HBR_MAP + HBR_KEYS * p + unmapped[p][0]);

    note("four lanes drop on an invalid entry every cycle until DROP_INVALID saturates");
    reg_write(REG_DROP_INVALID, rng.next());
    reg_write(REG_DROP_FIRST, rng.next());
    for (int p = 0; p < PORTS; p++) begin
      gen_dpid[p] = '{fresh_dpid(2 * p + 1, used)};
      gen_keys[p].delete();
      gen_hbr_percent[p] = 0;
      gen_on[p] = 1;
    end
    discard_unsent();
    wait_cycles(16600);
    drain(1000);
    check_credits_full();
    if (model.drop_count[DROP_INVALID] != 16'hffff) fail("the flood did not reach 65535 drops");
    check_counters();
  endtask

  // core_reset run

  task automatic program_small(inout int used[int]);
    set_group(2, '{4, 12, 20});
    for (int p = 0; p < PORTS; p++) begin
      set_pid(p, int'(rng.next() & 'hfff));
      gen_dpid[p].delete();
      for (int i = 0; i < 4; i++) begin
        int dpid;
        dpid = fresh_dpid(2 * p + (i & 1), used);
        if (i == 3) set_entry(dpid, group_entry(2, 1'(rng.next())));
        else set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
        gen_dpid[p].push_back(dpid);
      end
      set_map(p, 0, 1'b1, gen_dpid[p][0]);
      gen_keys[p] = '{0};
      gen_hbr_percent[p] = 20;
      gen_uio_percent[p] = 30;
    end
  endtask

  int bank_dpid_last [8];
  string first_orders [8];

  task automatic test_core_reset();
    int used[int];
    int counters[$];
    int old_dpid;
    int target_dpid;
    logic [31:0] data;
    bit err;
    longint unsigned ack_at;
    cycle_limit = 40000;
    all_counters(counters);
    xb.set_advertisement(counters, 16);
    bring_up();
    program_small(used);
    old_dpid = gen_dpid[1][0];
    target_dpid = fresh_dpid(5, used);
    foreach (gen_on[p]) gen_on[p] = 1;
    wait_cycles(400);

    note("rst_core_n falls while a DRT write is under way");
    fork
      begin
        set_entry(target_dpid, direct_entry(9, 1'b0));
        ack_at = cycle;
      end
      begin
        @(posedge mgmt_req);
        @(posedge clk_mgmt);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        traffic_off();
        wait_cycles(12);
        rst_core_n = 1'b1;
      end
    join
    if (ack_at < ready_rise || ready_rise < ready_fall)
      fail("the DRT write under way at the core reset was acknowledged before the clear ended");
    note($sformatf("the write was acknowledged %0d cycles after ready rose", ack_at - ready_rise));
    reg_check(REG_DRT + target_dpid);
    reg_check(REG_DRT + old_dpid);
    reg_check(REG_HBR_MAP + 0);
    reg_check(REG_PORT_PID + 2);
    reg_check(REG_RGT_COUNT + 2);
    reg_check(REG_RGT_MEMBER + GROUP_MEMBERS * 2 + 1);
    reg_check(REG_ECC_DIAG);
    drain(2000);
    check_credits_full();
    check_counters();

    note("traffic again, then rst_core_n with an access in the first cycle after ready rises");
    program_small(used);
    foreach (gen_on[p]) gen_on[p] = 1;
    wait_cycles(300);
    fork
      begin
        @(posedge xb_ready);
        reg_check(REG_ID);
        reg_write(REG_PORT_PID + 3, 32'h0000_0abc);
        reg_check(REG_PORT_PID + 3);
        reg_check(REG_DRT + gen_dpid[0][1]);
      end
      begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        traffic_off();
        discard_unsent();
        for (int p = 0; p < PORTS; p++) begin
          push_one(p, gen_dpid[p][0], rng.below(4), 1'b0, 1'b0, 0);
          pc[p].send_at_ready = 1;
        end
        wait_cycles(5);
        rst_core_n = 1'b1;
      end
    join
    note("credits and slots start again after ready rose; each port offered a header in the first cycle");
    wait_cycles(200);
    program_small(used);
    foreach (gen_on[p]) gen_on[p] = 1;
    wait_cycles(500);
    drain(2000);
    check_credits_full();
    check_counters();

    // The bank priority returns to its reset value, so four lanes that meet on a bank after a
    // core reset must be served in the same order whichever lane won the bank last before it.
    note("four lanes meet on every bank after core resets that follow different winners");
    for (int round = 0; round < 3; round++) begin
      string orders [8];
      int bank_dpid [8];
      if (round > 0) begin
        for (int bank = 0; bank < 8; bank++) begin
          push_one(round == 1 ? PORTS - 1 : 0, bank_dpid_last[bank], rng.below(4), 1'b0, 1'b0, 0);
          wait_cycles(30);
        end
        drain(1000);
      end
      pulse_core_reset();
      for (int bank = 0; bank < 8; bank++) begin
        bank_dpid[bank] = fresh_dpid(bank, used);
        set_entry(bank_dpid[bank], direct_entry(rng.below(EGRESS_PORTS), 1'b0));
        bank_dpid_last[bank] = bank_dpid[bank];
      end
      wait_advertised();
      for (int bank = 0; bank < 8; bank++) begin
        int unsigned tags [PORTS];
        for (int p = 0; p < PORTS; p++) begin
          push_one(p, bank_dpid[bank], rng.below(4), 1'b0, 1'b0, 0);
          tags[p] = make_tag(p, pc[p].next_tag - 1);
          sb.watch[tags[p]] = 0;
        end
        wait_cycles(40);
        orders[bank] = "";
        for (longint unsigned t = 0; t < 40 && orders[bank].len() < PORTS; t++)
          for (int p = 0; p < PORTS; p++)
            if (sb.watch[tags[p]] != 0 && sb.watch[tags[p]] == cycle - 40 + t) orders[bank] = {orders[bank], $sformatf("%0d", p)};
        if (orders[bank].len() != PORTS) fail($sformatf("bank %0d: only lanes %s reached the crossbar", bank, orders[bank]));
        if (round == 0) first_orders[bank] = orders[bank];
        else if (orders[bank] != first_orders[bank])
          fail($sformatf("bank %0d served lanes %s after one core reset and %s after another", bank,
                         first_orders[bank], orders[bank]));
      end
      note($sformatf("lanes served after reset %0d, banks 0 to 7: %s %s %s %s %s %s %s %s", round, orders[0], orders[1],
                     orders[2], orders[3], orders[4], orders[5], orders[6], orders[7]));
    end
    drain(2000);
    check_credits_full();
  endtask

  // mgmt_reset run

  // Ports 0 and 1 stream to the busy entries of bank 5, and ports 2 and 3 stay out of it. The
  // spare entries of bank 5 are for register writes.
  task automatic program_busy_bank(output int busy[$], output int spare[$]);
    int used[int];
    note("programming bank 5 for ports 0 and 1");
    busy.delete();
    spare.delete();
    for (int i = 0; i < 6; i++) begin
      int dpid;
      dpid = fresh_dpid(5, used);
      set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'b0));
      busy.push_back(dpid);
      dpid = fresh_dpid(5, used);
      set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'b0));
      spare.push_back(dpid);
    end
    for (int p = 2; p < PORTS; p++) begin
      gen_dpid[p].delete();
      for (int i = 0; i < 4; i++) begin
        int dpid;
        dpid = fresh_dpid(p == 2 ? 4 * (i & 1) : 6 + (i & 1), used);
        set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
        gen_dpid[p].push_back(dpid);
      end
    end
    gen_dpid[0] = busy;
    gen_dpid[1] = busy;
    wait_advertised();
  endtask

  task automatic test_mgmt_reset(output int busy[$], output int spare[$]);
    int none[$];
    logic [31:0] data;
    logic [31:0] expected;
    int worst;
    int waited;
    longint unsigned busy_start;
    longint unsigned busy_cycle;
    cycle_limit = 40000;
    bring_up_holding(none);
    program_busy_bank(busy, spare);
    foreach (gen_on[p]) gen_on[p] = 1;
    wait_cycles(200);

    note("register reads and writes of bank 5 while two lanes keep it busy");
    busy_start = sb.lane_count[0] + sb.lane_count[1];
    busy_cycle = cycle;
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      reg_check(REG_DRT + (i % 2 == 0 ? busy[i % 6] : spare[i % 6]));
      if (last_wait > worst) worst = last_wait;
      set_entry(i % 2 == 0 ? spare[i % 6] : busy[i % 6], direct_entry(rng.below(EGRESS_PORTS), 1'b0));
      if (last_wait > worst) worst = last_wait;
    end
    note($sformatf("slowest access on the busy bank took %0d clk_mgmt cycles; bank 5 served %0.2f lookups per cycle",
                   worst, real'(sb.lane_count[0] + sb.lane_count[1] - busy_start) / real'(cycle - busy_cycle)));
    if (sb.lane_count[0] + sb.lane_count[1] - busy_start < (cycle - busy_cycle) * 9 / 10)
      fail("bank 5 was not kept busy while the register accesses ran");
    if (worst > 20) fail($sformatf("a register access on a busy bank took %0d clk_mgmt cycles", worst));

    for (int round = 0; round < 3; round++) begin
      int victim;
      int probe;
      logic [25:0] entry;
      victim = spare[round];
      probe = busy[round];
      entry = direct_entry(rng.below(EGRESS_PORTS), 1'b0);
      note($sformatf("rst_mgmt_n falls in the middle of a DRT write to %h", victim));
      mgmt_tick();
      mgmt_we = 1'b1;
      mgmt_addr = 16'(REG_DRT + victim);
      mgmt_wdata = {6'b0, entry};
      #1.0;
      void'(model.start_write(REG_DRT + victim, {6'b0, entry}));
      sb.repredict();
      mgmt_req = 1'b1;
      repeat (2 + round) mgmt_tick();
      rst_mgmt_n = 1'b0;
      mgmt_req = 1'b0;
      mgmt_addr = 16'(rng.next());
      mgmt_wdata = rng.next();
      for (int t = 0; t < 6; t++) begin
        mgmt_tick();
        if (t >= 3 && (mgmt_ack !== 1'b0 || mgmt_rdata !== '0 || mgmt_err !== 1'b0))
          fail("mgmt_ack, mgmt_rdata or mgmt_err is not low during rst_mgmt_n");
      end
      rst_mgmt_n = 1'b1;
      // the first request goes up in the first cycle after the reset
      #1.0;
      mgmt_we = round == 2;
      mgmt_addr = 16'(REG_DRT + probe);
      mgmt_wdata = round == 2 ? {6'b0, direct_entry(5, 1'b0)} : rng.next();
      if (round == 2) begin
        model.finish_write();
        void'(model.start_write(REG_DRT + probe, mgmt_wdata));
        sb.repredict();
      end
      mgmt_req = 1'b1;
      waited = 0;
      do begin
        mgmt_tick();
        waited++;
      end while (mgmt_ack !== 1'b1 && waited < ack_limit);
      if (mgmt_ack !== 1'b1) fail("the first request after rst_mgmt_n was never acknowledged");
      if (round == 2) begin
        if (mgmt_rdata !== '0 || mgmt_err !== 1'b0) fail("the first write after rst_mgmt_n ended with data or an error");
      end
      else begin
        void'(model.read(REG_DRT + probe, expected));
        if (mgmt_rdata !== expected || mgmt_err !== 1'b0)
          fail($sformatf("the first read after rst_mgmt_n returned %h err %b, not its own result %h",
                         mgmt_rdata, mgmt_err, expected));
      end
      // the interrupted write has completed by now
      model.finish_write();
      mgmt_req = 1'b0;
      waited = 0;
      do begin
        mgmt_tick();
        waited++;
      end while (mgmt_ack !== 1'b0 && waited < ack_limit);
      reg_check(REG_DRT + victim);
      reg_check(REG_DRT + probe);
    end
    drain(2000);
    check_credits_full();
    check_counters();
  endtask

  // link run

  task automatic test_link();
    int used[int];
    int counters[$];
    int down_dpid [PORTS];
    int hold_dpid[$];
    cycle_limit = 50000;
    all_counters(counters);
    xb.set_advertisement(counters, 16);
    bring_up();

    note("port 3's link is down from reset: no credits for it");
    wait_cycles(40);
    check_credits_full();
    for (int s = 0; s < SUBQUEUES; s++)
      if (pc[3].credits[s] != 0) fail("port 3 received credits while its link was down");
    reg_check(REG_STATUS);
    reg_check(REG_DRT + rng.below(DRT_ENTRIES));

    note("programming entries; port 0's destinations go to egress 5");
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 4; i++) begin
        int dpid;
        dpid = fresh_dpid(2 * p + (i & 1), used);
        set_entry(dpid, direct_entry(p == 0 ? 5 : rng.below(EGRESS_PORTS), 1'(rng.next())));
        gen_dpid[p].push_back(dpid);
      end
    note("map, port ID and group writes for port 3 while its link is down");
    set_pid(3, 'h3a7);
    for (int k = 0; k < 4; k++) set_map(3, k, 1'b1, gen_dpid[3][k]);
    set_group(6, '{1, 2});
    reg_check(REG_HBR_MAP + HBR_KEYS * 3 + 2);

    note("port 0 fills its queue against held egress credits, then its link falls");
    for (int c = 0; c < 8; c++) xb.set_mode(counter_of(5, c / 2, c % 2), RETURN_HOLD);
    gen_on[0] = 1;
    gen_on[1] = 1;
    gen_on[2] = 1;
    wait_cycles(200);
    gen_on[0] = 0;
    pc[0].link_request = 0;
    wait_cycles(30);
    note("Req and RwD credits return while the link is down; their headers drain");
    for (int c = 0; c < 4; c++) begin
      xb.set_mode(counter_of(5, c / 2, c % 2), RETURN_NORMAL);
      xb.give(counter_of(5, c / 2, c % 2), 20);
    end
    wait_cycles(120);
    // hold port 0's backlog back so that the re-advertisement can be counted exactly
    pc[0].rate = 0;
    pc[0].link_request = 1;
    wait_cycles(160);
    note("after the link rose: one credit per free entry");
    for (int s = 0; s < SUBQUEUES; s++)
      if (pc[0].credits[s] + sb.must_count[0][s] != QUEUE_DEPTH)
        fail($sformatf("port 0 sub-queue %0d: %0d credits with %0d headers held after the link rose",
                       s, pc[0].credits[s], sb.must_count[0][s]));
    pc[0].rate = 100;
    for (int c = 4; c < 8; c++) begin
      xb.set_mode(counter_of(5, c / 2, c % 2), RETURN_NORMAL);
      xb.give(counter_of(5, c / 2, c % 2), 20);
    end

    note("port 3's link comes up; its translated headers use the maps written while it was down");
    pc[3].link_request = 1;
    wait_cycles(40);
    gen_keys[3] = '{0, 1, 2, 3};
    gen_hbr_percent[3] = 60;
    gen_on[3] = 1;
    gen_on[0] = 1;
    wait_cycles(200);
    reg_check(REG_STATUS);

    note("port 1's link flaps under traffic");
    for (int i = 0; i < 10; i++) begin
      pc[1].link_request = 0;
      wait_cycles(4 + rng.below(20));
      pc[1].link_request = 1;
      wait_cycles(10 + rng.below(60));
    end
    drain(3000);
    check_credits_full();
    check_counters();

    // A controller that sends without a credit must not cost a header that it sent on a credit.
    // The lanes get no crossbar slots, so each queue keeps what it takes. Each sub-queue is
    // filled twice, so that its pointers meet both with and without their wrap bit set, and it
    // is the only one that holds headers while the lane keeps withdrawing its head.
    note("lanes without crossbar slots; each port fills one sub-queue at a time and sends one header more");
    foreach (gen_on[p]) gen_on[p] = 0;
    for (int p = 0; p < PORTS; p++) begin
      down_dpid[p] = fresh_dpid(2 * p + 1, used);
      set_entry(down_dpid[p], direct_entry(rng.below(EGRESS_PORTS), 1'b1));
    end
    for (int round = 0; round < 2 * SUBQUEUES; round++) begin
      int s;
      s = round % SUBQUEUES;
      for (int p = 0; p < PORTS; p++) begin
        xb.grant_percent[p] = 0;
        repeat (xb.slots[p]) push_one(p, gen_dpid[p][0], CLASS_REQ, 1'b0, 1'b0, 0);
      end
      wait_cycles(60);
      for (int p = 0; p < PORTS; p++) begin
        if (xb.slots[p] != 0) fail($sformatf("lane %0d still holds %0d crossbar slots", p, xb.slots[p]));
        repeat (QUEUE_DEPTH) push_one(p, s % 2 ? down_dpid[p] : gen_dpid[p][1], s / 2, 1'(s % 2), 1'b0, 0);
      end
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++) begin
        if (pc[p].credits[s] != 0 || pc[p].pending[s].size() != 0)
          fail($sformatf("port %0d has not filled its sub-queue %0d", p, s));
        pc[p].push_uncredited(make_header(12'(s % 2 ? down_dpid[p] : gen_dpid[p][1]), 12'(rng.next()), 2'(s / 2),
                                          1'b0, 1'b1, 4'(rng.next()), {rng.next(), rng.next(), rng.next()}), 1'(s % 2));
      end
      wait_cycles(60);
      // slots again: the queued headers must drain intact and in order, with one credit per entry
      for (int p = 0; p < PORTS; p++) xb.grant_percent[p] = 100;
      drain(3000);
      check_credits_full();
    end
    check_counters();
  endtask

  // egress credits given by hand

  // Wait until the crossbar holds no credit for any counter of the list.
  task automatic wait_spent(input int counters[$], input int limit);
    int waited;
    bit left;
    waited = 0;
    do begin
      left = xb.return_queue.size() > 0;
      foreach (counters[i]) if (xb.credits[counters[i]] > 0) left = 1;
      if (left) begin
        wait_cycles(4);
        waited += 4;
      end
    end while (left && waited < limit);
  endtask

  // Each port sends headers on all eight sub-queues to its egress. The crossbar gives each
  // counter fewer credits than it has headers, so every counter must be spent to zero and no
  // further, and the rest launch when the last credits come. A header on the down VC uses an
  // entry with DOWN set, so that it is not dropped.
  task automatic credit_round(input int egress_of [PORTS], input int up_dpid [PORTS], input int down_dpid [PORTS]);
    int demand [int];
    int supply [int];
    longint unsigned start [int];
    int counters[$];
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < SUBQUEUES; s++) begin
        int counter;
        int count;
        counter = counter_of(egress_of[p], s / 2, s % 2);
        count = 2 + rng.below(2);
        if (!demand.exists(counter)) begin
          demand[counter] = 0;
          start[counter] = xb.spent[counter];
          counters.push_back(counter);
        end
        demand[counter] += count;
        repeat (count) push_one(p, s % 2 ? down_dpid[p] : up_dpid[p], s / 2, 1'(s % 2), 1'(rng.next()), 0);
      end

    // give every counter all but one to three of its credits, several in one cycle
    foreach (counters[i]) begin
      int counter;
      counter = counters[i];
      supply[counter] = demand[counter] - 1 - rng.below(3);
      if (supply[counter] < 1) supply[counter] = 1;
      xb.give(counter, supply[counter]);
    end
    wait_spent(counters, 600);
    // the headers left over keep retrying, and none may launch
    wait_cycles(64);
    foreach (counters[i]) begin
      int counter;
      counter = counters[i];
      if (xb.credits[counter] != 0 || xb.spent[counter] - start[counter] != supply[counter])
        fail($sformatf("counter %0d: %0d of %0d credits spent, %0d left, with %0d headers queued for it",
                       counter, xb.spent[counter] - start[counter], supply[counter], xb.credits[counter],
                       demand[counter]));
    end

    // the last credits release the headers left over
    foreach (counters[i]) xb.give(counters[i], demand[counters[i]] - supply[counters[i]]);
    settle(800);
    foreach (counters[i]) begin
      int counter;
      counter = counters[i];
      if (xb.spent[counter] - start[counter] != demand[counter])
        fail($sformatf("counter %0d: %0d headers launched of %0d", counter, xb.spent[counter] - start[counter],
                       demand[counter]));
    end
  endtask

  // Reservation hand-over on one counter with no credits. The first lane of the list sends alone
  // and reserves the counter, and the others send 40 cycles later and wait. With together set,
  // all send in one cycle and the first in rotation reserves. The last late lanes of the list
  // send only after the first launch, while the counter is held again, and every lane sends its
  // next header as soon as the last one launched, until it has sent repeats headers. Credits come
  // one at a time, from first_credit cycles on, and each must go to the next waiting lane in
  // rotation after the last. When the credits start after the holder's 256 cycles, the
  // reservation has already passed to the next lane.
  int unsigned chain_tag [PORTS];
  bit waiting [PORTS];
  int chain_sent [PORTS];
  int chain_dpid [PORTS];

  // Send a lane's next header to the counter's egress and class, and watch for its launch.
  function automatic void send_waiting(input int lane, input int counter);
    push_one(lane, chain_dpid[lane], counter / 2 % 4, 1'b0, 1'(rng.next()), 0);
    chain_tag[lane] = make_tag(lane, pc[lane].next_tag - 1);
    sb.watch[chain_tag[lane]] = 0;
    waiting[lane] = 1;
    chain_sent[lane]++;
  endfunction

  // Send a burst of headers on one lane to egress 31, with a credit for each.
  task automatic send_primer(input int lane, input int dpid, input int burst);
    xb.give(counter_of(31, CLASS_REQ, 0), burst);
    repeat (burst) push_one(lane, dpid, CLASS_REQ, 1'b0, 1'b0, 0);
    wait_cycles(40);
  endtask

  task automatic handover(input int counter, input int lanes[$], input bit together, input int late,
                          input int repeats, input int head_start, input int first_credit, output int first);
    int next;
    int launches;
    foreach (waiting[l]) begin
      waiting[l] = 0;
      chain_sent[l] = 0;
    end
    // credits already there when the headers arrive
    if (head_start > 0) begin
      xb.give(counter, head_start);
      wait_cycles(20);
    end
    for (int i = 0; i < lanes.size() - late; i++) begin
      if (i == 1 && !together) wait_cycles(40);
      send_waiting(lanes[i], counter);
    end
    wait_cycles(first_credit - (together ? 0 : 40));

    next = together ? -1 : lanes[0];
    // the holder's 256 cycles have passed, so the next lane holds
    if (!together && first_credit > CLEAR_CYCLES + 40)
      for (int step = 1; step < PORTS; step++)
        if (waiting[(lanes[0] + step) % PORTS]) begin
          next = (lanes[0] + step) % PORTS;
          break;
        end
    launches = 0;
    while (launches < lanes.size() * repeats) begin
      int waited;
      int launched;
      if (launches >= head_start) xb.give(counter, 1);
      launched = -1;
      waited = 0;
      while (launched < 0 && waited < 400) begin
        wait_cycles(2);
        waited += 2;
        foreach (lanes[j]) if (waiting[lanes[j]] && sb.watch[chain_tag[lanes[j]]] != 0) launched = lanes[j];
      end
      if (launched < 0) begin
        fail($sformatf("counter %0d: no waiting lane took a credit within 400 cycles", counter));
        break;
      end
      if (next >= 0 && launched != next)
        fail($sformatf("counter %0d: lane %0d took the credit, but the reservation belonged to lane %0d",
                       counter, launched, next));
      if (launches == 0) first = launched;
      launches++;
      waiting[launched] = 0;
      if (launches == 1)
        for (int j = lanes.size() - late; j < lanes.size(); j++) send_waiting(lanes[j], counter);
      if (chain_sent[launched] < repeats) send_waiting(launched, counter);
      next = -1;
      for (int step = 1; step < PORTS; step++)
        if (waiting[(launched + step) % PORTS]) begin
          next = (launched + step) % PORTS;
          break;
        end
      wait_cycles(40);
    end
  endtask

  // Reset the core alone with nothing queued, and wait for ready.
  task automatic pulse_core_reset();
    int waited;
    traffic_off();
    discard_unsent();
    clear_profiles();
    rst_core_n = 1'b0;
    wait_cycles(8);
    rst_core_n = 1'b1;
    waited = 0;
    while (xb_ready !== 1'b1 && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (xb_ready !== 1'b1) fail("ready never rose after rst_core_n");
  endtask

  // Reset the core alone and start again with no egress credits and every return held, so that
  // the bench gives each credit itself.
  task automatic restart_without_credits();
    int none[$];
    note("rst_core_n alone; the crossbar will give every credit by hand");
    xb.set_advertisement(none, 0);
    for (int c = 0; c < EGRESS_COUNTERS; c++) xb.set_mode(c, RETURN_HOLD);
    pulse_core_reset();
  endtask

  task automatic test_credits();
    int used[int];
    int up_of [EGRESS_PORTS];
    int down_of [EGRESS_PORTS];
    int egress_of [PORTS];
    int quickest;
    int first;
    int primer;
    int up_dpid [PORTS];
    int down_dpid [PORTS];
    cycle_limit = cycle + 50000;
    restart_without_credits();

    note("reservation hand-over among waiting lanes");
    for (int l = 0; l < PORTS; l++) begin
      chain_dpid[l] = fresh_dpid(2 * l, used);
      set_entry(chain_dpid[l], direct_entry(20, 1'b0));
    end
    handover(counter_of(20, CLASS_DRS, 0), '{3, 0, 2}, 0, 0, 1, 0, 80, first);
    handover(counter_of(20, CLASS_NDR, 0), '{1, 2, 3, 0}, 0, 1, 1, 0, 80, first);
    handover(counter_of(20, CLASS_REQ, 0), '{1, 2, 3, 0}, 0, 0, 1, 0, 330, first);
    handover(counter_of(20, CLASS_RWD, 0), '{0, 1, 2, 3}, 1, 0, 2, 0, 80, first);

    // Two lanes miss in one cycle, the first in rotation reserves, and then they take turns.
    // The rotating priority advances only in cycles in which its region is clocked, so a burst
    // of one to four headers on a third lane moves its phase before each try. Each pair tries
    // every class, and until each of its lanes has reserved first.
    primer = fresh_dpid(1, used);
    set_entry(primer, direct_entry(31, 1'b0));
    for (int a = 0; a < PORTS; a++)
      for (int b = a + 1; b < PORTS; b++) begin
        bit won [PORTS];
        int other;
        int tries;
        won[a] = 0;
        won[b] = 0;
        other = 0;
        while (other == a || other == b) other++;
        tries = 0;
        while (tries < 4 || (tries < 12 && !(won[a] && won[b]))) begin
          send_primer(other, primer, 1 + tries % 4);
          handover(counter_of(20, tries % 4, 0), '{a, b}, 1, 0, 2, 0, 80, first);
          won[first] = 1;
          tries++;
        end
        if (!(won[a] && won[b]))
          fail($sformatf("lanes %0d and %0d missed together %0d times, and lane %0d never reserved first",
                         a, b, tries, won[a] ? b : a));
      end

    // Lanes arrive in one cycle at a counter that holds one credit, so exactly one of them may
    // take it, and the others then take turns. Every pair meets at six random phases.
    for (int a = 0; a < PORTS; a++)
      for (int b = a + 1; b < PORTS; b++)
        for (int tries = 0; tries < 6; tries++) begin
          int other;
          other = 0;
          while (other == a || other == b) other++;
          send_primer(other, primer, 1 + rng.below(8));
          handover(counter_of(20, tries % 4, 0), '{a, b}, 1, 0, 1, 1, 80, first);
        end
    for (int tries = 0; tries < 4; tries++) begin
      send_primer(tries % 2 ? 0 : 1, primer, 1 + rng.below(8));
      handover(counter_of(20, tries, 0), '{0, 1, 2, 3}, 1, 0, 1, 1, 80, first);
    end
    note("every pair of lanes passed the reservation both ways in every class");

    // A lane that holds a reservation and then sends its header elsewhere still holds it, so
    // the next lane, waiting for the same counter, may take its last credit only after the
    // holder's 256 cycles. Every lane holds once in every class.
    note("every lane reserves a counter in every class and then goes elsewhere");
    for (int holder = 0; holder < PORTS; holder++)
      for (int msg_class = 0; msg_class < 4; msg_class++) begin
        int waiter;
        int counter;
        longint unsigned reserved;
        waiter = (holder + 1) % PORTS;
        counter = counter_of(20, msg_class, 0);
        foreach (waiting[l]) waiting[l] = 0;
        send_waiting(holder, counter);
        reserved = cycle;
        wait_cycles(40);
        send_waiting(waiter, counter);
        wait_cycles(40);
        xb.give(counter_of(21, msg_class, 0), 1);
        set_entry(chain_dpid[holder], direct_entry(21, 1'b0));
        wait_cycles(40);
        if (sb.watch[chain_tag[holder]] == 0) fail($sformatf("lane %0d never launched after its entry moved", holder));
        xb.give(counter, 1);
        while (sb.watch[chain_tag[waiter]] == 0 && cycle < reserved + 600) wait_cycles(4);
        if (sb.watch[chain_tag[waiter]] == 0)
          fail($sformatf("counter %0d: the reservation never passed from lane %0d to lane %0d", counter, holder, waiter));
        else if (sb.watch[chain_tag[waiter]] < reserved + 200)
          fail($sformatf("counter %0d: lane %0d took the last credit %0d cycles after lane %0d reserved it", counter,
                         waiter, sb.watch[chain_tag[waiter]] - reserved, holder));
        set_entry(chain_dpid[holder], direct_entry(20, 1'b0));
        wait_cycles(20);
      end

    // egresses e, e + 8, e + 16 and e + 24 have their entries in different banks
    note("programming an up and a down entry for every egress");
    for (int e = 0; e < EGRESS_PORTS; e++) begin
      up_of[e] = fresh_dpid(2 * (e / 8), used);
      set_entry(up_of[e], direct_entry(e, 1'b0));
      down_of[e] = fresh_dpid(2 * (e / 8) + 1, used);
      set_entry(down_of[e], direct_entry(e, 1'b1));
    end

    // A header that finds no credit is withdrawn at its outcome, and its sub-queue stays out of
    // the dequeue for 16 cycles, so it cannot reach the crossbar before edge 33, even when its
    // credit comes at once.
    note("every sub-queue of every port is left out for 16 cycles after a withdrawal");
    quickest = 1000;
    for (int s = 0; s < SUBQUEUES; s++) begin
      int unsigned tags [PORTS];
      longint unsigned accepted [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        push_one(p, s % 2 ? down_of[8 * p + s] : up_of[8 * p + s], s / 2, 1'(s % 2), 1'b0, 0);
        tags[p] = make_tag(p, pc[p].next_tag - 1);
        sb.watch[tags[p]] = 0;
      end
      wait_cycles(2);
      for (int p = 0; p < PORTS; p++) accepted[p] = sb.by_tag.exists(tags[p]) ? sb.by_tag[tags[p]].accepted : cycle;
      wait_cycles(12);
      for (int p = 0; p < PORTS; p++) xb.give(counter_of(8 * p + s, s / 2, s % 2), 1);
      wait_cycles(60);
      for (int p = 0; p < PORTS; p++)
        if (sb.watch[tags[p]] == 0) fail($sformatf("port %0d sub-queue %0d: the header never launched on its credit", p, s));
        else begin
          if (int'(sb.watch[tags[p]] - accepted[p]) < quickest) quickest = int'(sb.watch[tags[p]] - accepted[p]);
          // withdrawn at edge 9, picked again 16 cycles later at the earliest, and captured 8
          // edges after the pick
          if (sb.watch[tags[p]] < accepted[p] + 9 + 16 + 8)
            fail($sformatf("port %0d sub-queue %0d: a withdrawn header reached the crossbar %0d cycles after acceptance",
                           p, s, sb.watch[tags[p]] - accepted[p]));
        end
    end
    note($sformatf("the quickest withdrawn header reached the crossbar %0d cycles after acceptance", quickest));

    note("every lane spends every counter to zero, four counters apart");
    for (int round = 0; round < EGRESS_PORTS; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        egress_of[p] = (round + 8 * p) % EGRESS_PORTS;
        up_dpid[p] = up_of[egress_of[p]];
        down_dpid[p] = down_of[egress_of[p]];
      end
      credit_round(egress_of, up_dpid, down_dpid);
    end
    note("all 256 counters spent to zero by each lane");

    note("four lanes in four banks spend the same counters");
    for (int round = 0; round < 8; round++) begin
      int egress;
      egress = rng.below(EGRESS_PORTS);
      for (int p = 0; p < PORTS; p++) begin
        egress_of[p] = egress;
        up_dpid[p] = fresh_dpid(2 * p, used);
        set_entry(up_dpid[p], direct_entry(egress, 1'b0));
        down_dpid[p] = fresh_dpid(2 * p + 1, used);
        set_entry(down_dpid[p], direct_entry(egress, 1'b1));
      end
      credit_round(egress_of, up_dpid, down_dpid);
    end
    check_credits_full();
    check_counters();
  endtask

  // core_reset run, access phase

  // The request reaches the core through the pin register and a two-flop synchronizer, and done
  // comes back through another one and the acknowledge register, so an acknowledge seen sooner
  // than four clk_mgmt cycles after the request rose answers an earlier request.
  localparam int ACK_MIN_CYCLES = 4;

  // Raise one access and wait for its acknowledge. Returns the acknowledge's data and error.
  task automatic raise_access(input reg_request_t request, output logic [31:0] rdata, output bit err,
                              output int waited);
    bit we;
    we = request.kind == ACCESS_WRITE;
    mgmt_we = we;
    mgmt_addr = 16'(request.addr);
    mgmt_wdata = we ? request.data : rng.next();
    #1.0;
    if (we) begin
      void'(model.start_write(request.addr, request.data));
      if (model.routing_register(request.addr)) sb.repredict();
    end
    if (mgmt_ack !== 1'b0) fail($sformatf("mgmt_ack is high before the request to %h rose", request.addr));
    mgmt_req = 1'b1;
    waited = 0;
    do begin
      mgmt_tick();
      waited++;
    end while (mgmt_ack !== 1'b1 && waited < ack_limit);
    rdata = mgmt_rdata;
    err = mgmt_err;
    if (mgmt_ack !== 1'b1) begin
      fail($sformatf("register access to %h not acknowledged in %0d clk_mgmt cycles", request.addr, ack_limit));
      rdata = '0;
      err = 1'b1;
    end
  endtask

  // Compare an acknowledge with the access's own result.
  function automatic void check_result(input reg_request_t request, input logic [31:0] rdata, input bit err,
                                       input string what);
    if (request.kind == ACCESS_WRITE) begin
      if (rdata !== '0 || err !== 1'b0)
        fail($sformatf("%s, a write to %h, was answered with data %h err %b", what, request.addr, rdata, err));
    end
    else begin
      logic [31:0] expected;
      bit expect_err;
      model.ready = 1'b1;
      model.links = pc_link;
      expect_err = model.read(request.addr, expected);
      if (rdata !== expected || err !== expect_err)
        fail($sformatf("%s, a read of %h, returned %h err %b, not its own result %h err %b", what, request.addr,
                       rdata, err, expected, expect_err));
    end
  endfunction

  task automatic lower_request(input string what);
    int waited;
    mgmt_req = 1'b0;
    mgmt_addr = 16'(rng.next());
    mgmt_wdata = rng.next();
    waited = 0;
    do begin
      mgmt_tick();
      waited++;
    end while (mgmt_ack !== 1'b0 && waited < ack_limit);
    if (mgmt_ack !== 1'b0) fail($sformatf("mgmt_ack stays high after the request of %s fell", what));
  endtask

  // One direct DRT entry per port in its own bank pair, with traffic on
  task automatic program_traffic(inout int used[int]);
    for (int p = 0; p < PORTS; p++) begin
      int dpid;
      dpid = fresh_dpid(2 * p + rng.below(2), used);
      set_entry(dpid, direct_entry(rng.below(EGRESS_PORTS), 1'(rng.next())));
      gen_dpid[p] = '{dpid};
      gen_on[p] = 1;
    end
  endtask

  task automatic test_core_reset_ack();
    int used[int];
    cycle_limit = cycle + 40000;
    note("access phase: rst_core_n right after a register access is acknowledged");

    for (int round = 0; round < 2; round++)
      for (int offset = 0; offset <= 6; offset++) begin
        bit hold;
        int point;
        int old_pid;
        int spare_dpid;
        int target_dpid;
        int waited;
        bit pin_low;
        string kind_text;
        string order_text;
        logic [31:0] rdata;
        bit err;
        reg_request_t last_access;
        reg_request_t next_access;
        hold = round == 1;
        point = 7 * round + offset;
        program_traffic(used);
        old_pid = 1 + rng.below('hfff);
        set_pid(2, old_pid);
        spare_dpid = fresh_dpid(rng.below(8), used);
        target_dpid = fresh_dpid(rng.below(8), used);
        wait_cycles(100);

        // the access before the reset and the first one after it never share a result
        case (point % 4)
          0: begin
            last_access = '{ACCESS_READ, REG_ID, '0};
            next_access = '{ACCESS_WRITE, REG_PORT_PID + 1, 32'(1 + rng.below('hfff))};
          end
          1: begin
            last_access = '{ACCESS_WRITE, REG_DRT + spare_dpid, {6'b0, direct_entry(rng.below(EGRESS_PORTS), 1'b0)}};
            next_access = '{ACCESS_READ, REG_STATUS, '0};
          end
          2: begin
            last_access = '{ACCESS_READ, REG_PORT_PID + 2, '0};
            next_access = '{ACCESS_WRITE, REG_DRT + target_dpid, {6'b0, direct_entry(rng.below(EGRESS_PORTS), 1'b1)}};
          end
          default: begin
            last_access = '{ACCESS_WRITE, REG_PORT_PID + 3, 32'(1 + rng.below('hfff))};
            next_access = '{ACCESS_READ, REG_ID, '0};
          end
        endcase
        kind_text = last_access.kind == ACCESS_WRITE ? "a write to" : "a read of";
        order_text = hold ? "before" : "after";
        note($sformatf("rst_core_n %0d clk_core cycles after mgmt_ack of %s %h rises, %s the request falls", offset,
                       kind_text, last_access.addr, order_text));

        // access acknowledged just before the reset
        mgmt_tick();
        raise_access(last_access, rdata, err, waited);
        check_result(last_access, rdata, err, "the access before the reset");
        if (last_access.kind == ACCESS_WRITE) model.finish_write();
        if (!hold) begin
          mgmt_req = 1'b0;
          mgmt_addr = 16'(rng.next());
        end
        pin_low = 0;
        fork
          begin
            @(negedge clk_core);
            repeat (offset) @(negedge clk_core);
            rst_core_n = 1'b0;
            pin_low = 1;
            traffic_off();
            discard_unsent();
            wait_cycles(6);
            rst_core_n = 1'b1;
          end
          begin
            if (hold) begin
              repeat (2) mgmt_tick();
              if (!pin_low) fail("rst_core_n did not fall before the request");
            end
            lower_request("the access before the reset");
          end
        join
        if (xb_ready !== 1'b0) fail("ready did not fall after rst_core_n");

        // first access in the first clk_mgmt cycle after ready rises
        @(posedge xb_ready);
        mgmt_tick();
        raise_access(next_access, rdata, err, waited);
        check_result(next_access, rdata, err, "the first access after ready rose");
        if (waited < ACK_MIN_CYCLES)
          fail($sformatf("the first access after ready rose was acknowledged after %0d clk_mgmt cycles", waited));
        if (next_access.kind == ACCESS_WRITE) model.finish_write();
        lower_request("the first access after ready rose");

        // the earlier access was not performed again
        reg_check(last_access.addr);
        reg_check(next_access.addr);
        reg_check(REG_PORT_PID + 2);
        reg_check(REG_STATUS);
      end
    program_traffic(used);
    wait_cycles(200);
    drain(2000);
    check_credits_full();
    check_counters();
  endtask

  // mgmt_reset run, short-reset phase

  // The block registers mgmt_req at the pin, so an acknowledge may still rise at the first edge
  // after the request fell. One that rises later, with the request still low, answers nothing.
  function automatic void check_no_ack(input int since_fall, inout bit ack_was);
    if (mgmt_ack === 1'b1 && !ack_was && since_fall >= 2)
      fail($sformatf("mgmt_ack rose %0d clk_mgmt cycles after mgmt_req fell, with no request", since_fall));
    ack_was = mgmt_ack === 1'b1;
  endfunction

  task automatic test_mgmt_reset_short(input int busy[$], input int spare[$]);
    real saved_period_ns;
    real slow_core_ns;
    cycle_limit = cycle + 40000;
    note("short-reset phase: rst_mgmt_n low at two clk_mgmt edges during a bank 5 access");
    foreach (gen_on[p]) gen_on[p] = 1;
    wait_cycles(200);

    // The reset pin is low at exactly two rising edges of clk_mgmt, phase cycles after the
    // request rose. The interrupted access is a write or a read of bank 5, and the next one is
    // of the other kind, raised in the first cycle after the reset or after 12 idle cycles.
    for (int phase = 1; phase <= 10; phase++)
      for (int variant = 0; variant < 4; variant++) begin
        bit write_first;
        bit idle;
        bit acked;
        bit ack_was;
        string kind_text;
        string state_text;
        string start_text;
        int waited;
        logic [31:0] rdata;
        bit err;
        reg_request_t interrupted;
        reg_request_t next;
        longint unsigned busy_start;
        longint unsigned busy_cycle;
        write_first = variant % 2 == 1;
        idle = variant / 2 == 1;
        if (write_first) begin
          interrupted = '{ACCESS_WRITE, REG_DRT + spare[rng.below(6)], {6'b0, direct_entry(rng.below(EGRESS_PORTS), 1'b0)}};
          next = '{ACCESS_READ, REG_DRT + busy[rng.below(6)], '0};
        end
        else begin
          interrupted = '{ACCESS_READ, REG_DRT + busy[rng.below(6)], '0};
          do next = '{ACCESS_WRITE, REG_DRT + spare[rng.below(6)], {6'b0, direct_entry(rng.below(EGRESS_PORTS), 1'b0)}};
          while (next.addr == interrupted.addr);
        end
        busy_start = sb.lane_count[0] + sb.lane_count[1];
        busy_cycle = cycle;

        // request, then the shortest reset while it is outstanding
        mgmt_tick();
        mgmt_we = interrupted.kind == ACCESS_WRITE;
        mgmt_addr = 16'(interrupted.addr);
        mgmt_wdata = interrupted.data;
        #1.0;
        if (interrupted.kind == ACCESS_WRITE) begin
          void'(model.start_write(interrupted.addr, interrupted.data));
          sb.repredict();
        end
        mgmt_req = 1'b1;
        acked = 0;
        repeat (phase) begin
          mgmt_tick();
          if (mgmt_ack === 1'b1 && !acked) begin
            acked = 1;
            check_result(interrupted, mgmt_rdata, mgmt_err, "the access before rst_mgmt_n");
          end
        end
        rst_mgmt_n = 1'b0;
        mgmt_req = 1'b0;
        mgmt_we = 1'(rng.next());
        mgmt_addr = 16'(rng.next());
        mgmt_wdata = rng.next();
        ack_was = mgmt_ack === 1'b1;
        for (int t = 1; t <= 2; t++) begin
          mgmt_tick();
          check_no_ack(t, ack_was);
        end
        rst_mgmt_n = 1'b1;

        // no acknowledge without a request, and none left from the reset after two more edges
        if (idle)
          for (int t = 1; t <= 12; t++) begin
            mgmt_tick();
            check_no_ack(t + 2, ack_was);
            if (t >= 2 && mgmt_ack !== 1'b0)
              fail($sformatf("mgmt_ack is high %0d clk_mgmt cycles after rst_mgmt_n rose, with no request", t));
          end

        // the next access gets its own result, and an interrupted write has taken effect before it
        raise_access(next, rdata, err, waited);
        check_result(next, rdata, err, "the first access after rst_mgmt_n");
        model.finish_write();
        if (waited < ACK_MIN_CYCLES)
          fail($sformatf("the first access after rst_mgmt_n was acknowledged after %0d clk_mgmt cycles", waited));
        lower_request("the first access after rst_mgmt_n");
        kind_text = write_first ? "write" : "read";
        state_text = acked ? "acknowledged" : "open";
        start_text = idle ? "after 12 idle cycles" : "at once";
        note($sformatf("rst_mgmt_n %0d cycles after a %s of %h rose (%s), next access %s, answered in %0d cycles, bank 5 at %0.2f",
                       phase, kind_text, interrupted.addr, state_text, start_text, waited,
                       real'(sb.lane_count[0] + sb.lane_count[1] - busy_start) / real'(cycle - busy_cycle)));
        if (sb.lane_count[0] + sb.lane_count[1] - busy_start < (cycle - busy_cycle) * 9 / 10)
          fail("bank 5 was not kept busy during the access");
        reg_check(interrupted.addr);
        reg_check(next.addr);
      end

    // With clk_core as slow as clk_mgmt, the core's done of one access is still high when the next
    // request rises, so only the port's arming keeps it from answering that request.
    if (!$value$plusargs("slow_core_ns=%f", slow_core_ns)) slow_core_ns = 4.0;
    note($sformatf("slow-core phase: clk_core at %0.1f ns, each write followed at once by a read of what it wrote",
                   slow_core_ns));
    foreach (gen_on[p]) gen_on[p] = 0;
    drain(2000);
    saved_period_ns = period_ns;
    period_ns = slow_core_ns;
    for (int k = 0; k < 12; k++) begin
      reg_request_t write_access;
      reg_request_t read_access;
      logic [31:0] rdata;
      bit err;
      int waited;
      write_access = '{ACCESS_WRITE, REG_DRT + spare[k % 6], {6'b0, direct_entry(rng.below(EGRESS_PORTS), 1'(k))}};
      read_access = '{ACCESS_READ, write_access.addr, '0};
      raise_access(write_access, rdata, err, waited);
      check_result(write_access, rdata, err, "a write in the slow-core phase");
      model.finish_write();
      lower_request("a write in the slow-core phase");
      raise_access(read_access, rdata, err, waited);
      check_result(read_access, rdata, err, "the read right after it");
      lower_request("the read right after it");
    end
    period_ns = saved_period_ns;
    foreach (gen_on[p]) gen_on[p] = 1;
    drain(2000);
    check_credits_full();
    check_counters();
  endtask

  // shared_counter run

  int share_lost_max;
  real share_min;

  // every pair of the reservation phase shares a counter of its own
  localparam int PAIR_EGRESS [3] = '{12, 13, 14};
  localparam int PAIR_CLASS [3] = '{CLASS_DRS, CLASS_NDR, CLASS_REQ};
  localparam int PAIR_VC [3] = '{0, 1, 0};

  function automatic void pair_counters(output int held[$]);
    held.delete();
    for (int i = 0; i < 3; i++) held.push_back(counter_of(PAIR_EGRESS[i], PAIR_CLASS[i], PAIR_VC[i]));
  endfunction

  // Two lanes stream to one counter that gets a credit every gap_min to gap_max cycles, and never
  // before the last one was spent, so that every launch takes the counter's last credit. A
  // waiting lane may lose at most 2 of them in a row to the other lane, the bound for
  // reservations applied one edge after the check.
  task automatic share_counter(input int counter, input int lanes [2], input int credits, input int gap_min,
                               input int gap_max);
    int lost [PORTS];
    int taken [PORTS];
    int worst;
    int total;
    int left;
    xb.log_counter = counter;
    xb.log_lane.delete();
    xb.log_waiting.delete();
    foreach (lanes[i]) gen_on[lanes[i]] = 1;
    wait_cycles(100);
    for (int i = 0; i < credits; i++) begin
      longint unsigned given;
      int interval;
      xb.give(counter, 1);
      given = cycle;
      interval = gap_min + rng.below(gap_max - gap_min + 1);
      while (xb.log_lane.size() <= i && cycle < given + 1000) wait_cycles(1);
      if (xb.log_lane.size() <= i) begin
        fail($sformatf("counter %0d: no lane took credit %0d within 1000 cycles", counter, i + 1));
        break;
      end
      if (cycle < given + longint'(interval)) wait_cycles(int'(given + longint'(interval) - cycle));
    end
    traffic_off();
    discard_unsent();
    xb.log_counter = -1;

    // runs of launches while another lane waited
    foreach (lost[l]) begin
      lost[l] = 0;
      taken[l] = 0;
    end
    worst = 0;
    foreach (xb.log_lane[i]) begin
      int lane;
      lane = xb.log_lane[i];
      for (int other = 0; other < PORTS; other++)
        if (other != lane) begin
          if (xb.log_waiting[i][other]) lost[other]++;
          else lost[other] = 0;
          if (lost[other] > worst) worst = lost[other];
        end
      lost[lane] = 0;
      taken[lane]++;
    end
    total = xb.log_lane.size();
    note($sformatf("counter %0d: %0d credits, lane %0d took %0d and lane %0d took %0d, a waiting lane lost up to %0d in a row",
                   counter, credits, lanes[0], taken[lanes[0]], lanes[1], taken[lanes[1]], worst));
    if (total != credits) fail($sformatf("counter %0d: %0d of %0d credits spent while two lanes waited", counter, total,
                                         credits));
    if (worst > 2) fail($sformatf("counter %0d: a waiting lane lost %0d credits in a row to the other lane", counter, worst));
    foreach (lanes[i]) begin
      if (3 * taken[lanes[i]] + 2 < total)
        fail($sformatf("counter %0d: lane %0d took only %0d of %0d credits", counter, lanes[i], taken[lanes[i]], total));
      if (total > 0 && real'(taken[lanes[i]]) / real'(total) < share_min)
        share_min = real'(taken[lanes[i]]) / real'(total);
    end
    if (worst > share_lost_max) share_lost_max = worst;

    // one credit for each header still queued
    left = 0;
    foreach (lanes[i]) left += sb.order[lanes[i]][counter % SUBQUEUES].size();
    xb.give(counter, left);
    settle(3000);
  endtask

  task automatic test_reservation_timeout(inout int used[int]);
    int shared[$];
    int pairs [3][2];
    int gaps [3][2];
    int gap_min;
    int gap_max;
    pairs = '{'{0, 1}, '{2, 3}, '{3, 0}};
    gaps = '{'{150, 200}, '{190, 200}, '{150, 200}};
    // a return interval of the command line replaces all three
    if ($value$plusargs("gap_min=%d", gap_min) && $value$plusargs("gap_max=%d", gap_max))
      foreach (gaps[i]) gaps[i] = '{gap_min, gap_max};
    gap_max = 0;
    foreach (gaps[i]) if (gaps[i][1] > gap_max) gap_max = gaps[i][1];
    cycle_limit = cycle + 20000 + 240 * (longint'(gap_max) + 60);
    pair_counters(shared);
    note("reservation phase: two lanes wait on a counter that gets its credits one at a time");
    share_lost_max = 0;
    share_min = 1.0;

    for (int i = 0; i < 3; i++) begin
      note($sformatf("lanes %0d and %0d share egress %0d class %0d vc %0d, one credit every %0d to %0d cycles",
                     pairs[i][0], pairs[i][1], PAIR_EGRESS[i], PAIR_CLASS[i], PAIR_VC[i], gaps[i][0], gaps[i][1]));
      foreach (pairs[i][j]) begin
        int lane;
        int dpid;
        lane = pairs[i][j];
        dpid = fresh_dpid(2 * lane + j, used);
        set_entry(dpid, direct_entry(PAIR_EGRESS[i], 1'(PAIR_VC[i])));
        class_of_dpid[dpid] = PAIR_CLASS[i];
        gen_dpid[lane] = '{dpid};
        gen_vc_mode[lane] = PAIR_VC[i] != 0 ? VC_DOWN : VC_UP;
      end
      wait_advertised();
      share_counter(shared[i], pairs[i], i == 1 ? 60 : 80, gaps[i][0], gaps[i][1]);
    end
    $display("FIGURE reservation_lost_credits %0d", share_lost_max);
    $display("FIGURE reservation_share_min %0.3f", share_min);
    drain(3000);
    check_credits_full();
    check_counters();
  endtask

  // shared_counter run, slot phase

  // the slow egress 12
  function automatic int slot_counter();
    return counter_of(12, CLASS_DRS, 0);
  endfunction

  // Lane 0 streams Req headers to an open egress and DRS headers to a slow one, so that its DRS
  // headers reach the credit check right behind Req headers, while lane 1 streams DRS headers to
  // the slow egress. The crossbar holds at most +slots slots for each lane (2 by default, the
  // least that the specification allows) and grants them in +grant_percent of cycles (100).
  task automatic test_xbar_one_slot(inout int used[int]);
    int slot_count;
    int grant_percent;
    int counter_x;
    int dpid_x0;
    int dpid_x1;
    int dpid_y;
    longint unsigned req_start;
    cycle_limit = cycle + 30000;
    if (!$value$plusargs("slots=%d", slot_count)) slot_count = 2;
    if (!$value$plusargs("grant_percent=%d", grant_percent)) grant_percent = 100;
    counter_x = slot_counter();
    note("slot phase: two lanes share a slow counter while each holds few crossbar slots");

    note("programming the open egress 7 and the slow egress 12");
    dpid_y = fresh_dpid(0, used);
    set_entry(dpid_y, direct_entry(7, 1'b0));
    class_of_dpid[dpid_y] = CLASS_REQ;
    dpid_x0 = fresh_dpid(1, used);
    set_entry(dpid_x0, direct_entry(12, 1'b0));
    class_of_dpid[dpid_x0] = CLASS_DRS;
    dpid_x1 = fresh_dpid(3, used);
    set_entry(dpid_x1, direct_entry(12, 1'b0));
    class_of_dpid[dpid_x1] = CLASS_DRS;
    gen_dpid[0] = '{dpid_y, dpid_x0};
    gen_dpid[1] = '{dpid_x1};
    gen_vc_mode[0] = VC_UP;
    gen_vc_mode[1] = VC_UP;
    wait_advertised();

    note($sformatf("every lane holds at most %0d crossbar slots, granted in %0d%% of cycles", slot_count, grant_percent));
    foreach (xb.slot_cap[l]) begin
      xb.slot_cap[l] = slot_count;
      xb.grant_percent[l] = grant_percent;
    end
    share_lost_max = 0;
    share_min = 1.0;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0) note("egress 12 gets each credit as soon as the last one is spent");
      else note("egress 12 gets a credit every 150 to 200 cycles");
      req_start = sb.lane_class_count[0][CLASS_REQ];
      wait_advertised();
      if (phase == 0) share_counter(counter_x, '{0, 1}, 150, 0, 10);
      else share_counter(counter_x, '{0, 1}, 60, 150, 200);
      note($sformatf("lane 0 sent %0d Req headers beside its DRS headers", sb.lane_class_count[0][CLASS_REQ] - req_start));
      if (sb.lane_class_count[0][CLASS_REQ] - req_start < 100) fail("lane 0's Req headers did not flow");
    end
    $display("FIGURE xbar_slot_lost_credits %0d", share_lost_max);

    foreach (xb.slot_cap[l]) begin
      xb.slot_cap[l] = SLOT_LIMIT;
      xb.grant_percent[l] = 100;
    end
    drain(3000);
    check_credits_full();
    check_counters();
  endtask

  // run selection

  initial begin
    bit link_at_reset;
    cycle = 0;
    monitor_on = 0;
    ready_prev = 0;
    ready_rise = 0;
    ready_fall = 0;
    rst_prev = 1'b0;
    pin_fall = 0;
    pin_rise = 0;
    cycle_limit = 100000;
    error_count = 0;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 25;
    ack_limit = 400;
    last_wait = 0;
    write_open = 0;
    write_addr = 0;
    write_data = '0;
    first_exact = 0;
    first_expected = '0;
    fix_exact = 0;
    now = 0;
    rst_core_n = 1'b0;
    rst_mgmt_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mgmt_req = 1'b0;
    mgmt_we = 1'b0;
    mgmt_addr = '0;
    mgmt_wdata = '0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    test_name = test;
    rng = new(seed);
    model = new();
    sb = new(model);
    for (int p = 0; p < PORTS; p++) begin
      // port 3's link is down at reset in the link run
      link_at_reset = !(test == "link" && p == 3);
      pc[p] = new(p, sb, seed * 16 + p + 1, link_at_reset);
    end
    xb = new(sb, seed * 16 + 7);
    clear_profiles();
    idle_inputs();
    note($sformatf("seed %0d, clk_core period %0.3f ns", seed, period_ns));
    if (!(test inside {"workload", "bank_conflict", "starve", "single_subqueue", "route_group", "table_write",
                       "ecc", "hbr", "core_reset", "mgmt_reset", "link", "shared_counter", "core_reset_ack",
                       "mgmt_reset_short", "reservation_timeout", "xbar_one_slot"})) begin
      fail($sformatf("no run named %s", test));
      finish_run();
    end
  end

  // One process per run, so that the code of each run stands apart. Each starts after the
  // set-up at time 0.
  initial begin
    #1;
    if (test == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    #1;
    if (test == "bank_conflict") begin
      test_bank_conflict();
      end_run();
    end
  end

  initial begin
    #1;
    if (test == "starve") begin
      test_starve();
      test_credits();
      end_run();
    end
  end

  initial begin
    #1;
    if (test == "single_subqueue") begin
      test_single_subqueue();
      end_run();
    end
  end

  initial begin
    #1;
    if (test == "route_group") begin
      test_route_group();
      end_run();
    end
  end

  initial begin
    #1;
    if (test == "table_write") begin
      test_table_write();
      end_run();
    end
  end

  initial begin
    #1;
    if (test == "ecc") begin
      test_ecc();
      end_run();
    end
  end

  initial begin
    #1;
    if (test == "hbr") begin
      test_hbr();
      end_run();
    end
  end

  initial begin
    #1;
    if (test == "core_reset") begin
      test_core_reset();
      test_core_reset_ack();
      end_run();
    end
  end

  initial begin
    int busy[$];
    int spare[$];
    #1;
    if (test == "mgmt_reset") begin
      test_mgmt_reset(busy, spare);
      test_mgmt_reset_short(busy, spare);
      end_run();
    end
  end

  initial begin
    #1;
    if (test == "link") begin
      test_link();
      end_run();
    end
  end

  initial begin
    int used[int];
    int held[$];
    #1;
    if (test == "shared_counter") begin
      pair_counters(held);
      if (!(slot_counter() inside {held})) held.push_back(slot_counter());
      bring_up_holding(held);
      test_reservation_timeout(used);
      test_xbar_one_slot(used);
      end_run();
    end
  end

  // The names of the phases run one phase alone, from its own bring-up.

  initial begin
    int none[$];
    #1;
    if (test == "core_reset_ack") begin
      cycle_limit = 40000;
      bring_up_holding(none);
      test_core_reset_ack();
      end_run();
    end
  end

  initial begin
    int none[$];
    int busy[$];
    int spare[$];
    #1;
    if (test == "mgmt_reset_short") begin
      cycle_limit = 40000;
      bring_up_holding(none);
      program_busy_bank(busy, spare);
      test_mgmt_reset_short(busy, spare);
      end_run();
    end
  end

  initial begin
    int used[int];
    int held[$];
    #1;
    if (test == "reservation_timeout") begin
      cycle_limit = 40000;
      pair_counters(held);
      bring_up_holding(held);
      test_reservation_timeout(used);
      end_run();
    end
  end

  initial begin
    int used[int];
    int held[$];
    #1;
    if (test == "xbar_one_slot") begin
      cycle_limit = 40000;
      held.push_back(slot_counter());
      bring_up_holding(held);
      test_xbar_one_slot(used);
      end_run();
    end
  end

endmodule
