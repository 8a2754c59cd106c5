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
  int core_release_cycles = 3;

  // clk_mgmt edges so far, and the count when ready last rose
  longint unsigned mgmt_edge_count;
  longint unsigned ready_rise_edge;

  always @(posedge clk_mgmt) mgmt_edge_count++;
  always @(posedge xb_ready) ready_rise_edge = mgmt_edge_count;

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
  int vc_of_dpid [int];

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

  // The port's registers clear at the third clk_mgmt edge after rst_mgmt_n falls and stay clear
  // until the synchronized reset falls, two edges after the pin rises. So every edge whose second
  // predecessor saw the pin low leaves mgmt_ack, mgmt_rdata and mgmt_err low.
  // The history starts as if the pin had been high, because a simulator that starts variables at
  // random could otherwise check the port at the first or second edge of a reset held from time 0.
  logic [1:0] mgmt_pin_seen = 2'b11;

  always @(posedge clk_mgmt) begin
    logic held;
    held = mgmt_pin_seen[1] === 1'b0;
    mgmt_pin_seen = {mgmt_pin_seen[0], rst_mgmt_n};
    #1.5;
    if (monitor_on && held && (mgmt_ack !== 1'b0 || mgmt_rdata !== '0 || mgmt_err !== 1'b0))
      fail($sformatf("mgmt_ack %b, mgmt_rdata %h, mgmt_err %b while rst_mgmt_n holds the port in reset", mgmt_ack,
                     mgmt_rdata, mgmt_err));
  end

  // synchronizer model
  // The model in rtl/pbr_sync.v asks here at each edge that sees its input change, and gives
  // the transition one edge more on a 1. The sweeps turn it off while they time their reads.
  // With late_steer set, only the synchronizer that asks in that place at one instant is late,
  // so that of two inputs that change together exactly one lags.
  bit sync_extra_edge = $test$plusargs("sync_extra_edge");
  int late_steer = -1;
  real late_asked_at = -1.0;
  int late_asked;

  function automatic bit sync_late();
    if (!sync_extra_edge) return 0;
    if (late_steer < 0) return $urandom_range(1, 0) == 1;
    if ($realtime != late_asked_at) begin
      late_asked_at = $realtime;
      late_asked = 0;
    end
    late_asked++;
    return late_asked == late_steer + 1;
  endfunction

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
    if (vc_of_dpid.exists(int'(dpid))) vc = 1'(vc_of_dpid[int'(dpid)]);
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
    vc_of_dpid.delete();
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

  // register-port timing in clk_mgmt edges

  // The low phase counts from the edge that samples mgmt_req low. The core lowers its done at the
  // third clk_core edge after that edge, 2P later at the least, and mgmt_ack falls at the sixth
  // clk_mgmt edge after the done.
  localparam int ACK_AFTER_DONE_EDGES = 6;

  function automatic int low_phase_min(input real core_ns);
    return int'($floor(2.0 * core_ns / MGMT_PERIOD_NS)) + ACK_AFTER_DONE_EDGES;
  endfunction

  // The fourth clk_core edge for a stopped register clock and a late request synchronizer put the
  // done up to 5P after that edge, and a late done synchronizer adds an edge. At 5 ns that gives 13
  // edges, and the interface page's table allows 14.
  function automatic int low_phase_max(input real core_ns);
    if (core_ns == 5.0) return 14;
    return int'($floor(5.0 * core_ns / MGMT_PERIOD_NS)) + ACK_AFTER_DONE_EDGES + 1;
  endfunction

  // An access performed again after a core reset, counted from the first clk_mgmt edge after the
  // pin rises: the release, the clear, the core's take of the held request (three clk_core edges
  // and one late) and the access. The done then comes back through its synchronizer with one late
  // edge, and mgmt_ack rises at the next edge.
  function automatic int replay_rise_max(input real core_ns);
    return mgmt_edges(core_ns, RESET_SYNC_CYCLES + CLEAR_CYCLES + 3 + 1 + MGMT_ACCESS_CYCLES) + 4;
  endfunction

  // Where mgmt_ack stays high through the clear, the request register falls at the edge after the
  // done of the repeated access arrives, and the low phase follows: 76 edges at 0.888 ns.
  function automatic int replay_fall_max(input real core_ns);
    return replay_rise_max(core_ns) + low_phase_max(core_ns);
  endfunction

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
    int together;
    longint unsigned released;
    rst_core_n = 1'b0;
    rst_mgmt_n = 1'b0;

    // hold both low together for two clk_mgmt cycles
    together = int'($ceil(2.0 * MGMT_PERIOD_NS / period_ns));
    if (together < 8) together = 8;
    wait_cycles(6);
    monitor_on = 1;
    wait_cycles(together - 6);
    if (xb_ready !== 1'b0) fail("xb_ready is not low during reset");
    rst_mgmt_n = 1'b1;
    wait_cycles(core_release_cycles);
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

  // Both resets are low from time 0. A write of port ID 1 is raised in the first cycle after
  // rst_mgmt_n rises, while the core is still in reset, and rst_mgmt_n falls again three cycles
  // later, shortly before the core's reset ends, so the port drops the write while it sees the
  // core in reset.
  // A read of ID raised in the first cycle after that second reset in which mgmt_ack is low must be
  // answered after the table clear, and the write is performed once or not at all.
  task automatic power_up_access();
    reg_request_t request;
    reg_request_t dropped;
    logic [31:0] rdata;
    bit err;
    int waited;
    request = '{ACCESS_READ, REG_ID, '0};
    dropped = '{ACCESS_WRITE, REG_PORT_PID + 1, 32'h0000_0a5c};
    wait (rst_mgmt_n === 1'b1);
    waited = 0;
    do begin
      mgmt_tick();
      waited++;
    end while (mgmt_ack !== 1'b0 && waited < 4);
    note("power-up: both resets low from time 0, a write of port ID 1 raised while the core is still in reset");
    mgmt_we = 1'b1;
    mgmt_addr = 16'(dropped.addr);
    mgmt_wdata = dropped.data;
    #1.0;
    mgmt_req = 1'b1;
    repeat (3) mgmt_tick();
    note("power-up: rst_mgmt_n for 2 edges as the core's reset ends, then a read of ID");
    rst_mgmt_n = 1'b0;
    mgmt_req = 1'b0;
    repeat (2) mgmt_tick();
    rst_mgmt_n = 1'b1;
    if (mgmt_ack !== 1'b0) fail("mgmt_ack rose for the write that rst_mgmt_n dropped at power-up");
    waited = 0;
    raise_access(request, rdata, err, waited);
    if (xb_ready !== 1'b1) fail("the first access after power-up was acknowledged before the table clear ended");
    check_result(request, rdata, err, "the first access after power-up");
    lower_request("the first access after power-up");
    note($sformatf("power-up: the read of ID was answered after %0d clk_mgmt cycles, after the clear", waited));

    // the dropped write took effect once, with its own data, or not at all
    raise_access('{ACCESS_READ, dropped.addr, '0}, rdata, err, waited);
    if (err !== 1'b0 || (rdata !== '0 && rdata !== dropped.data))
      fail($sformatf("port ID 1 reads %h err %b after the write of %h that rst_mgmt_n dropped at power-up", rdata, err,
                     dropped.data));
    else note($sformatf("power-up: the dropped write of port ID 1 %s", rdata == '0 ? string'("did not take effect") : string'("took effect")));
    model.store(dropped.addr, rdata);
    lower_request("the read of port ID 1");
  endtask

  task automatic test_mgmt_reset(output int busy[$], output int spare[$]);
    int none[$];
    logic [31:0] data;
    logic [31:0] expected;
    int worst;
    int waited;
    bit stale;
    longint unsigned busy_start;
    longint unsigned busy_cycle;
    cycle_limit = 40000;
    core_release_cycles = 28;
    fork
      bring_up_holding(none);
      power_up_access();
    join
    core_release_cycles = 3;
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
      for (int t = 1; t <= 6; t++) begin
        mgmt_tick();
        if (t >= 3 && (mgmt_ack !== 1'b0 || mgmt_rdata !== '0 || mgmt_err !== 1'b0))
          fail("mgmt_ack, mgmt_rdata or mgmt_err is not low during rst_mgmt_n");
      end
      rst_mgmt_n = 1'b1;
      // the first request goes up in the first cycle after the reset
      await_port_free(6, '0, 1'b0, "the DRT write", stale);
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
  // rotation after the last. A holder that keeps missing restarts its timer and keeps its
  // reservation however long it waits, so the first credit goes to the lane that reserved, also
  // when it comes 1,100 cycles later. spacing sets the cycles from a launch to the next credit.
  // A reservation that sees no restart passes on 257 to 512 cycles after the last one. The
  // waiting lane then takes the credit at its next retry, about 25 cycles on.
  localparam int TIMEOUT_TAKE_MAX = 600;

  int unsigned chain_tag [PORTS];
  bit waiting [PORTS];
  int chain_sent [PORTS];
  int chain_dpid [PORTS];
  bit chain_vc [PORTS];

  // Send a lane's next header to the counter's egress and class, and watch for its launch.
  function automatic void send_waiting(input int lane, input int counter);
    push_one(lane, chain_dpid[lane], counter / 2 % 4, chain_vc[lane], 1'(rng.next()), 0);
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
                          input int repeats, input int head_start, input int first_credit, output int first,
                          input int spacing = 40);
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
      wait_cycles(spacing);
    end
  endtask

  // Two lanes take a counter's credits in turn, as in handover, and each sends its headers on the
  // arrival VCs of the list below. Its eight hand-overs then pass the reservation between every
  // pair of arrival VCs, both ways.
  // The tenth launch only follows the ninth header's resend, so that a missed pass shows.
  localparam bit TURN_VC [10] = '{0, 0, 0, 1, 1, 0, 1, 1, 0, 0};

  task automatic handover_turns(input int counter, input int lanes [2]);
    int left;
    foreach (waiting[l]) waiting[l] = 0;
    foreach (lanes[i]) begin
      chain_vc[lanes[i]] = TURN_VC[i];
      send_waiting(lanes[i], counter);
      wait_cycles(40);
    end
    wait_cycles(40);

    for (int turn = 0; turn < $size(TURN_VC); turn++) begin
      int lane;
      int other;
      int waited;
      lane = lanes[turn % 2];
      other = lanes[1 - turn % 2];
      xb.give(counter, 1);
      waited = 0;
      while (sb.watch[chain_tag[lane]] == 0 && !(waiting[other] && sb.watch[chain_tag[other]] != 0) && waited < 400) begin
        wait_cycles(2);
        waited += 2;
      end
      if (sb.watch[chain_tag[lane]] == 0) begin
        if (turn == 0)
          fail($sformatf("counter %0d: lane %0d on arrival VC %0d reserved first but did not take the first credit",
                         counter, lane, chain_vc[lane]));
        else if (sb.watch[chain_tag[other]] != 0)
          fail($sformatf("counter %0d: lane %0d took the credit again, but its spend on arrival VC %0d should have passed the reservation to lane %0d on arrival VC %0d",
                         counter, other, TURN_VC[turn - 1], lane, chain_vc[lane]));
        else
          fail($sformatf("counter %0d: lane %0d on arrival VC %0d took no credit within 400 cycles", counter, lane,
                         chain_vc[lane]));
        break;
      end
      waiting[lane] = 0;
      if (turn + 2 < $size(TURN_VC)) begin
        chain_vc[lane] = TURN_VC[turn + 2];
        send_waiting(lane, counter);
      end
      wait_cycles(40);
    end

    // release whatever a failed turn left queued
    left = 0;
    foreach (lanes[i]) if (waiting[lanes[i]] && sb.watch[chain_tag[lanes[i]]] == 0) left++;
    if (left > 0) begin
      xb.give(counter, left);
      settle(800);
    end
    foreach (lanes[i]) chain_vc[lanes[i]] = 1'b0;
  endtask

  // Every pair of lanes passes a down-VC counter of every class both ways, with headers from
  // both arrival VCs. A header from the down VC needs an entry with DOWN set, and one from the up
  // VC turns down through the same entry.
  task automatic down_turns(inout int used[int]);
    int up_chain [PORTS];
    int unsigned errors;
    note("every pair of lanes passes a down-VC counter of every class between every pair of arrival VCs");
    errors = error_count;
    for (int l = 0; l < PORTS; l++) begin
      up_chain[l] = chain_dpid[l];
      chain_dpid[l] = fresh_dpid(2 * l, used);
      set_entry(chain_dpid[l], direct_entry(20, 1'b1));
    end
    for (int a = 0; a < PORTS; a++)
      for (int b = a + 1; b < PORTS; b++)
        for (int msg_class = 0; msg_class < 4; msg_class++)
          handover_turns(counter_of(20, msg_class, 1), '{a, b});
    for (int l = 0; l < PORTS; l++) chain_dpid[l] = up_chain[l];
    if (error_count == errors) note("every hand-over between two arrival VCs went to the waiting lane");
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
    int stream_dpid;
    cycle_limit = cycle + 85000;
    restart_without_credits();

    note("reservation hand-over among waiting lanes");
    for (int l = 0; l < PORTS; l++) begin
      chain_dpid[l] = fresh_dpid(2 * l, used);
      set_entry(chain_dpid[l], direct_entry(20, 1'b0));
    end
    handover(counter_of(20, CLASS_DRS, 0), '{3, 0, 2}, 0, 0, 1, 0, 80, first);
    handover(counter_of(20, CLASS_NDR, 0), '{1, 2, 3, 0}, 0, 1, 1, 0, 80, first);
    handover(counter_of(20, CLASS_REQ, 0), '{1, 2, 3, 0}, 0, 0, 1, 0, 330, first);
    handover(counter_of(20, CLASS_DRS, 0), '{2, 0, 1}, 0, 0, 1, 0, 1100, first);

    // Lane 1 also streams Req headers at full rate, so that between its misses its checks are on
    // another counter. Its misses alone restart its timer, and it must keep the reservation
    // across the 300 cycles to each credit.
    note("a holder that streams another class keeps its reservation across 300 cycles to each credit");
    stream_dpid = fresh_dpid(3, used);
    set_entry(stream_dpid, direct_entry(22, 1'b0));
    class_of_dpid[stream_dpid] = CLASS_REQ;
    xb.set_mode(counter_of(22, CLASS_REQ, 0), RETURN_NORMAL);
    xb.give(counter_of(22, CLASS_REQ, 0), 16);
    gen_dpid[1] = '{stream_dpid};
    gen_vc_mode[1] = VC_UP;
    gen_on[1] = 1;
    wait_cycles(100);
    handover(counter_of(20, CLASS_DRS, 0), '{1, 2}, 0, 0, 3, 0, 80, first, 300);
    settle(2000);

    // spend the stream's credits left in egress 22, so that the counter starts the accounting at zero
    xb.set_mode(counter_of(22, CLASS_REQ, 0), RETURN_HOLD);
    wait_cycles(20);
    repeat (xb.credits[counter_of(22, CLASS_REQ, 0)]) push_one(1, stream_dpid, CLASS_REQ, 1'b0, 1'b0, 0);
    for (int waited = 0; waited < 400 && xb.credits[counter_of(22, CLASS_REQ, 0)] != 0; waited += 4) wait_cycles(4);
    wait_cycles(40);
    if (xb.credits[counter_of(22, CLASS_REQ, 0)] != 0)
      fail($sformatf("egress 22 still holds %0d Req credits after the stream", xb.credits[counter_of(22, CLASS_REQ, 0)]));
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
    down_turns(used);

    // A lane that holds a reservation and then sends its header elsewhere, where it finds a
    // credit, still holds it, so the next lane, waiting for the same counter, may take its last
    // credit only once the holder's timer has run out, 257 to 512 cycles after its last miss. The
    // last miss comes at most one lookup after the table write's acknowledge. Every lane holds
    // once in every class.
    note("every lane reserves a counter in every class and then goes elsewhere");
    for (int holder = 0; holder < PORTS; holder++)
      for (int msg_class = 0; msg_class < 4; msg_class++) begin
        int waiter;
        int counter;
        longint unsigned reserved;
        longint unsigned moved;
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
        moved = cycle;
        wait_cycles(40);
        if (sb.watch[chain_tag[holder]] == 0) fail($sformatf("lane %0d never launched after its entry moved", holder));
        xb.give(counter, 1);
        while (sb.watch[chain_tag[waiter]] == 0 && cycle < moved + TIMEOUT_TAKE_MAX) wait_cycles(4);
        if (sb.watch[chain_tag[waiter]] == 0)
          fail($sformatf("counter %0d: the reservation never passed from lane %0d to lane %0d", counter, holder, waiter));
        else if (sb.watch[chain_tag[waiter]] < reserved + 200)
          fail($sformatf("counter %0d: lane %0d took the last credit %0d cycles after lane %0d reserved it", counter,
                         waiter, sb.watch[chain_tag[waiter]] - reserved, holder));
        set_entry(chain_dpid[holder], direct_entry(20, 1'b0));
        wait_cycles(20);
      end

    // A holder whose header is dropped stops asking as well. Its entry turns invalid with the same
    // target, and the lane two places on may take the credit only once the holder's timer has run
    // out.
    note("every lane reserves a counter in every class and then has its header dropped");
    for (int slot = 0; slot < 4 * PORTS; slot++) begin
      int holder;
      int waiter;
      int counter;
      longint unsigned dropped;
      holder = slot / 4;
      waiter = (holder + 2) % PORTS;
      counter = counter_of(20, slot % 4, 0);
      foreach (waiting[l]) waiting[l] = 0;
      send_waiting(holder, counter);
      wait_cycles(40);
      send_waiting(waiter, counter);
      wait_cycles(40);
      set_entry(chain_dpid[holder], make_entry(1'b0, 1'b0, 1'b0, 5'd20, 18'(rng.next())));
      dropped = cycle;
      wait_cycles(40);
      xb.give(counter, 1);
      while (sb.watch[chain_tag[waiter]] == 0 && cycle < dropped + TIMEOUT_TAKE_MAX) wait_cycles(4);
      if (sb.watch[chain_tag[waiter]] == 0)
        fail($sformatf("counter %0d: the reservation never passed from lane %0d, whose header was dropped, to lane %0d",
                       counter, holder, waiter));
      else if (sb.watch[chain_tag[waiter]] < dropped + 200)
        fail($sformatf("counter %0d: lane %0d took the last credit %0d cycles after lane %0d's header was dropped",
                       counter, waiter, sb.watch[chain_tag[waiter]] - dropped, holder));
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

  // Two rounds pull the pin for 6 clk_core cycles and one for two clk_mgmt cycles.
  localparam int SHORT_PIN_CYCLES = 6;

  function automatic int seen_pin_cycles();
    int cycles;
    cycles = int'($ceil(2.0 * MGMT_PERIOD_NS / period_ns));
    return cycles > SHORT_PIN_CYCLES ? cycles : SHORT_PIN_CYCLES;
  endfunction

  // core reset of the access phase and its outcomes
  bit reset_pin_low;
  longint unsigned reset_pulled;
  realtime reset_pin_ns;
  longint unsigned reset_rise_edge;
  int usual_falls;
  int held_falls;

  // Lower the request of an acknowledged access around a core reset and follow mgmt_ack. Where the
  // reset takes hold while the handshake is open, mgmt_ack must stay high through the clear and
  // fall only after the block has performed the access once more. Only a reset that takes hold
  // after the port has seen the echo fall may let mgmt_ack fall as usual.
  task automatic lower_around_reset(input reg_request_t request, input logic [31:0] rdata, input bit err,
                                    input int pin_cycles, output bit held);
    int edges;
    int limit;
    bit open;
    realtime sampled_ns;
    longint unsigned sampled_edge;
    longint unsigned fall_edge;
    longint unsigned last_edge;
    mgmt_req = 1'b0;
    mgmt_addr = 16'(rng.next());
    mgmt_wdata = rng.next();
    limit = mgmt_edges(period_ns, pin_cycles) + replay_fall_max(period_ns) + ack_rise_max(period_ns);
    edges = -1;
    sampled_ns = 0.0;
    sampled_edge = 0;
    do begin
      mgmt_tick();
      edges++;
      if (edges == 0) begin
        sampled_ns = $realtime - 0.1;
        sampled_edge = mgmt_edge_count;
      end
      if (mgmt_ack === 1'b1 && (mgmt_rdata !== rdata || mgmt_err !== err))
        fail($sformatf("the access before the reset: mgmt_rdata %h mgmt_err %b changed to %h %b while mgmt_ack was high (at %0.1f ns)",
                       rdata, err, mgmt_rdata, mgmt_err, $realtime));
    end while (mgmt_ack !== 1'b0 && edges < limit);
    held = 0;
    if (mgmt_ack !== 1'b0) begin
      fail($sformatf("watchdog: mgmt_ack of the access before the reset still high %0d clk_mgmt edges after mgmt_req fell",
                     edges));
      return;
    end
    fall_edge = mgmt_edge_count;
    held = reset_pin_low && ready_fall >= reset_pulled && ready_rise >= ready_fall && xb_ready === 1'b1;

    // The reset takes hold at most three clk_core cycles after its pin. The port shows the echo
    // high until at least the second edge after the one that samples mgmt_req low, because the core
    // sees the request fall only after that edge.
    open = reset_pin_low && reset_pin_ns + RESET_SYNC_CYCLES * period_ns < sampled_ns + 2.0 * MGMT_PERIOD_NS;

    // fell as usual
    if (!held) begin
      usual_falls++;
      if (open)
        fail($sformatf("mgmt_ack of the %s before the reset fell %0d clk_mgmt edges after the edge that sampled mgmt_req low, before the clear ended: the handshake was open when the reset took hold, so the access must be performed again first (at %0.1f ns)",
                       access_text(request), edges, $realtime));
      else if (edges > low_phase_max(period_ns))
        fail($sformatf("mgmt_ack of the access before the reset fell %0d clk_mgmt edges after the edge that sampled mgmt_req low, not within %0d",
                       edges, low_phase_max(period_ns)));
      return;
    end

    // held through the clear and performed again
    held_falls++;
    last_edge = reset_rise_edge + replay_fall_max(period_ns);
    if (sampled_edge + low_phase_max(period_ns) > last_edge) last_edge = sampled_edge + low_phase_max(period_ns);
    if (fall_edge < ready_rise_edge + ACK_AFTER_DONE_EDGES)
      fail($sformatf("mgmt_ack of the %s held through the clear fell %0d clk_mgmt edges after ready rose, before the access could be performed again (at %0.1f ns)",
                     access_text(request), fall_edge - ready_rise_edge, $realtime));
    if (fall_edge > last_edge)
      fail($sformatf("mgmt_ack of the %s held through the clear fell %0d clk_mgmt edges after rst_core_n rose, not within %0d (at %0.1f ns)",
                     access_text(request), fall_edge - reset_rise_edge, last_edge - reset_rise_edge, $realtime));
    note($sformatf("mgmt_ack held through the clear, fell %0d clk_mgmt edges after rst_core_n rose and %0d after ready rose",
                   fall_edge - reset_rise_edge, fall_edge - ready_rise_edge));
    if (request.kind == ACCESS_WRITE) begin
      void'(model.start_write(request.addr, request.data));
      if (model.routing_register(request.addr)) sb.repredict();
      model.finish_write();
    end
  endtask

  task automatic test_core_reset_ack();
    int used[int];
    cycle_limit = cycle + 40000;
    usual_falls = 0;
    held_falls = 0;
    note("access phase: rst_core_n right after a register access is acknowledged");

    // Round 0 lowers the request at the acknowledge, and rounds 1 and 2 two cycles later, after the
    // pin fell. The pin lasts 6 clk_core cycles in rounds 0 and 1 and two clk_mgmt cycles in round 2.
    for (int round = 0; round < 3; round++)
      for (int offset = 0; offset <= 6; offset++) begin
        bit hold;
        bit held;
        int pin_cycles;
        int point;
        int old_pid;
        int spare_dpid;
        int target_dpid;
        int waited;
        string kind_text;
        string order_text;
        logic [31:0] rdata;
        bit err;
        reg_request_t last_access;
        reg_request_t next_access;
        hold = round >= 1;
        pin_cycles = round == 2 ? seen_pin_cycles() : SHORT_PIN_CYCLES;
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
        note($sformatf("rst_core_n for %0d cycles, %0d clk_core cycles after mgmt_ack of %s %h rises, %s the request falls",
                       pin_cycles, offset, kind_text, last_access.addr, order_text));

        // access acknowledged just before the reset
        mgmt_tick();
        raise_access(last_access, rdata, err, waited);
        check_result(last_access, rdata, err, "the access before the reset");
        if (last_access.kind == ACCESS_WRITE) model.finish_write();
        if (!hold) begin
          mgmt_req = 1'b0;
          mgmt_addr = 16'(rng.next());
        end
        reset_pin_low = 0;
        held = 0;
        fork
          begin
            @(negedge clk_core);
            repeat (offset) @(negedge clk_core);
            rst_core_n = 1'b0;
            reset_pin_low = 1;
            reset_pulled = cycle;
            reset_pin_ns = $realtime;
            traffic_off();
            discard_unsent();
            wait_cycles(pin_cycles);
            rst_core_n = 1'b1;
            reset_rise_edge = mgmt_edge_count;
          end
          begin
            if (hold) begin
              repeat (2) mgmt_tick();
              if (!reset_pin_low) fail("rst_core_n did not fall before the request");
            end
            lower_around_reset(last_access, rdata, err, pin_cycles, held);
          end
        join

        // next access once ready is high again and mgmt_ack low
        if (!held) begin
          waited = 0;
          while (!(ready_fall >= reset_pulled && ready_rise >= ready_fall && xb_ready === 1'b1) &&
                 waited < ack_rise_max(period_ns) + replay_fall_max(period_ns)) begin
            mgmt_tick();
            waited++;
          end
          if (xb_ready !== 1'b1 || ready_fall < reset_pulled) fail("ready did not fall and rise again after rst_core_n");
        end
        raise_access(next_access, rdata, err, waited);
        check_result(next_access, rdata, err, "the first access after ready rose");
        if (waited < ACK_MIN_CYCLES)
          fail($sformatf("the first access after ready rose was acknowledged after %0d clk_mgmt cycles", waited));
        if (next_access.kind == ACCESS_WRITE) model.finish_write();
        lower_request("the first access after ready rose");

        // the access before the reset performed again where mgmt_ack was held
        reg_check(last_access.addr);
        reg_check(next_access.addr);
        reg_check(REG_PORT_PID + 2);
        reg_check(REG_STATUS);
      end
    note($sformatf("access phase: mgmt_ack fell as usual after %0d core resets and after the clear for %0d", usual_falls,
                   held_falls));
    program_traffic(used);
    wait_cycles(200);
    drain(2000);
    check_credits_full();
    check_counters();
  endtask

  // core_reset run, replay phases

  // Each case writes PORT_PID[1] with a value of its own and meets a core reset around its
  // handshake. Where the handshake is open when the reset takes hold, the block must perform the
  // write again after the clear and acknowledge it once.
  localparam int REPLAY_ADDR = REG_PORT_PID + 1;

  int replay_serial;
  int replay_held;
  int replay_after;
  int replay_usual;
  int replay_wrong;

  function automatic void replay_fail(input string label, input string message);
    fail($sformatf("%s: %s (at %0.1f ns)", label, message, $realtime));
  endfunction

  function automatic bit ready_back(input longint unsigned pulled);
    return ready_fall >= pulled && ready_rise >= ready_fall && xb_ready === 1'b1;
  endfunction

  // Write REPLAY_ADDR across a core reset whose pin is low for pin_cycles clk_core cycles. With hold
  // clear, the pin falls delay clk_core cycles after mgmt_req rises, and the host lowers mgmt_req at
  // the first edge at which it sees mgmt_ack high. With hold set, the write is acknowledged first,
  // the pin falls at the ninth clk_mgmt edge after the request, and the host keeps mgmt_req high
  // until delay clk_core cycles after the pin rises.
  task automatic replay_write(input bit hold, input int delay, input int pin_cycles);
    string label;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] rdata;
    bit err;
    int waited;
    int rises;
    int limit;
    bit ack_last;
    bit pin_low;
    bit held;
    bit open;
    bit result_bad;
    bit early;
    realtime pin_ns;
    realtime lowered_edge_ns;
    longint unsigned pulled;
    longint unsigned raised_edge;
    longint unsigned rise_edge;
    longint unsigned sampled_edge;
    longint unsigned fall_edge;
    longint unsigned pin_rise_edge;
    longint unsigned last_edge;
    string outcome;
    replay_serial++;
    data = 32'h0000_0c12 + 32'(replay_serial);
    if (hold)
      label = $sformatf("write of %h, request held, pin %0d cycles, mgmt_req lowered %0d clk_core cycles after the pin rose",
                        data, pin_cycles, delay);
    else
      label = $sformatf("write of %h, pin %0d cycles, %0d clk_core cycles after mgmt_req rose", data, pin_cycles, delay);
    limit = mgmt_edges(period_ns, delay + pin_cycles) + 9 + replay_fall_max(period_ns) + ack_rise_max(period_ns);

    // raise the write just after a clk_mgmt edge
    mgmt_tick();
    if (mgmt_ack !== 1'b0 || xb_ready !== 1'b1) replay_fail(label, "mgmt_ack high or ready low before the write");
    mgmt_we = 1'b1;
    mgmt_addr = 16'(REPLAY_ADDR);
    mgmt_wdata = data;
    void'(model.start_write(REPLAY_ADDR, data));
    write_open = 1;
    write_addr = REPLAY_ADDR;
    write_data = data;
    mgmt_req = 1'b1;
    raised_edge = mgmt_edge_count;
    pulled = cycle;
    pin_low = 0;
    pin_ns = 0.0;
    lowered_edge_ns = 0.0;
    pin_rise_edge = 0;
    sampled_edge = 0;
    rise_edge = 0;
    fork
      // the pin, and the held request's fall after it
      begin
        if (hold) while (mgmt_edge_count < raised_edge + 9) mgmt_tick();
        else #(delay * period_ns);
        rst_core_n = 1'b0;
        pin_low = 1;
        pin_ns = $realtime;
        #(pin_cycles * period_ns);
        rst_core_n = 1'b1;
        pin_rise_edge = mgmt_edge_count;
        if (hold) begin
          #(delay * period_ns);
          mgmt_req = 1'b0;
          sampled_edge = mgmt_edge_count + 1;
        end
      end

      // the host
      begin
        rises = 0;
        ack_last = 0;
        held = 0;
        result_bad = 0;
        do begin
          mgmt_tick();
          if (mgmt_ack === 1'b1 && !ack_last) begin
            rises++;
            rise_edge = mgmt_edge_count;
          end
          if (!result_bad && (mgmt_rdata !== '0 || mgmt_err !== 1'b0)) begin
            result_bad = 1;
            replay_fail(label, $sformatf("mgmt_rdata %h mgmt_err %b with mgmt_ack %b, not the write's result of zero",
                                         mgmt_rdata, mgmt_err, mgmt_ack));
          end
          if (mgmt_ack === 1'b1 && pin_low && !ready_back(pulled)) held = 1;
          if (hold && mgmt_edge_count == raised_edge + 9 && rises == 0)
            replay_fail(label, "the write was not acknowledged before the ninth clk_mgmt edge, where the pin falls");
          if (!hold && mgmt_ack === 1'b1 && mgmt_req === 1'b1) begin
            mgmt_req = 1'b0;
            sampled_edge = mgmt_edge_count + 1;
            lowered_edge_ns = $realtime - 0.1;
          end
          if (mgmt_req === 1'b0) begin
            mgmt_addr = 16'(rng.next());
            mgmt_wdata = rng.next();
          end
          ack_last = mgmt_ack === 1'b1;
        end while (!(rises > 0 && mgmt_ack === 1'b0) && mgmt_edge_count < raised_edge + limit);
        fall_edge = mgmt_edge_count;
        early = !ready_back(pulled);
      end
    join
    model.finish_write();
    write_open = 0;

    // The reset takes hold at most three clk_core cycles after its pin. Until the second edge after
    // the one that samples mgmt_req low the port shows the echo high, and a request lowered after
    // the pin was registered when the reset took hold.
    open = hold || pin_ns + RESET_SYNC_CYCLES * period_ns < lowered_edge_ns + 3.0 * MGMT_PERIOD_NS;
    expected = {20'b0, data[11:0]};

    // acknowledged after the clear, or held through it, or as usual after the handshake closed
    if (rises > 0 && !held && !early && rise_edge > pin_rise_edge + replay_rise_max(period_ns))
      replay_fail(label, $sformatf("mgmt_ack rose %0d clk_mgmt edges after rst_core_n rose, not within %0d",
                                   rise_edge - pin_rise_edge, replay_rise_max(period_ns)));
    if (rises == 0 || mgmt_ack !== 1'b0)
      replay_fail(label, $sformatf("watchdog: mgmt_ack %s %0d clk_mgmt edges after the request",
                                   rises == 0 ? "never rose" : "still high", limit));
    else if (early && sampled_edge == 0)
      replay_fail(label, "mgmt_ack fell before mgmt_req and before the clear of the core reset ended");
    else if (early && open)
      replay_fail(label, $sformatf("mgmt_ack fell %0d clk_mgmt edges after the edge that sampled mgmt_req low, before the clear of the core reset ended, so the write was not performed again first",
                                   fall_edge - sampled_edge));
    else if (early) begin
      expected = '0;
      if (fall_edge < sampled_edge + low_phase_min(period_ns) || fall_edge > sampled_edge + low_phase_max(period_ns))
        replay_fail(label, $sformatf("mgmt_ack fell %0d clk_mgmt edges after the edge that sampled mgmt_req low, not %0d to %0d",
                                     fall_edge - sampled_edge, low_phase_min(period_ns), low_phase_max(period_ns)));
    end
    else if (held) begin
      last_edge = pin_rise_edge + replay_fall_max(period_ns);
      if (sampled_edge + low_phase_max(period_ns) > last_edge) last_edge = sampled_edge + low_phase_max(period_ns);
      if (fall_edge < ready_rise_edge + ACK_AFTER_DONE_EDGES)
        replay_fail(label, $sformatf("mgmt_ack held through the clear fell %0d clk_mgmt edges after ready rose, before the write could be performed again",
                                     fall_edge - ready_rise_edge));
      else if (fall_edge > last_edge)
        replay_fail(label, $sformatf("mgmt_ack held through the clear fell %0d clk_mgmt edges after rst_core_n rose, not within %0d",
                                     fall_edge - pin_rise_edge, last_edge - pin_rise_edge));
    end
    else if (fall_edge < sampled_edge + low_phase_min(period_ns) || fall_edge > sampled_edge + low_phase_max(period_ns))
      replay_fail(label, $sformatf("mgmt_ack fell %0d clk_mgmt edges after the edge that sampled mgmt_req low, not %0d to %0d",
                                   fall_edge - sampled_edge, low_phase_min(period_ns), low_phase_max(period_ns)));

    // the next access, a read of the register, once ready is back
    waited = 0;
    while (!ready_back(pulled) && waited < limit) begin
      mgmt_tick();
      waited++;
    end
    if (!ready_back(pulled)) replay_fail(label, "ready did not fall and rise again after rst_core_n");
    if (expected == '0) model.store(REPLAY_ADDR, '0);
    raise_access('{ACCESS_READ, REPLAY_ADDR, '0}, rdata, err, waited);
    if (waited < ACK_MIN_CYCLES)
      replay_fail(label, $sformatf("the read after the write was acknowledged after %0d clk_mgmt cycles, too soon to be its own",
                                   waited));
    if (rdata !== expected || err !== 1'b0) begin
      if (expected == '0)
        replay_fail(label, $sformatf("%h reads %h err %b after mgmt_ack fell as usual and the core reset cleared it, not %h",
                                     REPLAY_ADDR, rdata, err, expected));
      else
        replay_fail(label, $sformatf("%h reads %h err %b after the clear, not the written %h: the write was lost",
                                     REPLAY_ADDR, rdata, err, expected));
      model.store(REPLAY_ADDR, rdata);
      replay_wrong++;
    end
    lower_request("the read after the write");

    if (early && !open) begin
      replay_usual++;
      outcome = $sformatf("the reset may have taken hold after the port saw the echo fall, mgmt_ack fell %0d edges after mgmt_req, as usual",
                          fall_edge - sampled_edge);
    end
    else if (early) outcome = "mgmt_ack fell before the clear ended";
    else if (held) begin
      replay_held++;
      outcome = $sformatf("mgmt_ack rose %0d edges after the request, held through the clear, fell %0d edges after rst_core_n rose",
                          rise_edge - raised_edge, fall_edge - pin_rise_edge);
    end
    else begin
      replay_after++;
      outcome = $sformatf("mgmt_ack rose %0d edges after rst_core_n rose, fell %0d edges after mgmt_req",
                          rise_edge - pin_rise_edge, fall_edge - sampled_edge);
    end
    note($sformatf("%s: %s", label, outcome));
  endtask

  task automatic test_core_reset_replay();
    int lengths [3];
    cycle_limit = cycle + 60000;
    replay_serial = 0;
    replay_held = 0;
    replay_after = 0;
    replay_usual = 0;
    replay_wrong = 0;
    traffic_off();
    discard_unsent();

    note("replay phase: rst_core_n 0 to 35 clk_core cycles after the request of a PORT_PID[1] write");
    for (int delay = 0; delay <= 35; delay++) replay_write(0, delay, 20);

    note("replay phase: the write acknowledged, its request held across rst_core_n and lowered 0 to 11 cycles after it");
    for (int delay = 0; delay <= 11; delay++) replay_write(1, delay, 20);

    note("replay phase: pins of 10, 30 and 40 clk_core cycles");
    lengths = '{10, 30, 40};
    foreach (lengths[i]) begin
      replay_write(0, 4 + 9 * i, lengths[i]);
      replay_write(0, 22 + 6 * i, lengths[i]);
      if (lengths[i] != 30) begin
        replay_write(1, 0, lengths[i]);
        replay_write(1, 11, lengths[i]);
      end
    end
    note($sformatf("replay phase: %0d writes held through the clear, %0d acknowledged after it, %0d closed as usual, %0d read back wrong",
                   replay_held, replay_after, replay_usual, replay_wrong));
    wait_cycles(100);
    check_credits_full();
  endtask

  // mgmt_reset run, short-reset phase

  // The block registers mgmt_req at the pin, so an acknowledge may still rise at the first edge
  // after the request fell. One that rises later, with the request still low, answers nothing.
  function automatic void check_no_ack(input int since_fall, inout bit ack_was);
    if (mgmt_ack === 1'b1 && !ack_was && since_fall >= 2)
      fail($sformatf("mgmt_ack rose %0d clk_mgmt cycles after mgmt_req fell, with no request", since_fall));
    ack_was = mgmt_ack === 1'b1;
  endfunction

  // After rst_mgmt_n the host raises its next request in the first clk_mgmt cycle in which mgmt_ack
  // is low. Until the third edge after the pin fell the last access's acknowledge may still be high,
  // with that access's result unchanged. low_edges counts the edges at which the pin was low.
  task automatic await_port_free(input int low_edges, input logic [31:0] rdata, input bit err, input string what,
                                 output bit stale);
    int edges;
    edges = low_edges;
    stale = mgmt_ack === 1'b1;
    while (mgmt_ack === 1'b1 && edges < 3) begin
      if (mgmt_rdata !== rdata || mgmt_err !== err)
        fail($sformatf("the acknowledge of %s, still high after rst_mgmt_n, carries %h err %b instead of its result %h err %b",
                       what, mgmt_rdata, mgmt_err, rdata, err));
      mgmt_tick();
      edges++;
    end
    if (mgmt_ack !== 1'b0 || mgmt_rdata !== '0 || mgmt_err !== 1'b0)
      fail($sformatf("mgmt_ack %b, mgmt_rdata %h, mgmt_err %b %0d clk_mgmt edges after rst_mgmt_n fell", mgmt_ack,
                     mgmt_rdata, mgmt_err, edges));
  endtask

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
        bit stale;
        logic [31:0] ack_rdata;
        bit ack_err;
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
        ack_rdata = '0;
        ack_err = 1'b0;
        repeat (phase) begin
          mgmt_tick();
          if (mgmt_ack === 1'b1 && !acked) begin
            acked = 1;
            ack_rdata = mgmt_rdata;
            ack_err = mgmt_err;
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
          if (mgmt_ack === 1'b1 && !acked) begin
            acked = 1;
            ack_rdata = mgmt_rdata;
            ack_err = mgmt_err;
            check_result(interrupted, mgmt_rdata, mgmt_err, "the access before rst_mgmt_n");
          end
        end
        rst_mgmt_n = 1'b1;

        // no acknowledge without a request, and none left from the reset after its third edge
        if (idle)
          for (int t = 1; t <= 12; t++) begin
            mgmt_tick();
            check_no_ack(t + 2, ack_was);
            if (mgmt_ack !== 1'b0)
              fail($sformatf("mgmt_ack is high %0d clk_mgmt cycles after rst_mgmt_n rose, with no request", t));
          end

        // the next access gets its own result, and an interrupted write has taken effect before it
        await_port_free(idle ? 14 : 2, ack_rdata, ack_err, "the access before rst_mgmt_n", stale);
        raise_access(next, rdata, err, waited);
        check_result(next, rdata, err, "the first access after rst_mgmt_n");
        model.finish_write();
        if (waited < ACK_MIN_CYCLES)
          fail($sformatf("the first access after rst_mgmt_n was acknowledged after %0d clk_mgmt cycles", waited));
        lower_request("the first access after rst_mgmt_n");
        kind_text = write_first ? "write" : "read";
        state_text = acked ? "acknowledged" : "open";
        if (idle) start_text = "after 12 idle cycles";
        else if (stale) start_text = "once the last mgmt_ack fell a cycle later";
        else start_text = "at once";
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

  // mgmt_ratio run

  // clk_core period of the run, and the page's figures for it in clk_mgmt edges
  real core_ns;
  int fall_min;
  int fall_max;
  int rise_max;
  int reset_edges;

  // low phases and answers measured outside resets, the low phases apart while a register-port
  // reset has had no core reset after it
  int fall_low;
  int fall_high;
  int fall_count;
  int fall_outside;
  int port_low;
  int port_high;
  int port_count;
  int port_outside;
  bit port_reset_seen;
  int rise_low;
  int rise_high;

  // handshake monitor of the run
  bit watch_on;
  bit watch_answered;
  int unsigned watch_answers;
  logic [1:0] watch_req;
  logic [2:0] watch_reset;
  logic watch_ack;
  logic [31:0] watch_rdata;
  logic watch_err;

  // values that no earlier write of the run used
  int unsigned value_serial;

  localparam int CUT_RAISED = 0;
  localparam int CUT_WAITING = 1;
  localparam int CUT_ACKNOWLEDGED = 2;
  localparam int CUT_LOWERED = 3;
  localparam int CUT_IDLE = 4;
  localparam int CORE_PIN_CYCLES = 4;

  typedef struct {
    logic [31:0] rdata;
    bit err;
    int rise;
    real phase;
    bit reset_seen;
    bit during_reset;
    bit after_clear;
  } answer_t;

  // Done rises a whole number of clk_core cycles after the request register's edge, and each
  // kind of access keeps the counts that fit all its acknowledges, give or take two cycles.
  localparam int ACCESS_KINDS = 5;
  localparam int DONE_CYCLES_MAX = 127;
  logic [DONE_CYCLES_MAX:1] done_fits [ACCESS_KINDS];
  logic [DONE_CYCLES_MAX:1] done_seen [ACCESS_KINDS];
  int done_count [ACCESS_KINDS];
  bit done_unfit;
  real core_edge_last;

  always @(posedge clk_core) core_edge_last = $realtime;

  function automatic string cut_name(input int phase);
    case (phase)
      CUT_RAISED: return "one edge after the request rose";
      CUT_WAITING: return "while the request waits for mgmt_ack";
      CUT_ACKNOWLEDGED: return "while mgmt_ack is high";
      CUT_LOWERED: return "after the request fell, mgmt_ack still high";
      default: return "with the port idle";
    endcase
  endfunction

  function automatic void ratio_fail(input string message);
    fail($sformatf("%s (at %0.1f ns)", message, $realtime));
  endfunction

  // The request is registered at the pin, so an acknowledge may still rise at the edge after
  // mgmt_req fell. Every rise must follow a request of its own, and the data and error must hold
  // while mgmt_ack is high and read zero while it is low.
  always @(posedge clk_mgmt) begin
    #1.5;
    if (watch_on) begin
      if (mgmt_req === 1'b1 && watch_req[0] !== 1'b1) watch_answered = 0;
      if (watch_reset == 3'b111 && rst_mgmt_n === 1'b1) begin
        if (mgmt_ack === 1'b1 && watch_ack === 1'b0) begin
          watch_answers++;
          if (watch_req == 2'b00) ratio_fail("mgmt_ack rose with no request");
          else if (watch_answered) ratio_fail("mgmt_ack rose a second time for one request");
          watch_answered = 1;
        end
        if (mgmt_ack === 1'b1 && watch_ack === 1'b1 && (mgmt_rdata !== watch_rdata || mgmt_err !== watch_err))
          ratio_fail($sformatf("mgmt_rdata or mgmt_err changed from %h %b to %h %b while mgmt_ack was high",
                               watch_rdata, watch_err, mgmt_rdata, mgmt_err));
        if (mgmt_ack === 1'b0 && (mgmt_rdata !== '0 || mgmt_err !== 1'b0))
          ratio_fail($sformatf("mgmt_rdata %h mgmt_err %b while mgmt_ack is low", mgmt_rdata, mgmt_err));
        if (mgmt_ack !== 1'b0 && mgmt_ack !== 1'b1) ratio_fail("mgmt_ack is unknown");
      end
    end
    watch_req = {watch_req[0], mgmt_req};
    watch_reset = {watch_reset[1:0], rst_mgmt_n};
    watch_ack = mgmt_ack;
    watch_rdata = mgmt_rdata;
    watch_err = mgmt_err;
  end

  function automatic int unsigned fresh_value();
    value_serial++;
    return value_serial;
  endfunction

  function automatic reg_request_t pid_write(input int port);
    logic [11:0] pid;
    pid = 12'(fresh_value() * 97 + 5);
    if (pid == '0) pid = 12'h5a5;
    return '{ACCESS_WRITE, REG_PORT_PID + port, 32'(pid)};
  endfunction

  function automatic reg_request_t drt_write(input int dpid);
    return '{ACCESS_WRITE, REG_DRT + dpid, {6'b0, make_entry(1'b1, 1'b0, 1'(fresh_value()), 5'(rng.below(EGRESS_PORTS)),
                                                         18'(fresh_value()))}};
  endfunction

  function automatic string access_text(input reg_request_t request);
    if (request.kind == ACCESS_WRITE) return $sformatf("write to %h", request.addr);
    return $sformatf("read of %h", request.addr);
  endfunction

  function automatic reg_request_t read_of(input int addr);
    return '{ACCESS_READ, addr, '0};
  endfunction

  // Drive an access and raise mgmt_req in the same clk_mgmt cycle.
  task automatic ratio_start(input reg_request_t request, output logic [31:0] prior, output bit prior_err,
                             output longint unsigned raised);
    bit we;
    we = request.kind == ACCESS_WRITE;
    mgmt_we = we;
    mgmt_addr = 16'(request.addr);
    mgmt_wdata = we ? request.data : rng.next();
    #1.0;
    if (mgmt_ack !== 1'b0) ratio_fail($sformatf("mgmt_ack is high before the request to %h rose", request.addr));
    model.ready = 1'b1;
    model.links = pc_link;
    prior_err = model.read(request.addr, prior);
    if (we && model.writable(request.addr)) begin
      void'(model.start_write(request.addr, request.data));
      write_open = 1;
      write_addr = request.addr;
      write_data = request.data;
    end
    raised = cycle;
    mgmt_req = 1'b1;
  endtask

  // Wait for mgmt_ack and tell whether a core reset came between the request and the answer.
  // The phase is the time from the request register's edge to the next clk_core edge.
  task automatic ratio_wait(input reg_request_t request, input int limit, input longint unsigned raised,
                            inout answer_t answer);
    while (mgmt_ack !== 1'b1 && answer.rise < limit) begin
      mgmt_tick();
      answer.rise++;
      if (answer.rise == 1) begin
        real registered;
        registered = $realtime - 0.1;
        answer.phase = core_edge_last > registered ? core_edge_last - registered : core_edge_last + core_ns - registered;
      end
    end
    if (mgmt_ack !== 1'b1) begin
      ratio_fail($sformatf("watchdog: the request to %h (we %0d) was not acknowledged in %0d clk_mgmt cycles",
                           request.addr, request.kind == ACCESS_WRITE, limit));
      answer.rdata = '0;
      answer.err = 1'b1;
      return;
    end
    answer.rdata = mgmt_rdata;
    answer.err = mgmt_err;
    answer.reset_seen = ready_fall >= raised && ready_fall > 0;
    answer.during_reset = answer.reset_seen && xb_ready !== 1'b1;
    answer.after_clear = answer.reset_seen && !answer.during_reset;
    if (answer.rise < ACK_MIN_CYCLES)
      ratio_fail($sformatf("the request to %h was acknowledged after %0d clk_mgmt cycles, too soon to be its own",
                           request.addr, answer.rise));
  endtask

  // A write is answered with zero data. A read answered after a core reset's clear returns the
  // value after the clear, and one answered before the clear ended returns the value from before
  // the reset.
  function automatic void check_answer(input reg_request_t request, input answer_t answer, input logic [31:0] prior,
                                       input bit prior_err, input string what);
    logic [31:0] expected;
    bit expect_err;
    if (request.kind == ACCESS_WRITE) begin
      expected = '0;
      expect_err = !model.writable(request.addr);
    end
    else if (answer.after_clear) begin
      model.ready = 1'b1;
      model.links = pc_link;
      expect_err = model.read(request.addr, expected);
    end
    else begin
      expected = prior;
      expect_err = prior_err;
    end
    if (answer.rdata !== expected || answer.err !== expect_err)
      ratio_fail($sformatf("%s, a %s, was answered with %h err %b, not its own result %h err %b", what,
                           access_text(request), answer.rdata, answer.err, expected, expect_err));
  endfunction

  // Lower mgmt_req and count the clk_mgmt edges from the one that samples it low to mgmt_ack low.
  task automatic ratio_lower(input int limit, input string what, output int edges);
    if (write_open) model.finish_write();
    write_open = 0;
    mgmt_req = 1'b0;
    mgmt_we = 1'(rng.next());
    mgmt_addr = 16'(rng.next());
    mgmt_wdata = rng.next();
    edges = -1;
    do begin
      mgmt_tick();
      edges++;
    end while (mgmt_ack !== 1'b0 && edges < limit);
    if (mgmt_ack !== 1'b0)
      ratio_fail($sformatf("watchdog: mgmt_ack still high %0d clk_mgmt edges after the request of %s fell", edges, what));
  endtask

  // Hold a low phase to the page's figures. The first one outside them is reported, and the rest
  // are counted for the end of the run.
  function automatic void count_fall(input int edges, input string what);
    bit outside;
    outside = edges < fall_min || edges > fall_max;
    if (outside && fall_outside + port_outside == 0)
      ratio_fail($sformatf("mgmt_ack of %s fell %0d clk_mgmt edges after the edge that sampled mgmt_req low, not %0d to %0d",
                           what, edges, fall_min, fall_max));
    if (port_reset_seen) begin
      port_count++;
      if (edges < port_low) port_low = edges;
      if (edges > port_high) port_high = edges;
      if (outside) port_outside++;
    end
    else begin
      fall_count++;
      if (edges < fall_low) fall_low = edges;
      if (edges > fall_high) fall_high = edges;
      if (outside) fall_outside++;
    end
  endfunction

  // Keep the clk_core cycle counts from the request register's edge to done that give this
  // acknowledge at the third or fourth clk_mgmt edge after done. A late request synchronizer
  // adds a cycle to the count, so the counts of one kind may differ by two.
  function automatic void count_rise(input reg_request_t request, input answer_t answer, input string what);
    int kind;
    logic [DONE_CYCLES_MAX:1] fits;
    if (answer.err) kind = 4;
    else kind = (request.addr >= REG_DRT ? 2 : 0) + (request.kind == ACCESS_WRITE ? 1 : 0);
    fits = '0;
    for (int cycles = 1; cycles <= DONE_CYCLES_MAX; cycles++) begin
      real done_at;
      int edge_after;
      done_at = answer.phase + (cycles - 1) * core_ns;
      edge_after = answer.rise - 1 - int'($floor(done_at / MGMT_PERIOD_NS));
      if (edge_after == 3 || edge_after == 4) fits[cycles] = 1'b1;
    end
    if (fits == '0 && !done_unfit) begin
      done_unfit = 1;
      ratio_fail($sformatf("mgmt_ack of %s rose %0d clk_mgmt edges after the request register's edge, which is not the third or fourth edge after any clk_core edge (the first came %0.3f ns after the request)",
                           what, answer.rise - 1, answer.phase));
    end
    done_fits[kind] &= fits | (fits >> 1) | (fits >> 2);
    done_seen[kind] |= fits;
    done_count[kind]++;
  endfunction

  // One whole access, raised in the clk_mgmt cycle in which it is called. The request is held
  // for hold more cycles after mgmt_ack rises.
  task automatic ratio_access(input reg_request_t request, input string what, output answer_t answer,
                              input int hold = 0);
    logic [31:0] prior;
    bit prior_err;
    longint unsigned raised;
    int edges;
    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
    ratio_start(request, prior, prior_err, raised);
    ratio_wait(request, rise_max, raised, answer);
    check_answer(request, answer, prior, prior_err, what);
    if (answer.rise < rise_low) rise_low = answer.rise;
    if (answer.rise > rise_high) rise_high = answer.rise;
    if (!port_reset_seen) count_rise(request, answer, what);
    repeat (hold) mgmt_tick();
    ratio_lower(rise_max, what, edges);
    count_fall(edges, what);
  endtask

  task automatic ratio_check(input reg_request_t request, input string what);
    answer_t answer;
    ratio_access(request, what, answer);
  endtask

  // A write whose effect the page leaves open: read the register back, accept it with or without
  // the write, and carry on from what the block holds.
  task automatic resolve_write(input reg_request_t write, input logic [31:0] without, input bit may_skip,
                               inout int performed, inout int skipped);
    answer_t answer;
    logic [31:0] with_write;
    logic [31:0] prior;
    bit prior_err;
    longint unsigned raised;
    int edges;
    with_write = model.written_value(write.addr, write.data);
    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
    ratio_start(read_of(write.addr), prior, prior_err, raised);
    ratio_wait(read_of(write.addr), rise_max, raised, answer);
    if (answer.rdata === with_write && !answer.err) begin
      performed++;
      model.store(write.addr, with_write);
    end
    else if (may_skip && answer.rdata === without && !answer.err) begin
      skipped++;
      model.store(write.addr, without);
    end
    else if (may_skip)
      ratio_fail($sformatf("%h reads %h after an interrupted write of %h, neither %h nor %h", write.addr, answer.rdata,
                           write.data, with_write, without));
    else
      ratio_fail($sformatf("%h reads %h, not %h: the write of %h did not take effect", write.addr, answer.rdata,
                           with_write, write.data));
    ratio_lower(rise_max, "a read-back", edges);
    count_fall(edges, "a read-back");
  endtask

  // two entries of one DRT row
  int ratio_dpid [2];

  task automatic ratio_program();
    ratio_check(drt_write(ratio_dpid[0]), "a DRT write");
    ratio_check(drt_write(ratio_dpid[1]), "a DRT write");
    for (int p = 0; p < PORTS; p++) ratio_check(pid_write(p), "a port ID write");
  endtask

  // Pairs of the cut access and the next one. Each read has a value of its own, so that an answer
  // meant for the other access cannot pass.
  function automatic void ratio_pair(input int index, input bit core, output reg_request_t cut, output reg_request_t next);
    case (index % 6)
      0: begin
        cut = read_of(REG_PORT_PID + 1);
        next = pid_write(2);
      end
      1: begin
        cut = drt_write(ratio_dpid[0]);
        next = core ? read_of(REG_ID) : read_of(REG_DRT + ratio_dpid[1]);
      end
      2: begin
        cut = read_of(REG_DRT + ratio_dpid[1]);
        next = core ? read_of(REG_STATUS) : read_of(REG_PORT_PID + 3);
      end
      3: begin
        cut = pid_write(0);
        next = read_of(REG_ID);
      end
      4: begin
        cut = read_of(REG_ID);
        next = drt_write(ratio_dpid[0]);
      end
      default: begin
        cut = read_of(16'h0003);
        next = core ? read_of(REG_STATUS) : read_of(REG_PORT_PID + 2);
      end
    endcase
  endfunction

  // back-to-back accesses of one register

  task automatic ratio_back_to_back();
    int start;
    note("back-to-back writes and reads of one entry, each raised in the cycle after mgmt_ack fell");
    start = fall_count;
    for (int round = 0; round < 2; round++) begin
      reg_request_t write;
      foreach (ratio_dpid[i]) begin
        write = drt_write(ratio_dpid[i]);
        ratio_check(write, "a DRT write");
        ratio_check(read_of(write.addr), "the read of the entry just written");
        ratio_check(read_of(write.addr), "a second read of the entry");
      end
      write = drt_write(ratio_dpid[0]);
      ratio_check(write, "a DRT write");
      ratio_check(drt_write(ratio_dpid[1]), "a write to the other entry of the row");
      ratio_check(read_of(write.addr), "the read of the first entry");
      ratio_check(read_of(REG_DRT + ratio_dpid[1]), "the read of the second entry");
      for (int p = 0; p < PORTS; p++) begin
        write = pid_write(p);
        ratio_check(write, "a port ID write");
        ratio_check(read_of(write.addr), "the read of the port ID just written");
      end
      write = '{ACCESS_WRITE, REG_HBR_MAP + HBR_KEYS * 2 + 5, {19'b0, 1'b1, 12'(fresh_value())}};
      ratio_check(write, "an HBR map write");
      ratio_check(read_of(write.addr), "the read of the HBR map entry");
      write = '{ACCESS_WRITE, REG_RGT_MEMBER + GROUP_MEMBERS * 3 + 2, 32'(fresh_value() % EGRESS_PORTS)};
      ratio_check(write, "a group member write");
      ratio_check(read_of(write.addr), "the read of the group member");
      write = '{ACCESS_WRITE, REG_RGT_COUNT + 4, 32'(9 + round)};
      ratio_check(write, "a group count write of more than 8");
      ratio_check(read_of(write.addr), "the read of the group count");
      ratio_check('{ACCESS_WRITE, REG_ID, 32'(fresh_value())}, "a write to ID");
      ratio_check(read_of(REG_ID), "the read of ID");
      ratio_check(read_of(16'h0003), "a read of an unmapped address");
      ratio_check(read_of(REG_STATUS), "the read of STATUS");
      ratio_check(read_of(REG_PORT_PID + 1), "a read of a port ID");
    end

    // lower the request at every phase of clk_core
    for (int hold = 0; hold < 10; hold++) begin
      answer_t answer;
      ratio_access(read_of(REG_PORT_PID + hold % PORTS), "a read held after its acknowledge", answer, hold);
    end
    note($sformatf("%0d accesses back to back, acknowledged after %0d to %0d clk_mgmt cycles, low phases of %0d to %0d edges",
                   fall_count - start, rise_low, rise_high, fall_low, fall_high));
  endtask

  // rst_mgmt_n in each phase of the handshake

  task automatic ratio_mgmt_reset(input int phase, input int length, input reg_request_t cut, input reg_request_t next,
                                  inout int performed, inout int skipped);
    logic [31:0] prior;
    bit prior_err;
    longint unsigned raised;
    answer_t answer;
    answer_t next_answer;
    logic [31:0] without;
    int edges;
    bit uncertain;
    bit stale;
    string stale_text;
    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
    uncertain = 0;
    without = '0;
    if (phase == CUT_IDLE) repeat (2) mgmt_tick();
    else begin
      void'(model.read(cut.addr, without));
      ratio_start(cut, prior, prior_err, raised);
      if (phase == CUT_RAISED || phase == CUT_WAITING) begin
        int wait_edges;
        wait_edges = phase == CUT_RAISED ? 1 : (rise_low > 3 ? rise_low - 2 : 1);
        while (answer.rise < wait_edges && mgmt_ack !== 1'b1) begin
          mgmt_tick();
          answer.rise++;
        end
        if (mgmt_ack === 1'b1) ratio_wait(cut, rise_max, raised, answer);
        uncertain = mgmt_ack !== 1'b1 && cut.kind == ACCESS_WRITE;
      end
      else ratio_wait(cut, rise_max, raised, answer);
      if (mgmt_ack === 1'b1) check_answer(cut, answer, prior, prior_err, "the access cut by rst_mgmt_n");
      if (phase == CUT_LOWERED) begin
        mgmt_req = 1'b0;
        mgmt_addr = 16'(rng.next());
        mgmt_tick();
      end
    end
    if (write_open) model.finish_write();
    write_open = 0;

    // the pin is low at exactly length rising edges, and the request falls with it
    stale = mgmt_ack === 1'b1;
    rst_mgmt_n = 1'b0;
    port_reset_seen = 1;
    mgmt_req = 1'b0;
    mgmt_we = 1'(rng.next());
    mgmt_addr = 16'(rng.next());
    mgmt_wdata = rng.next();
    for (int t = 1; t <= length; t++) begin
      mgmt_tick();
      #1.0;
      if (t >= 3 || mgmt_ack !== 1'b1) begin
        if (mgmt_ack !== 1'b0 || mgmt_rdata !== '0 || mgmt_err !== 1'b0)
          ratio_fail($sformatf("mgmt_ack %b, mgmt_rdata %h, mgmt_err %b %0d edges after rst_mgmt_n fell", mgmt_ack,
                               mgmt_rdata, mgmt_err, t));
        stale = 0;
      end
      else if (stale) begin
        if (mgmt_rdata !== answer.rdata || mgmt_err !== answer.err)
          ratio_fail($sformatf("mgmt_rdata or mgmt_err changed from %h %b to %h %b %0d edges after rst_mgmt_n fell",
                               answer.rdata, answer.err, mgmt_rdata, mgmt_err, t));
      end
      // the request register still held the request at the first edge
      else if (t == 1 && (phase == CUT_RAISED || phase == CUT_WAITING)) begin
        stale = 1;
        uncertain = 0;
        answer.rdata = mgmt_rdata;
        answer.err = mgmt_err;
        check_answer(cut, answer, prior, prior_err, "the access cut by rst_mgmt_n, acknowledged as the pin fell");
      end
      else ratio_fail($sformatf("mgmt_ack rose %0d edges after rst_mgmt_n and mgmt_req fell", t));
    end
    rst_mgmt_n = 1'b1;

    // the last access's acknowledge may still be high in the first cycle after a reset of two edges
    stale_text = stale ? ", mgmt_ack of the cut access high until the third edge" : "";
    if (stale) begin
      mgmt_tick();
      if (mgmt_ack !== 1'b0 || mgmt_rdata !== '0 || mgmt_err !== 1'b0)
        ratio_fail($sformatf("mgmt_ack %b, mgmt_rdata %h, mgmt_err %b %0d edges after rst_mgmt_n fell", mgmt_ack,
                             mgmt_rdata, mgmt_err, length + 1));
    end

    // the next access in the first cycle after the reset in which mgmt_ack is low, answered with its own result
    next_answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
    ratio_start(next, prior, prior_err, raised);
    ratio_wait(next, 2 * rise_max + fall_max, raised, next_answer);
    check_answer(next, next_answer, prior, prior_err, "the first access after rst_mgmt_n");
    ratio_lower(rise_max, "the first access after rst_mgmt_n", edges);
    count_fall(edges, "the first access after rst_mgmt_n");
    if (phase == CUT_IDLE) note($sformatf("rst_mgmt_n for %0d edges %s, next access answered after %0d cycles", length,
                                          cut_name(phase), next_answer.rise));
    else note($sformatf("rst_mgmt_n for %0d edges %s (%s)%s, next access answered after %0d cycles", length,
                        cut_name(phase), access_text(cut), stale_text, next_answer.rise));

    // a write takes effect once the core has it, and surely once it was acknowledged
    if (phase != CUT_IDLE && cut.kind == ACCESS_WRITE)
      resolve_write(cut, without, uncertain, performed, skipped);
  endtask

  // rst_mgmt_n that abandons an access while the host drives the next one at once

  // Every entry of one port's HBR map holds a value of its own, so that an access performed with
  // another access's address, direction or data shows in the read-back.
  localparam int ABANDON_PORT = 3;
  localparam int NEXT_READ = 0;
  localparam int NEXT_WRITE = 1;
  localparam int NEXT_IDLE = 2;

  function automatic int map_addr(input int key);
    return REG_HBR_MAP + HBR_KEYS * ABANDON_PORT + key % HBR_KEYS;
  endfunction

  function automatic reg_request_t map_write(input int key);
    return '{ACCESS_WRITE, map_addr(key), {19'b0, 1'b1, 12'(fresh_value())}};
  endfunction

  // the access after the reset, on another entry
  function automatic reg_request_t next_access(input int key, input int mode);
    if (mode == NEXT_READ) return read_of(map_addr(key));
    return map_write(key);
  endfunction

  function automatic string next_text(input int mode, input reg_request_t next);
    case (mode)
      NEXT_READ: return $sformatf("a read of %h raised", next.addr);
      NEXT_WRITE: return $sformatf("a write of %h to %h raised", next.data, next.addr);
      default: return $sformatf("the pins of a write of %h to %h driven, no request", next.data, next.addr);
    endcase
  endfunction

  function automatic string cut_text(input reg_request_t cut);
    if (cut.kind == ACCESS_WRITE) return $sformatf("write of %h to %h", cut.data, cut.addr);
    return $sformatf("read of %h", cut.addr);
  endfunction

  function automatic void drive_pins(input reg_request_t request);
    mgmt_we = request.kind == ACCESS_WRITE;
    mgmt_addr = 16'(request.addr);
    mgmt_wdata = request.kind == ACCESS_WRITE ? request.data : rng.next();
  endfunction

  function automatic int gcd(input int a, input int b);
    while (b != 0) begin
      int rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // With a whole-ns clk_core period the clk_core edges return to the same points of the clk_mgmt
  // cycle, gcd(4 ns, period) apart, so a request raised a given number of cycles after the one
  // whose last clk_core edge is nearest meets the core at the same phase every time. At 0.888 ns
  // the phase drifts and the cases simply repeat.
  function automatic int core_phases();
    if (core_ns != $floor(core_ns)) return 4;
    return int'(core_ns) / gcd(int'(MGMT_PERIOD_NS), int'(core_ns));
  endfunction

  task automatic align_core(input int shift);
    if (core_ns == $floor(core_ns)) begin
      real step;
      int waited;
      step = real'(gcd(int'(MGMT_PERIOD_NS), int'(core_ns)));
      waited = 0;
      while ($realtime - core_edge_last >= step && waited < 2 * core_phases()) begin
        mgmt_tick();
        waited++;
      end
    end
    repeat (shift) mgmt_tick();
  endtask

  // Read an entry back and compare it with the model.
  task automatic check_entry(input int addr, input string what);
    answer_t answer;
    logic [31:0] expected;
    bit expect_err;
    longint unsigned raised;
    int edges;
    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
    ratio_start(read_of(addr), expected, expect_err, raised);
    ratio_wait(read_of(addr), rise_max, raised, answer);
    if (answer.rdata !== expected || answer.err !== expect_err)
      ratio_fail($sformatf("HBR map entry %h reads %h err %b after %s, not %h: an access was performed with another access's address, direction or data",
                           addr, answer.rdata, answer.err, what, expected));
    ratio_lower(rise_max, "a read-back", edges);
    count_fall(edges, "a read-back");
  endtask

  // Hold rst_mgmt_n low at length clk_mgmt edges with the request lowered and the cut access's
  // pins kept, then raise it and drive the next access's pins in the same cycle. Return in the
  // first cycle in which mgmt_ack is low. An acknowledge may still rise at the first edge, while
  // the request register holds the request, and must then carry the cut access's own result.
  task automatic abandon_pulse(input int length, input reg_request_t cut, input reg_request_t next, input bit open,
                               input logic [31:0] prior, input bit prior_err, inout answer_t answer, inout bit acked);
    bit stale;
    int edges;
    stale = mgmt_ack === 1'b1;
    rst_mgmt_n = 1'b0;
    port_reset_seen = 1;
    mgmt_req = 1'b0;
    edges = 0;
    while (edges < length || (mgmt_ack === 1'b1 && edges < 3)) begin
      mgmt_tick();
      edges++;
      if (edges >= 3 || mgmt_ack !== 1'b1) begin
        if (mgmt_ack !== 1'b0 || mgmt_rdata !== '0 || mgmt_err !== 1'b0)
          ratio_fail($sformatf("mgmt_ack %b, mgmt_rdata %h, mgmt_err %b %0d edges after rst_mgmt_n fell", mgmt_ack,
                               mgmt_rdata, mgmt_err, edges));
        stale = 0;
      end
      else if (stale) begin
        if (mgmt_rdata !== answer.rdata || mgmt_err !== answer.err)
          ratio_fail($sformatf("mgmt_rdata or mgmt_err changed from %h %b to %h %b %0d edges after rst_mgmt_n fell",
                               answer.rdata, answer.err, mgmt_rdata, mgmt_err, edges));
      end
      else if (edges == 1 && open && !acked) begin
        stale = 1;
        acked = 1;
        answer.rdata = mgmt_rdata;
        answer.err = mgmt_err;
        check_answer(cut, answer, prior, prior_err, "the access cut by rst_mgmt_n, acknowledged as the pin fell");
      end
      else ratio_fail($sformatf("mgmt_ack rose %0d edges after rst_mgmt_n fell, for the %s that the reset abandoned",
                                edges, access_text(cut)));
      if (edges == length) begin
        rst_mgmt_n = 1'b1;
        drive_pins(next);
      end
    end
  endtask

  // The first access after the reset, raised at once, or its pins left on the port with no request
  // for as long as the abandoned access can take. Returns the number of acknowledges it should get.
  task automatic abandon_next(input reg_request_t next, input int mode, output int answers, output int rise);
    logic [31:0] prior;
    bit prior_err;
    longint unsigned raised;
    answer_t answer;
    int edges;
    answers = 0;
    rise = 0;
    if (mode == NEXT_IDLE) begin
      for (int t = 1; t <= rise_max + fall_max; t++) begin
        mgmt_tick();
        if (mgmt_ack !== 1'b0) begin
          ratio_fail($sformatf("mgmt_ack is %b %0d clk_mgmt cycles after rst_mgmt_n rose, with no request: the abandoned access was acknowledged",
                               mgmt_ack, t));
          break;
        end
      end
      return;
    end
    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
    ratio_start(next, prior, prior_err, raised);
    ratio_wait(next, 2 * rise_max + fall_max, raised, answer);
    check_answer(next, answer, prior, prior_err, "the first access after rst_mgmt_n");
    ratio_lower(rise_max, "the first access after rst_mgmt_n", edges);
    count_fall(edges, "the first access after rst_mgmt_n");
    answers = 1;
    rise = answer.rise;
  endtask

  // Drive the cut access and let the pin fall fall_edge cycles after its request (CUT_WAITING), while
  // mgmt_ack is high or one cycle after the request fell.
  task automatic abandon_start(input int phase, input int fall_edge, input reg_request_t cut, output logic [31:0] prior,
                               output bit prior_err, output logic [31:0] without, inout answer_t answer,
                               output bit acked);
    longint unsigned raised;
    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
    void'(model.read(cut.addr, without));
    ratio_start(cut, prior, prior_err, raised);
    if (phase == CUT_WAITING)
      while (answer.rise < fall_edge && mgmt_ack !== 1'b1) begin
        mgmt_tick();
        answer.rise++;
      end
    if (phase != CUT_WAITING || mgmt_ack === 1'b1) begin
      ratio_wait(cut, rise_max, raised, answer);
      check_answer(cut, answer, prior, prior_err, "the access before rst_mgmt_n");
    end
    acked = mgmt_ack === 1'b1;
    if (phase == CUT_LOWERED) begin
      mgmt_req = 1'b0;
      mgmt_tick();
    end
    if (write_open) model.finish_write();
    write_open = 0;
  endtask

  // A write acknowledged before the reset has taken effect. One that was not may have taken effect,
  // but only with its own address and data. A read changes nothing.
  task automatic abandon_resolve(input reg_request_t cut, input logic [31:0] without, input bit acked,
                                 inout int performed, inout int skipped);
    if (cut.kind == ACCESS_WRITE) resolve_write(cut, without, !acked, performed, skipped);
    else check_entry(cut.addr, "a read abandoned by rst_mgmt_n");
  endtask

  task automatic abandon_case(input int phase, input int fall_edge, input int length, input reg_request_t cut,
                              input reg_request_t next, input int mode, input string label,
                              inout int performed, inout int skipped);
    logic [31:0] prior;
    bit prior_err;
    logic [31:0] without;
    answer_t answer;
    bit acked;
    int answers;
    int expected;
    int rise;
    string state;
    answers = watch_answers;
    abandon_start(phase, fall_edge, cut, prior, prior_err, without, answer, acked);
    state = acked ? string'("acknowledged") : string'("open");
    abandon_pulse(length, cut, next, phase != CUT_LOWERED, prior, prior_err, answer, acked);
    if (acked && state == "open") state = "acknowledged as the pin fell";
    abandon_next(next, mode, expected, rise);
    if (watch_answers - answers > expected + int'(acked))
      ratio_fail($sformatf("the %s abandoned by rst_mgmt_n was acknowledged: %0d acknowledges for %0d answered requests",
                           access_text(cut), watch_answers - answers, expected + int'(acked)));
    if (mode == NEXT_IDLE)
      note($sformatf("rst_mgmt_n for %0d edges %s (%s, %s), %s", length, label, cut_text(cut), state,
                     next_text(mode, next)));
    else
      note($sformatf("rst_mgmt_n for %0d edges %s (%s, %s), %s at once and answered after %0d cycles", length, label,
                     cut_text(cut), state, next_text(mode, next), rise));
    abandon_resolve(cut, without, acked, performed, skipped);
    check_entry(next.addr, "the access after rst_mgmt_n");
  endtask

  // A second reset while the first request after a reset still waits behind the abandoned one.
  task automatic abandon_twice(input int gap, input int length, input reg_request_t cut, input reg_request_t second,
                               input reg_request_t third, inout int performed, inout int skipped);
    logic [31:0] prior;
    bit prior_err;
    logic [31:0] without;
    logic [31:0] second_without;
    longint unsigned raised;
    answer_t answer;
    answer_t second_answer;
    bit acked;
    bit second_acked;
    int answers;
    int expected;
    int rise;
    answers = watch_answers;
    abandon_start(CUT_WAITING, 1, cut, prior, prior_err, without, answer, acked);
    abandon_pulse(2, cut, second, 1'b1, prior, prior_err, answer, acked);

    second_answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
    void'(model.read(second.addr, second_without));
    ratio_start(second, prior, prior_err, raised);
    while (second_answer.rise < gap && mgmt_ack !== 1'b1) begin
      mgmt_tick();
      second_answer.rise++;
    end
    second_acked = mgmt_ack === 1'b1;
    if (second_acked) begin
      ratio_wait(second, rise_max, raised, second_answer);
      check_answer(second, second_answer, prior, prior_err, "the first access after rst_mgmt_n");
    end
    if (write_open) model.finish_write();
    write_open = 0;
    abandon_pulse(length, second, third, 1'b1, prior, prior_err, second_answer, second_acked);
    abandon_next(third, NEXT_READ, expected, rise);
    if (watch_answers - answers > expected + int'(acked) + int'(second_acked))
      ratio_fail($sformatf("an access abandoned by rst_mgmt_n was acknowledged: %0d acknowledges for %0d answered requests",
                           watch_answers - answers, expected + int'(acked) + int'(second_acked)));
    note($sformatf("rst_mgmt_n for 2 edges just after a %s rose, then for %0d edges %0d cycles after the next request (%s, %s), a read answered after %0d cycles",
                   cut_text(cut), length, gap, cut_text(second), second_acked ? string'("acknowledged") : string'("open"), rise));
    abandon_resolve(cut, without, acked, performed, skipped);
    abandon_resolve(second, second_without, second_acked, performed, skipped);
    check_entry(third.addr, "a read after two resets");
  endtask

  // Every phase of the handshake, with the pins changed in the first cycle after the reset.
  task automatic abandon_run();
    int performed;
    int skipped;
    int key;
    int working_edge;
    performed = 0;
    skipped = 0;
    for (int k = 0; k < HBR_KEYS; k++) ratio_check(map_write(k), "an HBR map write");
    key = 0;

    // request just raised, at every phase of clk_core
    for (int shift = 0; shift < core_phases(); shift++)
      for (int mode = NEXT_READ; mode <= NEXT_IDLE; mode++) begin
        align_core(shift);
        abandon_case(CUT_WAITING, 1, 2, map_write(key), next_access(key + 1, mode), mode,
                     $sformatf("just after the request rose (phase %0d)", shift), performed, skipped);
        key += 3;
      end

    // request registered but not yet seen by the core, and the core at work, also with one-edge resets
    working_edge = rise_low / 2 > 3 ? rise_low / 2 : 3;
    for (int length = 1; length <= 2; length++)
      for (int mode = NEXT_READ; mode <= NEXT_IDLE; mode++) begin
        reg_request_t cut;
        cut = mode == NEXT_IDLE && length == 2 ? read_of(map_addr(key)) : map_write(key);
        abandon_case(CUT_WAITING, 2, length, cut, next_access(key + 1, mode), mode,
                     "two cycles after the request rose", performed, skipped);
        key += 3;
        abandon_case(CUT_WAITING, working_edge, length, map_write(key), next_access(key + 1, mode), mode,
                     $sformatf("%0d cycles after the request rose", working_edge), performed, skipped);
        key += 3;
      end

    // done on its way back: the clear lands two edges before to one edge after the acknowledge of
    // the same write timed just before it, and a one-edge reset is followed by a read
    for (int offset = 5; offset >= 2; offset--)
      for (int length = 1; length <= 2; length++) begin
        answer_t timed;
        int mode;
        mode = length == 1 ? NEXT_READ : (offset % 2 == 0 ? NEXT_IDLE : NEXT_WRITE);
        align_core(0);
        ratio_access(map_write(key), "a timed HBR map write", timed);
        align_core(0);
        abandon_case(CUT_WAITING, timed.rise > offset + 1 ? timed.rise - offset : 1, length, map_write(key),
                     next_access(key + 1, mode), mode,
                     $sformatf("%0d cycles before its acknowledge", offset), performed, skipped);
        key += 3;
      end

    // acknowledge high, and the request lowered before the core saw it fall
    for (int mode = NEXT_READ; mode <= NEXT_IDLE; mode++) begin
      abandon_case(CUT_ACKNOWLEDGED, 0, 2, map_write(key), next_access(key + 1, mode), mode,
                   "while mgmt_ack is high", performed, skipped);
      key += 3;
      abandon_case(CUT_LOWERED, 0, 2, map_write(key), next_access(key + 1, mode), mode,
                   "one cycle after the request fell", performed, skipped);
      key += 3;
    end

    // a second reset while the next request waits
    for (int gap = 1; gap <= 3; gap += 2) begin
      abandon_twice(gap, gap == 1 ? 2 : 1, map_write(key), map_write(key + 1), read_of(map_addr(key + 2)), performed, skipped);
      key += 3;
    end

    for (int k = 0; k < HBR_KEYS; k++) check_entry(map_addr(k), "every reset that abandoned an access");
    note($sformatf("writes abandoned by rst_mgmt_n with the pins changed at once: %0d took effect, %0d did not; every HBR map entry of port %0d read back",
                   performed, skipped, ABANDON_PORT));
  endtask

  // rst_mgmt_n for one edge just before a write's acknowledge, with a read raised at once. When the
  // core sees the request fall as it finishes the write, it raises its done at that edge, and a late
  // done synchronizer brings the done to clk_mgmt one edge after the echo has fallen, where it must
  // neither answer the read nor let it start early. The pin falls offset cycles before the
  // acknowledge of the same write timed just before with every synchronizer at two edges, over
  // five offsets that end a clk_core period and a few cycles before it, and each offset runs
  // twice, with the first and then the second of the synchronizers that change together late.
  task automatic late_done_run();
    int performed;
    int skipped;
    int last_offset;
    int key;
    performed = 0;
    skipped = 0;
    key = 1;
    last_offset = 6 + int'($ceil(core_ns / MGMT_PERIOD_NS));
    for (int offset = last_offset - 4; offset <= last_offset; offset++)
      for (int steer = 0; steer < 2; steer++) begin
        answer_t timed;
        bit late_saved;
        late_saved = sync_extra_edge;
        sync_extra_edge = 0;
        align_core(0);
        ratio_access(map_write(key), "a timed HBR map write", timed);
        align_core(0);
        sync_extra_edge = late_saved;
        late_steer = steer;
        abandon_case(CUT_WAITING, timed.rise > offset + 1 ? timed.rise - offset : 1, 1, map_write(key),
                     next_access(key + 1, NEXT_READ), NEXT_READ,
                     $sformatf("%0d cycles before its acknowledge, synchronizer %0d late", offset, steer + 1),
                     performed, skipped);
        late_steer = -1;
        key += 2;
      end
    note($sformatf("writes cut just before their acknowledge with one synchronizer late: %0d took effect, %0d did not",
                   performed, skipped));
  endtask

  // rst_core_n in each phase of the handshake

  bit pull_core;

  // Pull rst_core_n for CORE_PIN_CYCLES clk_core cycles once the master asks for it.
  task automatic core_pin();
    wait (pull_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (CORE_PIN_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    pull_core = 0;
  endtask

  // times of the last clk_mgmt edge and of ready's last rise
  real mgmt_edge_ns;
  real ready_rise_ns;

  always @(posedge clk_mgmt) mgmt_edge_ns = $realtime;
  always @(posedge xb_ready) ready_rise_ns = $realtime;

  // Wait for the first clk_mgmt edge after ready rose again.
  task automatic wait_cleared(input longint unsigned since, input string what);
    int waited;
    waited = 0;
    while (!(ready_fall >= since && xb_ready === 1'b1 && ready_rise_ns < mgmt_edge_ns) && waited < reset_edges + rise_max) begin
      mgmt_tick();
      waited++;
    end
    if (xb_ready !== 1'b1 || ready_fall < since)
      ratio_fail($sformatf("ready did not fall and rise again within %0d clk_mgmt cycles of %s", reset_edges + rise_max, what));
    port_reset_seen = 0;
  endtask

  task automatic ratio_core_reset(input int phase, input reg_request_t cut, input reg_request_t next, input bit held,
                                  inout int performed, inout int skipped);
    logic [31:0] prior;
    bit prior_err;
    longint unsigned raised;
    longint unsigned pulled;
    answer_t answer;
    answer_t next_answer;
    int edges;
    int answers;
    string what;
    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
    if (held) what = "the access held through rst_core_n";
    else what = "the access cut by rst_core_n";
    answers = watch_answers;
    pulled = cycle;
    fork
      core_pin();
      begin
        if (phase == CUT_IDLE) begin
          pulled = cycle;
          pull_core = 1;
        end
        else begin
          ratio_start(cut, prior, prior_err, raised);
          if (phase == CUT_RAISED || phase == CUT_WAITING) begin
            int wait_edges;
            wait_edges = phase == CUT_RAISED ? 1 : (rise_low > 3 ? rise_low - 2 : 1);
            while (answer.rise < wait_edges && mgmt_ack !== 1'b1) begin
              mgmt_tick();
              answer.rise++;
            end
            pulled = cycle;
            pull_core = 1;
            ratio_wait(cut, rise_max + reset_edges, raised, answer);
          end
          else begin
            ratio_wait(cut, rise_max, raised, answer);
            if (phase == CUT_ACKNOWLEDGED) begin
              pulled = cycle;
              pull_core = 1;
            end
          end
          check_answer(cut, answer, prior, prior_err, what);

          // hold an acknowledged request until the reset has taken hold, or through the clear
          if (phase == CUT_ACKNOWLEDGED) repeat (mgmt_edges(core_ns, RESET_SYNC_CYCLES + 1) + 1) mgmt_tick();
          if (held) begin
            wait_cleared(pulled, what);
            repeat (rise_max) mgmt_tick();
            if (mgmt_ack !== 1'b1) ratio_fail("mgmt_ack fell while the request was held through rst_core_n");
          end
          if (phase == CUT_LOWERED) begin
            mgmt_req = 1'b0;
            mgmt_addr = 16'(rng.next());
            mgmt_tick();
            pulled = cycle;
            pull_core = 1;
          end
          ratio_lower(reset_edges + replay_fall_max(core_ns), what, edges);
          if (answers + 1 != watch_answers)
            ratio_fail($sformatf("%s was acknowledged %0d times", what, watch_answers - answers));
        end
        wait_cleared(pulled, "rst_core_n");
      end
    join

    // the next access in the first clk_mgmt cycle after ready rose
    next_answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
    ratio_start(next, prior, prior_err, raised);
    ratio_wait(next, rise_max, raised, next_answer);
    check_answer(next, next_answer, prior, prior_err, "the first access after the clear");
    ratio_lower(rise_max, "the first access after the clear", edges);
    count_fall(edges, "the first access after the clear");
    if (phase == CUT_IDLE) note($sformatf("rst_core_n %s, next access answered after %0d cycles", cut_name(phase),
                                          next_answer.rise));
    else begin
      string when;
      if (answer.after_clear) when = "after the clear";
      else if (answer.during_reset) when = "during the reset";
      else when = "before the reset";
      note($sformatf("rst_core_n %s%s (%s) answered %s, next access answered after %0d cycles", cut_name(phase),
                     held ? string'(", request held") : string'(""), access_text(cut), when, next_answer.rise));
    end

    // A write answered after the clear was performed after it. One answered sooner may have
    // been performed again after the clear, unless the request was held through it.
    if (phase != CUT_IDLE && cut.kind == ACCESS_WRITE)
      resolve_write(cut, '0, !held && !answer.after_clear, performed, skipped);
    ratio_program();
  endtask

  // A core reset swept across the end of a read, in quarters of a clk_core period. The done is
  // not visible, so the pin sweeps every point from which the reset could take hold in the cycle
  // after done rose. Done rises two to three clk_mgmt cycles before mgmt_ack, and the reset takes
  // hold two to three clk_core cycles after its pin, with a clk_core period of margin each side.
  // A clk_core period longer than two clk_mgmt cycles is swept in halves instead, because every
  // step waits for a clear of 256 clk_core cycles.
  task automatic sweep_reads(input string name, input int addr);
    int low;
    int high;
    real first_ns;
    real last_ns;
    int steps;
    int per_period;
    bit late_saved;
    int change;
    int hits;
    string pattern;
    per_period = core_ns > 2.0 * MGMT_PERIOD_NS ? 2 : 4;
    low = 1 << 30;
    high = 0;

    // Time the read with every synchronizer at two edges, so that late edges drawn for these
    // four reads do not widen the window.
    late_saved = sync_extra_edge;
    sync_extra_edge = 0;
    for (int i = 0; i < 4; i++) begin
      answer_t answer;
      if (addr != REG_ID) ratio_check(addr >= REG_DRT ? drt_write(addr - REG_DRT) : pid_write(addr - REG_PORT_PID),
                                      "a write before the sweep");
      ratio_access(read_of(addr), "a read before the sweep", answer);
      if (answer.rise < low) low = answer.rise;
      if (answer.rise > high) high = answer.rise;
    end
    sync_extra_edge = late_saved;
    first_ns = (low - 4) * MGMT_PERIOD_NS - 3.0 * core_ns;
    last_ns = (high - 3) * MGMT_PERIOD_NS + core_ns;
    if (first_ns < 0.0) first_ns = 0.0;
    steps = int'($ceil((last_ns - first_ns) / (core_ns / per_period)));
    pattern = "";
    change = -1;
    for (int step = 0; step < steps; step++) begin
      logic [31:0] prior;
      logic [31:0] value;
      bit prior_err;
      longint unsigned raised;
      longint unsigned pulled;
      answer_t answer;
      real offset;
      int edges;
      int answers;
      // give the register a value that differs from its value after the clear
      void'(model.read(addr, value));
      if (value == '0)
        ratio_check(addr >= REG_DRT ? drt_write(addr - REG_DRT) : pid_write(addr - REG_PORT_PID),
                    "a write before the read of the sweep");
      offset = first_ns + (step + 0.5) * core_ns / per_period;
      answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
      answers = watch_answers;
      pulled = cycle;
      fork
        begin
          @(posedge clk_mgmt);
          #(offset);
          pulled = cycle;
          rst_core_n = 1'b0;
          repeat (CORE_PIN_CYCLES) @(negedge clk_core);
          rst_core_n = 1'b1;
        end
        begin
          ratio_start(read_of(addr), prior, prior_err, raised);
          ratio_wait(read_of(addr), rise_max + reset_edges + int'($ceil(offset / MGMT_PERIOD_NS)), raised, answer);
          check_answer(read_of(addr), answer, prior, prior_err,
                       $sformatf("the read with rst_core_n %0.2f ns after its request register", offset));
          ratio_lower(reset_edges + replay_fall_max(core_ns), "the read of the sweep", edges);
        end
      join
      if (answers + 1 != watch_answers)
        ratio_fail($sformatf("the read of the sweep was acknowledged %0d times", watch_answers - answers));
      wait_cleared(pulled, "rst_core_n");
      if (answer.after_clear) pattern = {pattern, "A"};
      else if (answer.during_reset) pattern = {pattern, "D"};
      else pattern = {pattern, "B"};
      if (change < 0 && step > 0 && pattern[step - 1] == "A" && pattern[step] != "A") change = step;
    end

    // The reset takes hold at a clk_core edge, so the steps within one period after the first
    // answer that did not wait for the clear are the ones whose reset followed done by a cycle.
    hits = 0;
    if (change >= 0)
      for (int step = change; step < steps && step < change + per_period; step++) if (pattern[step] != "A") hits++;
    note($sformatf("%s swept from %0.2f to %0.2f ns after the request register: %s", name, first_ns, last_ns, pattern));
    note($sformatf("%s: %0d steps in the clk_core cycle after done rose (A after the clear, D during the reset, B before it)",
                   name, hits));
    if (hits == 0) ratio_fail($sformatf("the sweep of %s never changed from answers after the clear to earlier ones", name));
  endtask

  // rst_core_n shorter than a clk_mgmt cycle

  // The internal core reset is the second flop of a two-flop synchronizer, so a pin that falls at a
  // falling clk_core edge takes hold 1.5 periods later and lasts as many cycles as the pin.
  localparam real EDGE_MARGIN_NS = 0.05;

  function automatic real next_mgmt_edge(input real after_ns);
    return mgmt_edge_ns + MGMT_PERIOD_NS * $ceil((after_ns - mgmt_edge_ns + 0.001) / MGMT_PERIOD_NS);
  endfunction

  // Wait for a falling clk_core edge from which a pin of CORE_PIN_CYCLES keeps the internal reset
  // between two clk_mgmt edges, and return when the internal reset will end.
  task automatic await_short_gap(output real release_ns);
    real hold_ns;
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      hold_ns = $realtime + 1.5 * core_ns;
      release_ns = hold_ns + CORE_PIN_CYCLES * core_ns;
    end while (!(hold_ns - (next_mgmt_edge(hold_ns) - MGMT_PERIOD_NS) >= EDGE_MARGIN_NS &&
                 next_mgmt_edge(hold_ns) - release_ns >= EDGE_MARGIN_NS) && waited < 1000);
    if (waited >= 1000) ratio_fail("no clk_core edge left a short core reset between two clk_mgmt edges");
  endtask

  // An acknowledged write, then a core reset that no clk_mgmt edge samples, so the register port can
  // see it only through the clear. The request is lowered at the third clk_mgmt edge after the
  // internal reset ended. The block must keep mgmt_ack high through the clear and perform the write
  // once more.
  task automatic short_core_reset(input reg_request_t write, inout int low, inout int high);
    logic [31:0] prior;
    bit prior_err;
    longint unsigned raised;
    longint unsigned pulled;
    longint unsigned rise_edge;
    longint unsigned last_edge;
    answer_t answer;
    real release_ns;
    int edges;
    int answers;
    int after_rise;
    bit cleared;
    logic [31:0] expected;
    answers = watch_answers;
    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
    ratio_start(write, prior, prior_err, raised);
    ratio_wait(write, rise_max, raised, answer);
    check_answer(write, answer, prior, prior_err, "the write before a short core reset");

    // pin low for CORE_PIN_CYCLES, with no clk_mgmt edge during the internal reset
    await_short_gap(release_ns);
    pulled = cycle;
    rst_core_n = 1'b0;
    repeat (CORE_PIN_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rise_edge = mgmt_edge_count;
    while ($realtime < release_ns) @(negedge clk_core);
    repeat (3) mgmt_tick();

    // the request falls only after the clear, and mgmt_ack stays high until it has
    mgmt_req = 1'b0;
    mgmt_we = 1'(rng.next());
    mgmt_addr = 16'(rng.next());
    mgmt_wdata = rng.next();
    edges = -1;
    cleared = 0;
    do begin
      mgmt_tick();
      edges++;
      if (ready_fall >= pulled && xb_ready === 1'b1) cleared = 1;
      if (mgmt_ack !== 1'b1 && !cleared) begin
        ratio_fail($sformatf("mgmt_ack of the %s fell %0d clk_mgmt edges after mgmt_req, before the clear of a short core reset",
                             access_text(write), edges));
        break;
      end
    end while (mgmt_ack !== 1'b0 && edges < replay_fall_max(core_ns) + rise_max);
    after_rise = int'(mgmt_edge_count - rise_edge);
    last_edge = rise_edge + replay_fall_max(core_ns);
    if (mgmt_edge_count - edges + fall_max > last_edge) last_edge = mgmt_edge_count - edges + fall_max;
    if (mgmt_ack !== 1'b0)
      ratio_fail($sformatf("watchdog: mgmt_ack of the %s still high %0d clk_mgmt edges after mgmt_req fell", access_text(write),
                           edges));
    else if (cleared && mgmt_edge_count < ready_rise_edge + ACK_AFTER_DONE_EDGES)
      ratio_fail($sformatf("mgmt_ack of the %s held through a short core reset fell %0d clk_mgmt edges after ready rose, before the write could be performed again",
                           access_text(write), mgmt_edge_count - ready_rise_edge));
    else if (cleared && mgmt_edge_count > last_edge)
      ratio_fail($sformatf("mgmt_ack of the %s held through a short core reset fell %0d clk_mgmt edges after rst_core_n rose, not within %0d",
                           access_text(write), after_rise, last_edge - rise_edge));
    if (cleared) begin
      if (after_rise < low) low = after_rise;
      if (after_rise > high) high = after_rise;
    end
    if (watch_answers != answers + 1)
      ratio_fail($sformatf("the %s held through a short core reset was acknowledged %0d times", access_text(write),
                           watch_answers - answers));
    model.finish_write();
    write_open = 0;
    wait_cleared(pulled, "a short core reset");

    // the write was performed again after the clear, so the register holds it and not its reset value
    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
    ratio_start(read_of(write.addr), expected, prior_err, raised);
    ratio_wait(read_of(write.addr), rise_max, raised, answer);
    if (answer.rdata !== expected || answer.err !== 1'b0)
      ratio_fail($sformatf("%h reads %h after a short core reset, not %h: the acknowledged write was not performed again after the clear",
                           write.addr, answer.rdata, expected));
    note($sformatf("%s held through a core reset of %0d clk_core cycles between two clk_mgmt edges, mgmt_ack %s",
                   access_text(write), CORE_PIN_CYCLES,
                   cleared ? $sformatf("fell %0d edges after mgmt_req and %0d after rst_core_n rose", edges, after_rise) :
                             string'("fell before the clear")));
    ratio_lower(rise_max, "the read after a short core reset", edges);
    count_fall(edges, "the read after a short core reset");
    ratio_program();
  endtask

  // A request that waits in a core reset, dropped while the register port still sees the core in
  // reset. The port reset, or the lowered request, comes shift clk_mgmt cycles after the cycle in
  // which the internal core reset ends. A write dropped or cut this way is performed once with its
  // own address and data, or not at all, and is never acknowledged, and the next request gets its
  // own result and its own pins.
  task automatic drop_case(input int shift, input bit lower_only, input reg_request_t cut, input reg_request_t next,
                           inout int performed, inout int skipped);
    logic [31:0] prior;
    bit prior_err;
    longint unsigned raised;
    longint unsigned pulled;
    answer_t answer;
    int pin_cycles;
    int answers;
    int edges;
    real release_ns;
    real act_ns;
    string act_text;
    int was_performed;
    answers = watch_answers;
    pin_cycles = int'($ceil(5.0 * MGMT_PERIOD_NS / core_ns));
    if (pin_cycles < CORE_PIN_CYCLES) pin_cycles = CORE_PIN_CYCLES;

    // the request rises while the pin is low and waits for the clear
    @(negedge clk_core);
    pulled = cycle;
    rst_core_n = 1'b0;
    release_ns = $realtime + (pin_cycles + 1.5) * core_ns;
    act_ns = next_mgmt_edge(release_ns) + shift * MGMT_PERIOD_NS;
    mgmt_tick();
    ratio_start(cut, prior, prior_err, raised);
    fork
      begin
        repeat (pin_cycles) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      while (mgmt_edge_ns < act_ns - 0.01) begin
        mgmt_tick();
        if (mgmt_ack !== 1'b0) begin
          ratio_fail($sformatf("the %s was acknowledged during a core reset", access_text(cut)));
          break;
        end
      end
    join
    if (write_open) model.finish_write();
    write_open = 0;

    // the port reset lowers the request with it, or the request falls alone
    if (lower_only) begin
      act_text = "mgmt_req lowered";
      mgmt_req = 1'b0;
      drive_pins(next);
      while (!(ready_fall >= pulled && xb_ready === 1'b1)) begin
        mgmt_tick();
        if (mgmt_ack !== 1'b0) begin
          ratio_fail($sformatf("the lowered %s was acknowledged", access_text(cut)));
          break;
        end
      end
      repeat (rise_max + fall_max) begin
        mgmt_tick();
        if (mgmt_ack !== 1'b0) begin
          ratio_fail($sformatf("the lowered %s was acknowledged", access_text(cut)));
          break;
        end
      end
    end
    else begin
      bit acked;
      act_text = "rst_mgmt_n for 2 edges";
      acked = 0;
      answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
      abandon_pulse(2, cut, next, 1'b0, prior, prior_err, answer, acked);
    end

    // the next request, in the first cycle in which mgmt_ack is low, is answered after the clear
    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
    ratio_start(next, prior, prior_err, raised);
    ratio_wait(next, reset_edges + 2 * rise_max + fall_max, raised, answer);
    if (!(ready_fall >= pulled && xb_ready === 1'b1))
      ratio_fail($sformatf("the %s after a request dropped in a core reset was answered before the clear ended",
                           access_text(next)));
    answer.after_clear = 1;
    check_answer(next, answer, prior, prior_err, "the first access after a request dropped in a core reset");
    ratio_lower(rise_max, "the first access after a request dropped in a core reset", edges);
    if (watch_answers - answers != 1)
      ratio_fail($sformatf("%0d acknowledges for one answered request after a %s was dropped in a core reset",
                           watch_answers - answers, access_text(cut)));
    wait_cleared(pulled, "a core reset with a dropped request");
    was_performed = performed;
    resolve_write(cut, '0, 1'b1, performed, skipped);
    note($sformatf("%s %0d clk_mgmt cycles after the cycle in which the core's reset ended, with a %s waiting (%s); next access answered after %0d cycles",
                   act_text, shift, access_text(cut), performed > was_performed ? string'("performed") : string'("not performed"),
                   answer.rise));
    if (next.kind == ACCESS_WRITE) check_entry(next.addr, "a request dropped in a core reset");
    ratio_program();
  endtask

  // Every phase at one clk_core period, with the block up and traffic off.
  task automatic ratio_run(input real period);
    int used[int];
    int performed;
    int skipped;
    core_ns = period;

    // Let clk_core run three edges at a new period before the first access. The clock model takes
    // the period at its next toggle, and the acknowledge checks count from regular edges.
    period_ns = core_ns;
    repeat (3) @(posedge clk_core);
    mgmt_tick();
    fall_min = low_phase_min(core_ns);
    fall_max = low_phase_max(core_ns);
    rise_max = ack_rise_max(core_ns);
    reset_edges = core_reset_edges(core_ns, CORE_PIN_CYCLES);
    ack_limit = rise_max;
    cycle_limit = cycle + longint'(2.0e6 / core_ns);
    fall_low = 1 << 30;
    fall_high = 0;
    fall_count = 0;
    fall_outside = 0;
    port_low = 1 << 30;
    port_high = 0;
    port_count = 0;
    port_outside = 0;
    port_reset_seen = 0;
    rise_low = 1 << 30;
    rise_high = 0;
    foreach (done_fits[kind]) begin
      done_fits[kind] = '1;
      done_seen[kind] = '0;
      done_count[kind] = 0;
    end
    done_unfit = 0;
    note($sformatf("clk_core at %0.3f ns: mgmt_ack rises within %0d clk_mgmt cycles of a request and falls %0d to %0d edges after the edge that samples mgmt_req low; a core reset adds %0d cycles",
                   core_ns, rise_max, fall_min, fall_max, reset_edges));
    watch_on = 1;
    ratio_dpid[0] = fresh_dpid(rng.below(8), used);
    ratio_dpid[1] = ratio_dpid[0] ^ 8;
    ratio_program();
    ratio_back_to_back();

    note("rst_mgmt_n alone in each phase of the handshake");
    performed = 0;
    skipped = 0;
    for (int phase = CUT_RAISED; phase <= CUT_IDLE; phase++)
      for (int length = 2; length <= 4; length++) begin
        reg_request_t cut;
        reg_request_t next;
        ratio_pair(3 * phase + length, 0, cut, next);
        ratio_mgmt_reset(phase, length, cut, next, performed, skipped);
      end
    note($sformatf("writes cut by rst_mgmt_n before their acknowledge: %0d took effect, %0d did not", performed, skipped));

    note("rst_mgmt_n abandons an access and the host drives the next one in the first cycle after it");
    abandon_run();
    // the done can meet the echo's fall only when a clk_core edge falls between two clk_mgmt edges
    if (core_ns > MGMT_PERIOD_NS) begin
      note("rst_mgmt_n for one edge just before the acknowledge, a read raised at once, one synchronizer late");
      late_done_run();
    end

    // lower the request at every phase of clk_core after the register-port resets
    for (int hold = 0; hold < 10; hold++) begin
      answer_t answer;
      ratio_access(read_of(REG_PORT_PID + hold % PORTS), "a read held after its acknowledge", answer, hold);
    end

    note("rst_core_n alone in each phase of the handshake");
    performed = 0;
    skipped = 0;
    for (int phase = CUT_RAISED; phase <= CUT_IDLE; phase++)
      for (int kind = 0; kind < 2; kind++) begin
        reg_request_t cut;
        reg_request_t next;
        ratio_pair(2 * phase + kind, 1, cut, next);
        ratio_core_reset(phase, cut, next, 0, performed, skipped);
      end

    note("requests held through rst_core_n");
    for (int kind = 0; kind < 4; kind++) begin
      reg_request_t cut;
      reg_request_t next;
      ratio_pair(kind, 1, cut, next);
      ratio_core_reset(kind < 2 ? CUT_RAISED : CUT_ACKNOWLEDGED, cut, next, 1, performed, skipped);
    end
    note($sformatf("writes answered before a core reset's clear: performed again %0d times, not %0d times", performed,
                   skipped));

    // a core reset shorter than a clk_mgmt cycle exists only with a fast core
    if (CORE_PIN_CYCLES * core_ns < MGMT_PERIOD_NS) begin
      int short_low;
      int short_high;
      note("core resets shorter than a clk_mgmt cycle after an acknowledged write");
      short_low = 1 << 30;
      short_high = 0;
      for (int i = 0; i < 4; i++)
        short_core_reset(i % 2 == 0 ? pid_write(i) : drt_write(ratio_dpid[i / 2]), short_low, short_high);
      if (short_high == 0)
        $display("NOTE short_core_reset clk_core %0.3f ns: no mgmt_ack held through the clear (bound %0d)", core_ns,
                 replay_fall_max(core_ns));
      else
        $display("NOTE short_core_reset clk_core %0.3f ns: mgmt_ack fell %0d to %0d clk_mgmt edges after rst_core_n rose (bound %0d)",
                 core_ns, short_low, short_high, replay_fall_max(core_ns));
    end

    note("a request waits in a core reset and is dropped or cut near the reset's end");
    performed = 0;
    skipped = 0;
    // a clk_core period spans ten clk_mgmt cycles at 40 ns, so the cycles just around the end count
    for (int shift = core_ns > 10.0 ? 0 : -1; shift <= (core_ns > 10.0 ? 2 : 3); shift++)
      drop_case(shift, 1'b0, map_write(4 + shift), shift % 2 == 0 ? read_of(REG_ID) : map_write(10 + shift),
                performed, skipped);
    for (int shift = -1; shift <= 2; shift += 3)
      drop_case(shift, 1'b1, map_write(4 + shift), shift == 2 ? read_of(REG_ID) : map_write(10 + shift), performed,
                skipped);
    note($sformatf("writes waiting in a core reset when the port reset or the request fell: %0d took effect, %0d did not",
                   performed, skipped));

    note("rst_core_n swept across the end of a read");
    sweep_reads("port ID reads", REG_PORT_PID + 1);
    sweep_reads("DRT reads", REG_DRT + ratio_dpid[0]);

    $display("NOTE low_phase clk_core %0.3f ns: mgmt_ack fell %0d to %0d clk_mgmt edges after the edge that sampled mgmt_req low over %0d accesses, %0d to %0d over %0d accesses after rst_mgmt_n (page: %0d to %0d)",
             core_ns, fall_low, fall_high, fall_count, port_low, port_high, port_count, fall_min, fall_max);
    note($sformatf("requests answered after %0d to %0d clk_mgmt cycles without a reset", rise_low, rise_high));
    foreach (done_fits[kind]) begin
      string name;
      int first;
      int last;
      case (kind)
        0: name = "register reads";
        1: name = "register writes";
        2: name = "DRT reads";
        3: name = "DRT writes";
        default: name = "accesses that end with mgmt_err";
      endcase
      first = 0;
      last = 0;
      for (int cycles = DONE_CYCLES_MAX; cycles >= 1; cycles--) if (done_seen[kind][cycles]) first = cycles;
      for (int cycles = 1; cycles <= DONE_CYCLES_MAX; cycles++) if (done_seen[kind][cycles]) last = cycles;
      if (done_count[kind] == 0) continue;
      if (done_fits[kind] == '0)
        ratio_fail($sformatf("the acknowledges of %0d %s fit no count of clk_core cycles from the request to done, give or take two",
                             done_count[kind], name));
      else note($sformatf("%0d %s: done %0d to %0d clk_core cycles after the request register's edge", done_count[kind],
                          name, first, last));
    end
    if (fall_outside + port_outside > 0)
      ratio_fail($sformatf("low phases outside %0d to %0d clk_mgmt edges: %0d of %0d, and %0d of %0d after rst_mgmt_n",
                           fall_min, fall_max, fall_outside, fall_count, port_outside, port_count));
    watch_on = 0;
  endtask

  task automatic test_mgmt_ratio();
    int none[$];
    real period;
    if (!$value$plusargs("core_ns=%f", period)) period = 0.888;
    period_ns = period;
    value_serial = 0;
    bring_up_holding(none);
    ratio_run(period);
  endtask

  // mgmt_reset run, ratio phases

  task automatic test_mgmt_reset_ratio();
    real periods [3];
    real saved_period_ns;
    int saved_ack_limit;
    periods = '{0.888, 5.0, 40.0};
    saved_period_ns = period_ns;
    saved_ack_limit = ack_limit;
    value_serial = 0;
    foreach (periods[i]) begin
      note($sformatf("ratio phase %0d of 3: register accesses with clk_core at %0.3f ns, traffic off", i + 1, periods[i]));
      ratio_run(periods[i]);
    end
    period_ns = saved_period_ns;
    ack_limit = saved_ack_limit;
  endtask

  // shared_counter run

  // worst figures of the current phase
  int share_lost_max;
  int share_each_max;
  int share_raw_max;
  real share_min;

  // every pair of the reservation phase shares a counter of its own, the fourth with slow returns,
  // and the last pair is the slow-egress phase
  localparam int PAIRS = 5;
  localparam int PAIR_EGRESS [PAIRS] = '{12, 13, 14, 17, 15};
  localparam int PAIR_CLASS [PAIRS] = '{CLASS_DRS, CLASS_NDR, CLASS_REQ, CLASS_RWD, CLASS_NDR};
  localparam int PAIR_VC [PAIRS] = '{0, 1, 0, 0, 0};

  // counters of the later phases
  localparam int BURST_EGRESS = 18;
  localparam int SLOTLESS_EGRESS = 19;
  localparam int DOWN_EGRESS = 3;
  localparam int STREAM_EGRESS = 4;

  // counters of the phases on slots per sub-queue
  localparam int TWIN_EGRESS = 24;
  localparam int HOLD_UP_EGRESS = 25;
  localparam int HOLD_DOWN_EGRESS = 26;
  localparam int PARKED_EGRESS = 5;
  localparam int MOVED_EGRESS = 6;
  localparam int MEET_EGRESS = 27;
  localparam int MEET_DOWN_EGRESS = 28;
  localparam int DECOY_EGRESS = 29;
  localparam int DROPPED_UP_EGRESS [2] = '{30, 22};
  localparam int DROPPED_DOWN_EGRESS [2] = '{31, 23};

  function automatic void slot_counters(output int held[$]);
    held = '{counter_of(TWIN_EGRESS, CLASS_DRS, 1), counter_of(HOLD_UP_EGRESS, CLASS_NDR, 0),
             counter_of(HOLD_DOWN_EGRESS, CLASS_NDR, 1), counter_of(PARKED_EGRESS, CLASS_RWD, 0),
             counter_of(MOVED_EGRESS, CLASS_RWD, 0), counter_of(MEET_EGRESS, CLASS_DRS, 0)};
    for (int msg_class = 0; msg_class < 4; msg_class++) begin
      if (msg_class != CLASS_NDR) begin
        held.push_back(counter_of(HOLD_UP_EGRESS, msg_class, 0));
        held.push_back(counter_of(HOLD_DOWN_EGRESS, msg_class, 1));
      end
      held.push_back(counter_of(MEET_DOWN_EGRESS, msg_class, 1));
      held.push_back(counter_of(DECOY_EGRESS, msg_class, 1));
      foreach (DROPPED_UP_EGRESS[i]) begin
        held.push_back(counter_of(DROPPED_UP_EGRESS[i], msg_class, 0));
        held.push_back(counter_of(DROPPED_DOWN_EGRESS[i], msg_class, 1));
      end
    end
  endfunction

  function automatic int burst_counter();
    return counter_of(BURST_EGRESS, CLASS_NDR, 0);
  endfunction

  function automatic int slotless_counter();
    return counter_of(SLOTLESS_EGRESS, CLASS_DRS, 0);
  endfunction

  function automatic void pair_counters(output int held[$]);
    held.delete();
    for (int i = 0; i < PAIRS; i++) held.push_back(counter_of(PAIR_EGRESS[i], PAIR_CLASS[i], PAIR_VC[i]));
  endfunction

  // Every counter that the run gives by hand.
  function automatic void shared_counters(output int held[$]);
    int more[$];
    pair_counters(held);
    held.push_back(burst_counter());
    held.push_back(slotless_counter());
    for (int msg_class = CLASS_REQ; msg_class <= CLASS_RWD; msg_class++) begin
      held.push_back(counter_of(DOWN_EGRESS, msg_class, 0));
      held.push_back(counter_of(STREAM_EGRESS, msg_class, 1));
    end
    slot_counters(more);
    held = {held, more};
  endfunction

  // Losses of each waiting lane, counted as the takes of the counter's last credit by other lanes
  // since the waiting lane last launched on the counter, stopped waiting or, with slots set, may have
  // been without a crossbar slot. A lane that holds the counter and has no slot passes it on and
  // waits again, so its count starts again there. A cycle in which two other lanes launched and left
  // the counter empty counts once, for neither of them.
  function automatic void count_losses(input launch_log log, input int lanes[$], input bit slots, output int each_worst,
                                       output int total_worst);
    int lost [PORTS][PORTS];
    int unclear [PORTS];
    each_worst = 0;
    total_worst = 0;
    for (int w = 0; w < PORTS; w++) begin
      unclear[w] = 0;
      for (int o = 0; o < PORTS; o++) lost[w][o] = 0;
    end
    foreach (log.at[i])
      foreach (lanes[j]) begin
        int w;
        w = lanes[j];
        if (!log.waiting[i][w] || (slots && log.short[i][w]) || log.lanes[i][w]) begin
          unclear[w] = 0;
          for (int o = 0; o < PORTS; o++) lost[w][o] = 0;
        end
        else if (log.emptied[i]) begin
          int total;
          if ($countones(log.lanes[i]) == 1) begin
            for (int o = 0; o < PORTS; o++) if (log.lanes[i][o]) lost[w][o]++;
          end
          else unclear[w]++;
          total = unclear[w];
          for (int o = 0; o < PORTS; o++) begin
            total += lost[w][o];
            if (lost[w][o] > each_worst) each_worst = lost[w][o];
          end
          if (total > total_worst) total_worst = total;
        end
      end
  endfunction

  // Give a counter bursts of one to burst_max credits, gap_min to gap_max cycles apart and never
  // before the last burst was spent, so that every burst ends with a take of the counter's last
  // credit.
  task automatic share_feed(input int counter, input int bursts, input int gap_min, input int gap_max,
                            input int burst_max, output int given, output int slowest);
    longint unsigned start;
    start = xb.spent[counter];
    given = 0;
    slowest = 0;
    for (int i = 0; i < bursts; i++) begin
      longint unsigned sent_at;
      int interval;
      int burst;
      burst = 1 + rng.below(burst_max);
      if (burst > 1) xb.give_burst(counter, burst);
      else xb.give(counter, 1);
      given += burst;
      sent_at = cycle;
      interval = gap_min + rng.below(gap_max - gap_min + 1);
      while (xb.spent[counter] - start < given && cycle < sent_at + 1000) wait_cycles(1);
      if (xb.spent[counter] - start < given) begin
        fail($sformatf("counter %0d: no lane took credit %0d within 1000 cycles", counter, given));
        break;
      end
      if (int'(cycle - sent_at) > slowest) slowest = int'(cycle - sent_at);
      if (cycle < sent_at + longint'(interval)) wait_cycles(int'(sent_at + longint'(interval) - cycle));
    end
  endtask

  // While a lane waits, each other lane may take the counter's last credit once. With share set,
  // every lane must also take its part of the credits.
  function automatic void share_judge(input launch_log log, input int lanes[$], input int given, input int spent,
                                      input int slowest, input bit slots, input bit share);
    int counter;
    int taken [PORTS];
    int each;
    int total;
    int raw_each;
    int raw_total;
    string text;
    counter = log.counter;
    foreach (taken[l]) taken[l] = 0;
    foreach (log.lanes[i]) foreach (lanes[j]) if (log.lanes[i][lanes[j]]) taken[lanes[j]]++;
    count_losses(log, lanes, slots, each, total);
    count_losses(log, lanes, 1'b0, raw_each, raw_total);
    text = "";
    foreach (lanes[i]) text = {text, $sformatf(" lane %0d %0d,", lanes[i], taken[lanes[i]])};
    note($sformatf("counter %0d: %0d credits taken:%s each within %0d cycles; a waiting lane lost up to %0d last credits, up to %0d to one other lane",
                   counter, spent, text, slowest, total, each));
    if (slots && raw_total != total)
      note($sformatf("counter %0d: up to %0d last credits in a row counting the cycles in which the waiting lane may have had no slot",
                     counter, raw_total));
    if (spent != given) fail($sformatf("counter %0d: %0d of %0d credits spent while lanes waited", counter, spent, given));
    if (each > 1)
      fail($sformatf("counter %0d: another lane took the last credit %0d times while one lane waited", counter, each));
    if (total > lanes.size() - 1)
      fail($sformatf("counter %0d: a waiting lane lost %0d last credits to %0d other lanes", counter, total,
                     lanes.size() - 1));
    foreach (lanes[i]) begin
      if (share && 3 * taken[lanes[i]] + 2 < spent)
        fail($sformatf("counter %0d: lane %0d took only %0d of %0d credits", counter, lanes[i], taken[lanes[i]], spent));
      if (share && spent > 0 && real'(taken[lanes[i]]) / real'(spent) < share_min)
        share_min = real'(taken[lanes[i]]) / real'(spent);
    end
    if (total > share_lost_max) share_lost_max = total;
    if (each > share_each_max) share_each_max = each;
    if (raw_total > share_raw_max) share_raw_max = raw_total;
  endfunction

  // Lanes stream to one counter that is fed by share_feed, and the losses are judged at the end.
  task automatic share_counter(input int counter, input int lanes[$], input int bursts, input int gap_min,
                               input int gap_max, input int burst_max, input bit slots, input bit share);
    launch_log log;
    int given;
    int slowest;
    longint unsigned start;
    log = xb.log_start(counter);
    foreach (lanes[i]) gen_on[lanes[i]] = 1;
    wait_cycles(100);
    start = xb.spent[counter];
    share_feed(counter, bursts, gap_min, gap_max, burst_max, given, slowest);
    traffic_off();
    discard_unsent();
    xb.log_stop(counter);
    share_judge(log, lanes, given, int'(xb.spent[counter] - start), slowest, slots, share);
  endtask

  // one credit for each header still queued
  task automatic share_finish(input int counter, input int lanes[$]);
    int left;
    left = 0;
    foreach (lanes[i]) left += sb.queued_for(lanes[i], counter);
    xb.give(counter, left);
    settle(3000);
  endtask

  function automatic void share_reset();
    share_lost_max = 0;
    share_each_max = 0;
    share_raw_max = 0;
    share_min = 1.0;
  endfunction

  // Point a lane at one counter through a DPID of its own bank.
  task automatic aim_lane(input int lane, input int bank, input int egress, input int msg_class, input int vc,
                          inout int used[int]);
    int dpid;
    dpid = fresh_dpid(bank, used);
    set_entry(dpid, direct_entry(egress, 1'(vc)));
    class_of_dpid[dpid] = msg_class;
    gen_dpid[lane] = '{dpid};
    gen_vc_mode[lane] = vc != 0 ? VC_DOWN : VC_UP;
  endtask

  task automatic test_reservation_timeout(inout int used[int]);
    int shared[$];
    int pairs [PAIRS - 1][2];
    int gaps [PAIRS - 1][2];
    int credits [PAIRS - 1];
    int gap_min;
    int gap_max;
    longint unsigned budget;
    pairs = '{'{0, 1}, '{2, 3}, '{3, 0}, '{1, 2}};
    gaps = '{'{150, 200}, '{190, 200}, '{150, 200}, '{300, 400}};
    credits = '{32, 24, 32, 16};
    // a return interval of the command line replaces all four
    if ($value$plusargs("gap_min=%d", gap_min) && $value$plusargs("gap_max=%d", gap_max))
      foreach (gaps[i]) gaps[i] = '{gap_min, gap_max};
    budget = 20000;
    foreach (gaps[i]) budget += longint'(credits[i]) * longint'(gaps[i][1] + 60);
    cycle_limit = cycle + budget;
    pair_counters(shared);
    note("reservation phase: two lanes wait on a counter that gets its credits one at a time");
    share_reset();
    for (int i = 0; i < PAIRS - 1; i++) begin
      note($sformatf("lanes %0d and %0d share egress %0d class %0d vc %0d, one credit every %0d to %0d cycles",
                     pairs[i][0], pairs[i][1], PAIR_EGRESS[i], PAIR_CLASS[i], PAIR_VC[i], gaps[i][0], gaps[i][1]));
      foreach (pairs[i][j]) aim_lane(pairs[i][j], 2 * pairs[i][j] + j, PAIR_EGRESS[i], PAIR_CLASS[i], PAIR_VC[i], used);
      // the first lane of the slow pair also streams Req headers, so that its checks between
      // its misses are on another counter
      if (i == 3) begin
        int dpid;
        dpid = fresh_dpid(2 * pairs[i][0] + 1, used);
        set_entry(dpid, direct_entry(7, 1'b0));
        class_of_dpid[dpid] = CLASS_REQ;
        gen_dpid[pairs[i][0]].push_back(dpid);
      end
      wait_advertised();
      if (i == 3) begin
        $display("FIGURE reservation_lost_credits %0d", share_lost_max);
        $display("FIGURE reservation_share_min %0.3f", share_min);
        share_reset();
      end
      share_counter(shared[i], '{pairs[i][0], pairs[i][1]}, credits[i], gaps[i][0], gaps[i][1], 1, 1'b0, 1'b1);
      share_finish(shared[i], '{pairs[i][0], pairs[i][1]});
    end
    $display("FIGURE slow_return_lost_credits %0d", share_lost_max);
    drain(3000);
    check_credits_full();
    check_counters();
  endtask

  // The last pair gets a credit every 1,050 to 1,150 cycles. The holder keeps missing and keeps its
  // reservation at any return interval, so the lanes still take turns.
  task automatic test_slow_egress(inout int used[int]);
    int shared[$];
    int last;
    last = PAIRS - 1;
    cycle_limit = cycle + 8000;
    pair_counters(shared);
    note($sformatf("slow egress: lanes 2 and 0 share egress %0d class %0d, one credit every 1,050 to 1,150 cycles",
                   PAIR_EGRESS[last], PAIR_CLASS[last]));
    aim_lane(2, 4, PAIR_EGRESS[last], PAIR_CLASS[last], PAIR_VC[last], used);
    aim_lane(0, 1, PAIR_EGRESS[last], PAIR_CLASS[last], PAIR_VC[last], used);
    wait_advertised();
    share_reset();
    share_counter(shared[last], '{2, 0}, 4, 1050, 1150, 1, 1'b0, 1'b1);
    share_finish(shared[last], '{2, 0});
    $display("FIGURE slow_egress_lost_credits %0d", share_lost_max);
    drain(3000);
    check_credits_full();
  endtask

  // shared_counter run, slot phase

  // the slow egress 12
  function automatic int slot_counter();
    return counter_of(12, CLASS_DRS, 0);
  endfunction

  // Lane 0 streams Req headers to an open egress and DRS headers to a slow one, so that its DRS
  // headers reach the credit check right behind Req headers, while lane 1 streams DRS headers to
  // the slow egress. The crossbar holds at most +slots slots for each lane (2 by default, the
  // least that the specification allows) and grants them in +grant_percent of cycles (100), and
  // then in a quarter of cycles.
  task automatic test_xbar_one_slot(inout int used[int]);
    int slot_count;
    int grant_percent;
    int counter_x;
    int dpid_x0;
    int dpid_x1;
    int dpid_y;
    longint unsigned req_start;
    cycle_limit = cycle + 40000;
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

    foreach (xb.slot_cap[l]) xb.slot_cap[l] = slot_count;
    share_reset();
    for (int part = 0; part < 3; part++) begin
      if (part != 1) begin
        foreach (xb.grant_percent[l]) xb.grant_percent[l] = part == 0 ? grant_percent : 25;
        note($sformatf("every lane holds at most %0d crossbar slots, granted in %0d%% of cycles", slot_count,
                       xb.grant_percent[0]));
      end
      if (part == 0) note("egress 12 gets each credit as soon as the last one is spent");
      else note("egress 12 gets a credit every 150 to 200 cycles");
      req_start = sb.lane_class_count[0][CLASS_REQ];
      wait_advertised();
      if (part == 0) share_counter(counter_x, '{0, 1}, 150, 0, 10, 1, 1'b1, 1'b0);
      else share_counter(counter_x, '{0, 1}, 30, 150, 200, 1, 1'b1, 1'b0);
      share_finish(counter_x, '{0, 1});
      note($sformatf("lane 0 sent %0d Req headers beside its DRS headers", sb.lane_class_count[0][CLASS_REQ] - req_start));
      if (sb.lane_class_count[0][CLASS_REQ] - req_start < 100) fail("lane 0's Req headers did not flow");
      if (part == 1) begin
        $display("FIGURE xbar_slot_lost_credits %0d", share_lost_max);
        share_reset();
      end
    end
    $display("FIGURE slot_quarter_lost_credits %0d", share_lost_max);
    $display("FIGURE slot_quarter_lost_unchecked %0d", share_raw_max);

    foreach (xb.slot_cap[l]) begin
      xb.slot_cap[l] = SLOT_LIMIT;
      xb.grant_percent[l] = 100;
    end
    drain(3000);
    check_credits_full();
    check_counters();
  endtask

  // shared_counter run, three lanes and a holder without slots

  // Lane 1 reserves the counter alone, lanes 0 and 2 then wait for it, and lane 1 spends its last
  // crossbar slots on Req headers and gets no more. The holder must pass the counter on, so a
  // credit every 150 cycles goes to lanes 0 and 2 in turn, each losing at most one to the other.
  task automatic test_slotless_holder(inout int used[int]);
    int counter;
    int dpid_open;
    int lane1_dpid;
    cycle_limit = cycle + 20000;
    counter = slotless_counter();
    note("three lanes wait on egress 19, and the holder, lane 1, gets no crossbar slot");
    aim_lane(0, 0, SLOTLESS_EGRESS, CLASS_DRS, 0, used);
    aim_lane(2, 4, SLOTLESS_EGRESS, CLASS_DRS, 0, used);
    aim_lane(1, 2, SLOTLESS_EGRESS, CLASS_DRS, 0, used);
    lane1_dpid = gen_dpid[1][0];
    dpid_open = fresh_dpid(3, used);
    set_entry(dpid_open, direct_entry(7, 1'b0));
    wait_advertised();

    push_one(1, lane1_dpid, CLASS_DRS, 1'b0, 1'b0, 0);
    wait_cycles(40);
    gen_on[0] = 1;
    gen_on[2] = 1;
    wait_cycles(40);
    xb.grant_percent[1] = 0;
    repeat (SLOT_LIMIT + 2) push_one(1, dpid_open, CLASS_REQ, 1'b0, 1'b0, 0);
    wait_cycles(100);
    if (xb.slots[1] != 0) fail($sformatf("lane 1 still holds %0d crossbar slots", xb.slots[1]));
    share_reset();
    share_counter(counter, '{0, 1, 2}, 30, 150, 150, 1, 1'b1, 1'b0);
    $display("FIGURE slotless_holder_lost_credits %0d", share_lost_max);
    xb.grant_percent[1] = 100;
    share_finish(counter, '{0, 1, 2});
    drain(3000);
    check_credits_full();
  endtask

  // shared_counter run, burst returns

  // Four lanes in four banks stream to one counter, which gets bursts of one to four credits in
  // one cycle. Credits above one may go to any lane, so only takes of the last credit count.
  task automatic test_burst_returns(inout int used[int]);
    cycle_limit = cycle + 20000;
    note("four lanes wait on egress 18, which gets one to four credits in one cycle");
    for (int l = 0; l < PORTS; l++) aim_lane(l, 2 * l, BURST_EGRESS, CLASS_NDR, 0, used);
    wait_advertised();
    share_reset();
    share_counter(burst_counter(), '{0, 1, 2, 3}, 40, 100, 150, 4, 1'b1, 1'b0);
    share_finish(burst_counter(), '{0, 1, 2, 3});
    $display("FIGURE burst_lost_credits %0d", share_lost_max);
    drain(3000);
    check_credits_full();
  endtask

  // shared_counter run, an egress port down beside a streaming sub-queue

  // A lane's head A waits for egress 3, which never returns a credit, beside headers B of the same
  // class on the down VC to egress 4, which returns a credit every 50 cycles and to which other
  // lanes stream. A keeps its own sub-queue's reservation of egress 3 for as long as it misses,
  // and B's sub-queue has a slot of its own, so while B waits each other lane takes egress 4's last
  // credit at most once. The share and the longest wait are reported.
  function automatic void blocked_counters(input int msg_class, output int down_counter, output int stream_counter);
    down_counter = counter_of(DOWN_EGRESS, msg_class, 0);
    stream_counter = counter_of(STREAM_EGRESS, msg_class, 1);
  endfunction

  // Rounds 1 and 2 put A and B on port 0's Req sub-queues beside port 1's stream, the second
  // starting A's reservation at another point of the free-running count. Round 3 puts them on
  // port 1's RwD sub-queues beside ports 2 and 3, which keep egress 4 held between them.
  task automatic test_blocked_class(inout int used[int]);
    int dpid_a [2];
    int dpid_b [2];
    int dpid_stream [2];
    int unsigned tag_a;
    real lowest;
    int longest_all;
    int lost_all;
    cycle_limit = cycle + 30000;
    note("a head A waits for egress 3, which is down, beside headers B of its class to egress 4, to which other ports stream");
    foreach (dpid_a[k]) begin
      int msg_class;
      msg_class = k == 0 ? CLASS_REQ : CLASS_RWD;
      dpid_a[k] = fresh_dpid(2 * k, used);
      set_entry(dpid_a[k], direct_entry(DOWN_EGRESS, 1'b0));
      dpid_b[k] = fresh_dpid(2 * k + 1, used);
      set_entry(dpid_b[k], direct_entry(STREAM_EGRESS, 1'b1));
      class_of_dpid[dpid_b[k]] = msg_class;
      dpid_stream[k] = fresh_dpid(4 + k, used);
      set_entry(dpid_stream[k], direct_entry(STREAM_EGRESS, 1'b1));
      class_of_dpid[dpid_stream[k]] = msg_class;
    end
    wait_advertised();
    xb.slow_period = 50;

    lowest = 1.0;
    longest_all = 0;
    lost_all = 0;
    for (int round = 0; round < 3; round++) begin
      int lane;
      int k;
      int msg_class;
      int down_counter;
      int stream_counter;
      int longest;
      real share;
      int competitors;
      longint unsigned start_b;
      longint unsigned start_stream;
      longint unsigned taken_b;
      longint unsigned taken_stream;
      longint unsigned window_b;
      longint unsigned last_b;
      launch_log log;
      int lanes[$];
      int each;
      int total;
      lane = round < 2 ? 0 : 1;
      competitors = round < 2 ? 2 : 4;
      k = round < 2 ? 0 : 1;
      msg_class = k == 0 ? CLASS_REQ : CLASS_RWD;
      blocked_counters(msg_class, down_counter, stream_counter);

      // the first head A launches on one credit, and a new one waits 160 cycles later
      if (round == 1) begin
        xb.give(down_counter, 1);
        while (sb.by_tag.exists(tag_a) && cycle_limit > cycle + 1000) wait_cycles(1);
        wait_cycles(160);
      end
      if (round == 2) begin
        int req_down;
        int req_stream;
        blocked_counters(CLASS_REQ, req_down, req_stream);
        traffic_off();
        discard_unsent();
        xb.give(req_down, 1);
        xb.owed[req_stream] = 0;
        xb.set_mode(req_stream, RETURN_HOLD);
        xb.give(req_stream, sb.order[0][1].size() + sb.order[1][1].size());
        wait_cycles(300);
      end
      push_one(lane, dpid_a[k], msg_class, 1'b0, 1'b0, 0);
      tag_a = make_tag(lane, pc[lane].next_tag - 1);
      if (round != 1) begin
        wait_cycles(40);
        xb.owed[stream_counter] = 1000;
        xb.set_mode(stream_counter, RETURN_SLOW);
        gen_dpid[lane] = '{dpid_b[k]};
        gen_vc_mode[lane] = VC_DOWN;
        gen_on[lane] = 1;
        for (int other = lane + 1; other < competitors; other++) begin
          gen_dpid[other] = '{dpid_stream[k]};
          gen_vc_mode[other] = VC_DOWN;
          gen_on[other] = 1;
        end
      end
      wait_cycles(400);

      lanes.delete();
      for (int other = lane; other < competitors; other++) lanes.push_back(other);
      log = xb.log_start(stream_counter);
      start_b = sb.lane_class_count[lane][msg_class];
      start_stream = 0;
      for (int other = lane + 1; other < competitors; other++) start_stream += sb.lane_class_count[other][msg_class];
      last_b = cycle;
      longest = 0;
      for (int window = 0; window < 32; window++) begin
        window_b = sb.lane_class_count[lane][msg_class];
        wait_cycles(64);
        if (sb.lane_class_count[lane][msg_class] != window_b) last_b = cycle;
        else if (int'(cycle - last_b) > longest) longest = int'(cycle - last_b);
      end
      xb.log_stop(stream_counter);
      count_losses(log, lanes, 1'b1, each, total);
      taken_b = sb.lane_class_count[lane][msg_class] - start_b;
      taken_stream = 0;
      for (int other = lane + 1; other < competitors; other++) taken_stream += sb.lane_class_count[other][msg_class];
      taken_stream -= start_stream;
      share = real'(taken_b) / real'(taken_b + taken_stream + 1);
      note($sformatf("round %0d, port %0d class %0d: over 2,048 cycles egress 4 took %0d headers from B and %0d from the other ports, B waited up to %0d cycles",
                     round + 1, lane, msg_class, taken_b, taken_stream, longest));
      note($sformatf("round %0d: a waiting lane lost up to %0d last credits of egress 4, up to %0d to one other lane",
                     round + 1, total, each));
      if (each > 1)
        fail($sformatf("round %0d: beside a head whose egress is down, another lane took egress 4's last credit %0d times while one lane waited",
                       round + 1, each));
      if (total > lanes.size() - 1)
        fail($sformatf("round %0d: beside a head whose egress is down, a waiting lane lost %0d last credits to %0d other lanes",
                       round + 1, total, lanes.size() - 1));
      if (!sb.by_tag.exists(tag_a)) fail("head A launched although egress 3 returned no credit");
      if (share < lowest) lowest = share;
      if (longest > longest_all) longest_all = longest;
      if (total > lost_all) lost_all = total;
    end
    $display("FIGURE blocked_class_lost_credits %0d", lost_all);
    $display("FIGURE blocked_class_share %0.3f", lowest);
    $display("FIGURE blocked_class_wait %0d", longest_all);

    note("egress 3 and egress 4 return their credits");
    traffic_off();
    discard_unsent();
    for (int k = 0; k < 2; k++) begin
      int down_counter;
      int stream_counter;
      blocked_counters(k == 0 ? CLASS_REQ : CLASS_RWD, down_counter, stream_counter);
      xb.owed[stream_counter] = 0;
      xb.set_mode(stream_counter, RETURN_NORMAL);
      xb.set_mode(down_counter, RETURN_NORMAL);
    end
    xb.give(counter_of(STREAM_EGRESS, CLASS_RWD, 1), sb.order[1][3].size() + sb.order[2][3].size() + sb.order[3][3].size());
    xb.give(counter_of(DOWN_EGRESS, CLASS_RWD, 0), 1);
    drain(3000);
    check_credits_full();
    check_counters();
  endtask

  // shared_counter run, slots per sub-queue

  // Take away a lane's crossbar slots: grant no more and spend the ones it holds on Req headers
  // to an open egress.
  task automatic spend_slots(input int lane, input int dpid_open);
    int waited;
    xb.grant_percent[lane] = 0;
    wait_cycles(2);
    repeat (xb.slots[lane]) push_one(lane, dpid_open, CLASS_REQ, 1'b0, 1'b0, 0);
    waited = 0;
    while (xb.slots[lane] != 0 && waited < 300) begin
      wait_cycles(2);
      waited += 2;
    end
    if (xb.slots[lane] != 0) fail($sformatf("lane %0d still holds %0d crossbar slots", lane, xb.slots[lane]));
    wait_cycles(20);
  endtask

  // Push one header and watch for its launch.
  function automatic int unsigned push_watched(input int lane, input int dpid, input int msg_class, input logic vc);
    int unsigned tag;
    push_one(lane, dpid, msg_class, vc, 1'b0, 0);
    tag = make_tag(lane, pc[lane].next_tag - 1);
    sb.watch[tag] = 0;
    return tag;
  endfunction

  // Push the first header, then the second one offset cycles later, or the second one first when
  // offset is negative. Returns once both were accepted, with the acceptance of the first.
  task automatic push_pair(input int offset, input int lane_a, input int dpid_a, input logic vc_a, input int lane_b,
                           input int dpid_b, input logic vc_b, input int msg_class, output int unsigned tag_a,
                           output int unsigned tag_b);
    longint unsigned at_a;
    longint unsigned at_b;
    if (offset < 0) begin
      tag_b = push_watched(lane_b, dpid_b, msg_class, vc_b);
      wait_cycles(-offset);
    end
    tag_a = push_watched(lane_a, dpid_a, msg_class, vc_a);
    if (offset > 0) wait_cycles(offset);
    if (offset >= 0) tag_b = push_watched(lane_b, dpid_b, msg_class, vc_b);
    wait_cycles(2);
    at_a = sb.by_tag.exists(tag_a) ? sb.by_tag[tag_a].accepted : 0;
    at_b = sb.by_tag.exists(tag_b) ? sb.by_tag[tag_b].accepted : 0;
    if (at_a == 0 || at_b == 0 || longint'(at_b) - longint'(at_a) != longint'(offset))
      fail($sformatf("bench: lanes %0d and %0d were to accept their headers %0d cycles apart, not at %0d and %0d",
                     lane_a, lane_b, offset, at_a, at_b));
  endtask

  // Wait until one of two watched headers has launched, and return its number (0 or 1), or -1.
  task automatic first_launch(input int unsigned tags [2], input int limit, output int first);
    int waited;
    first = -1;
    waited = 0;
    while (first < 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
      // two in one cycle count for the first of the list
      for (int i = 1; i >= 0; i--) if (sb.watch[tags[i]] != 0) first = i;
    end
  endtask

  task automatic wait_launch(input int unsigned tag, input int limit);
    int waited;
    waited = 0;
    while (sb.watch[tag] == 0 && waited < limit) begin
      wait_cycles(2);
      waited += 2;
    end
  endtask

  // The up-VC and the down-VC sub-queue of one class on lane 0 use one counter, the up-VC one
  // through an entry that turns it down, while lane 1 streams to the same counter. The lane holds
  // the counter through one slot, so the counter is never overrun (the crossbar model fails any
  // launch beyond the credits it returned) and each lane waits within the bound.
  task automatic test_shared_subqueues(inout int used[int]);
    int counter;
    int dpid_lane0;
    int dpid_lane1;
    cycle_limit = cycle + 12000;
    counter = counter_of(TWIN_EGRESS, CLASS_DRS, 1);
    note($sformatf("both DRS sub-queues of lane 0 and lane 1's down-VC DRS headers share egress %0d on the down VC",
                   TWIN_EGRESS));
    dpid_lane0 = fresh_dpid(0, used);
    set_entry(dpid_lane0, direct_entry(TWIN_EGRESS, 1'b1));
    class_of_dpid[dpid_lane0] = CLASS_DRS;
    dpid_lane1 = fresh_dpid(2, used);
    set_entry(dpid_lane1, direct_entry(TWIN_EGRESS, 1'b1));
    class_of_dpid[dpid_lane1] = CLASS_DRS;
    gen_dpid[0] = '{dpid_lane0};
    gen_vc_mode[0] = VC_ANY;
    gen_dpid[1] = '{dpid_lane1};
    gen_vc_mode[1] = VC_DOWN;
    wait_advertised();
    share_reset();
    share_counter(counter, '{0, 1}, 12, 150, 200, 1, 1'b1, 1'b1);
    share_finish(counter, '{0, 1});
    $display("FIGURE shared_subqueues_lost_credits %0d", share_lost_max);
    drain(3000);
    check_credits_full();
  endtask

  // A lane L holds K1 through its up-VC NDR slot and K2 through its down-VC NDR slot, and has no
  // crossbar slot. Lane L + 1 waits for K2 and lane L + 2 streams to K1. The headers that
  // reserved are dropped, so that the lane holds both counters with nothing queued. First, with
  // both reserved in either order, the other two lanes ask for K1 and K2 and get a credit each.
  // Neither hold may be lost, so each must wait for the holder's timeout, 257 to 512 cycles after
  // the last miss. Then L's K1 head, fresh and with K1's one credit, misses its crossbar slot at
  // the check where lane L + 1 first misses on K2. Nobody waits for K1, so L keeps both, and the
  // first credit of K2 must go to L's next down-VC head, the next to lane L + 1. The fresh head
  // reaches the check a fixed time after its acceptance, and lane L + 1's header comes one cycle
  // before, with and one cycle after it. Then lanes L and L + 2 stream to K1, lanes L and L + 1
  // to K2, and both counters are held to the bound.
  task automatic test_two_counters(input int holder, input int bursts, inout int used[int]);
    int waiter;
    int streamer;
    int k1;
    int k2;
    int dpid_first;
    int dpid_first_down;
    int dpid_up;
    int dpid_down;
    int dpid_lane1;
    int dpid_lane2;
    int dpid_open;
    launch_log logs [2];
    int given [2];
    int slowest [2];
    longint unsigned start [2];
    int unsigned errors;
    cycle_limit = cycle + 16000;
    waiter = (holder + 1) % PORTS;
    streamer = (holder + 2) % PORTS;
    k1 = counter_of(HOLD_UP_EGRESS, CLASS_NDR, 0);
    k2 = counter_of(HOLD_DOWN_EGRESS, CLASS_NDR, 1);
    note($sformatf("lane %0d holds egress %0d on the up VC and egress %0d on the down VC, class NDR, and lane %0d waits for the second",
                   holder, HOLD_UP_EGRESS, HOLD_DOWN_EGRESS, waiter));
    dpid_first = fresh_dpid(2 * holder, used);
    dpid_first_down = fresh_dpid(2 * holder + 1, used);
    dpid_up = fresh_dpid(2 * holder, used);
    set_entry(dpid_up, direct_entry(HOLD_UP_EGRESS, 1'b0));
    dpid_down = fresh_dpid(2 * holder + 1, used);
    set_entry(dpid_down, direct_entry(HOLD_DOWN_EGRESS, 1'b1));
    dpid_lane1 = fresh_dpid(2 * waiter, used);
    set_entry(dpid_lane1, direct_entry(HOLD_DOWN_EGRESS, 1'b1));
    dpid_lane2 = fresh_dpid(2 * streamer, used);
    set_entry(dpid_lane2, direct_entry(HOLD_UP_EGRESS, 1'b0));
    dpid_open = fresh_dpid(2 * holder + 1, used);
    set_entry(dpid_open, direct_entry(7, 1'b0));
    wait_advertised();

    // reserve both counters of every class in either order, drop the heads and let the other lanes ask
    errors = error_count;
    for (int down_first = 0; down_first < 2; down_first++) begin
      int unsigned tag_k1 [4];
      int unsigned tag_k2 [4];
      longint unsigned dropped_up;
      longint unsigned dropped;
      set_entry(dpid_first, direct_entry(HOLD_UP_EGRESS, 1'b0));
      set_entry(dpid_first_down, direct_entry(HOLD_DOWN_EGRESS, 1'b1));
      for (int side = 0; side < 2; side++)
        for (int msg_class = 0; msg_class < 4; msg_class++) begin
          if ((side == 0) != (down_first != 0)) void'(push_watched(holder, dpid_first, msg_class, 1'b0));
          else void'(push_watched(holder, dpid_first_down, msg_class, 1'b1));
        end
      wait_cycles(40);

      // Each write takes tens of cycles, so the K1 heads stop asking a write earlier than the K2 heads.
      set_entry(dpid_first, make_entry(1'b0, 1'b0, 1'b0, 5'(HOLD_UP_EGRESS), 18'(rng.next())));
      dropped_up = cycle;
      set_entry(dpid_first_down, make_entry(1'b0, 1'b0, 1'b1, 5'(HOLD_DOWN_EGRESS), 18'(rng.next())));
      dropped = cycle;
      for (int msg_class = 0; msg_class < 4; msg_class++) begin
        tag_k1[msg_class] = push_watched(streamer, dpid_lane2, msg_class, 1'b0);
        tag_k2[msg_class] = push_watched(waiter, dpid_lane1, msg_class, 1'b1);
      end
      wait_cycles(30);
      for (int msg_class = 0; msg_class < 4; msg_class++) begin
        xb.give(counter_of(HOLD_UP_EGRESS, msg_class, 0), 1);
        xb.give(counter_of(HOLD_DOWN_EGRESS, msg_class, 1), 1);
      end
      for (int msg_class = 0; msg_class < 4; msg_class++)
        while ((sb.watch[tag_k1[msg_class]] == 0 || sb.watch[tag_k2[msg_class]] == 0) && cycle < dropped + TIMEOUT_TAKE_MAX)
          wait_cycles(4);
      for (int msg_class = 0; msg_class < 4; msg_class++)
        for (int i = 0; i < 2; i++) begin
          int unsigned tag;
          int lane;
          longint unsigned since;
          tag = i == 0 ? tag_k1[msg_class] : tag_k2[msg_class];
          lane = i == 0 ? streamer : waiter;
          since = i == 0 ? dropped_up : dropped;
          if (sb.watch[tag] == 0)
            fail($sformatf("class %0d: lane %0d never took K%0d's credit after lane %0d's heads were dropped", msg_class,
                           lane, i + 1, holder));
          else if (sb.watch[tag] < since + 200)
            fail($sformatf("class %0d, %s first: lane %0d took K%0d's last credit %0d cycles after lane %0d's head was dropped, so lane %0d lost its hold",
                           msg_class, down_first ? "K2" : "K1", lane, i + 1, sb.watch[tag] - since, holder, holder));
        end
      settle(600);
    end
    if (error_count == errors)
      note($sformatf("lane %0d kept both counters of every class with either reserved first, and the other lanes waited for its timeout",
                     holder));

    errors = error_count;
    for (int offset = -1; offset <= 1; offset++) begin
      int unsigned tag_first;
      int unsigned tag_first_down;
      int unsigned tag_down;
      int unsigned tags [2];
      int first;
      set_entry(dpid_first, direct_entry(HOLD_UP_EGRESS, 1'b0));
      set_entry(dpid_first_down, direct_entry(HOLD_DOWN_EGRESS, 1'b1));

      // reserve both counters with slots in hand, drop both heads and take the slots away
      tag_first = push_watched(holder, dpid_first, CLASS_NDR, 1'b0);
      wait_cycles(1);
      tag_first_down = push_watched(holder, dpid_first_down, CLASS_NDR, 1'b1);
      wait_cycles(40);
      set_entry(dpid_first, make_entry(1'b0, 1'b0, 1'b0, 5'(HOLD_UP_EGRESS), 18'(rng.next())));
      set_entry(dpid_first_down, make_entry(1'b0, 1'b0, 1'b1, 5'(HOLD_DOWN_EGRESS), 18'(rng.next())));
      wait_cycles(30);
      spend_slots(holder, dpid_open);
      xb.give(k1, 1);
      wait_cycles(10);

      // the fresh K1 head meets the waiter's first miss on K2
      push_pair(offset, holder, dpid_up, 1'b0, waiter, dpid_lane1, 1'b1, CLASS_NDR, tags[0], tags[1]);
      wait_cycles(12);
      xb.grant_percent[holder] = 100;
      while (xb.slots[holder] < 2) wait_cycles(1);
      xb.give(k2, 1);
      tag_down = push_watched(holder, dpid_down, CLASS_NDR, 1'b1);

      // the holder keeps K1 and K2
      wait_launch(tags[0], 200);
      if (sb.watch[tags[0]] == 0) fail($sformatf("offset %0d: lane %0d's K1 head never took K1's credit", offset, holder));
      wait_launch(tag_down, 200);
      if (sb.watch[tag_down] == 0)
        fail($sformatf("offset %0d: lane %0d's down-VC head never took the first credit of K2, which its lane held", offset,
                       holder));
      if (sb.watch[tags[1]] != 0)
        fail($sformatf("offset %0d: lane %0d took the first credit of K2, but lane %0d held K2 through its down-VC slot",
                       offset, waiter, holder));
      xb.give(k2, 1);
      wait_launch(tags[1], 200);
      if (sb.watch[tags[1]] == 0) fail($sformatf("offset %0d: lane %0d never took the second credit of K2", offset, waiter));
      else note($sformatf("offset %0d: lane %0d launched on K1 at %0d and on K2 at %0d, lane %0d on K2 at %0d", offset,
                          holder, sb.watch[tags[0]], sb.watch[tag_down], waiter, sb.watch[tags[1]]));
      // a dropped header leaves the scoreboard when the next one of its sub-queue launches
      if ((sb.watch[tags[0]] != 0 && sb.by_tag.exists(tag_first)) || (sb.watch[tag_down] != 0 && sb.by_tag.exists(tag_first_down)))
        fail($sformatf("offset %0d: lane %0d's first headers were not dropped", offset, holder));
      settle(600);
    end
    if (error_count == errors) note($sformatf("lane %0d kept both counters at each meeting", holder));

    note($sformatf("lanes %0d and %0d stream to K1, lanes %0d and %0d to K2", holder, streamer, holder, waiter));
    vc_of_dpid[dpid_up] = 0;
    vc_of_dpid[dpid_down] = 1;
    class_of_dpid[dpid_up] = CLASS_NDR;
    class_of_dpid[dpid_down] = CLASS_NDR;
    class_of_dpid[dpid_lane1] = CLASS_NDR;
    class_of_dpid[dpid_lane2] = CLASS_NDR;
    gen_dpid[holder] = '{dpid_up, dpid_down};
    gen_dpid[waiter] = '{dpid_lane1};
    gen_dpid[streamer] = '{dpid_lane2};
    gen_vc_mode[waiter] = VC_DOWN;
    gen_vc_mode[streamer] = VC_UP;
    logs[0] = xb.log_start(k1);
    logs[1] = xb.log_start(k2);
    gen_on[holder] = 1;
    gen_on[waiter] = 1;
    gen_on[streamer] = 1;
    wait_cycles(100);
    start[0] = xb.spent[k1];
    start[1] = xb.spent[k2];
    fork
      share_feed(k1, bursts, 150, 200, 1, given[0], slowest[0]);
      share_feed(k2, bursts, 150, 200, 1, given[1], slowest[1]);
    join
    traffic_off();
    discard_unsent();
    xb.log_stop(k1);
    xb.log_stop(k2);
    share_judge(logs[0], '{holder, streamer}, given[0], int'(xb.spent[k1] - start[0]), slowest[0], 1'b1, 1'b0);
    share_judge(logs[1], '{holder, waiter}, given[1], int'(xb.spent[k2] - start[1]), slowest[1], 1'b1, 1'b0);
    xb.give(k1, sb.queued_for(holder, k1) + sb.queued_for(streamer, k1));
    xb.give(k2, sb.queued_for(holder, k2) + sb.queued_for(waiter, k2));
    settle(3000);
    vc_of_dpid.delete();
    drain(3000);
    check_credits_full();
  endtask

  // Lane 0 streams ten credits of each counter, and the other lanes six, to keep the run short.
  task automatic two_counters_every_lane(inout int used[int]);
    share_reset();
    for (int holder = 0; holder < PORTS; holder++) test_two_counters(holder, holder == 0 ? 10 : 6, used);
    $display("FIGURE two_counters_lost_credits %0d", share_lost_max);
  endtask

  // Lane 0's head holds K5, whose egress is down, and keeps missing, while lane 1's head waits for
  // K5 and lanes 2 and 3 wait for K6. A table write then moves lane 1's head to K6. Its slot
  // follows the head, so from its next miss on it waits for K6, and each other lane takes K6's last
  // credit at most once before lane 1 holds it.
  task automatic test_moved_head(inout int used[int]);
    int k5;
    int k6;
    int dpid_parked;
    int dpid_moved;
    int dpid_stream [2];
    int unsigned tag_parked;
    cycle_limit = cycle + 10000;
    k5 = counter_of(PARKED_EGRESS, CLASS_RWD, 0);
    k6 = counter_of(MOVED_EGRESS, CLASS_RWD, 0);
    note($sformatf("lane 0 holds egress %0d, which is down, lane 1 waits for it, and lanes 2 and 3 stream to egress %0d",
                   PARKED_EGRESS, MOVED_EGRESS));
    dpid_parked = fresh_dpid(0, used);
    set_entry(dpid_parked, direct_entry(PARKED_EGRESS, 1'b0));
    dpid_moved = fresh_dpid(2, used);
    set_entry(dpid_moved, direct_entry(PARKED_EGRESS, 1'b0));
    class_of_dpid[dpid_moved] = CLASS_RWD;
    foreach (dpid_stream[i]) begin
      dpid_stream[i] = fresh_dpid(4 + 2 * i, used);
      set_entry(dpid_stream[i], direct_entry(MOVED_EGRESS, 1'b0));
      class_of_dpid[dpid_stream[i]] = CLASS_RWD;
      gen_dpid[2 + i] = '{dpid_stream[i]};
      gen_vc_mode[2 + i] = VC_UP;
    end
    wait_advertised();

    tag_parked = push_watched(0, dpid_parked, CLASS_RWD, 1'b0);
    wait_cycles(40);
    gen_dpid[1] = '{dpid_moved};
    gen_vc_mode[1] = VC_UP;
    gen_on[1] = 1;
    gen_on[2] = 1;
    gen_on[3] = 1;
    wait_cycles(200);
    note($sformatf("lane 1's entry moves from egress %0d to egress %0d", PARKED_EGRESS, MOVED_EGRESS));
    set_entry(dpid_moved, direct_entry(MOVED_EGRESS, 1'b0));
    share_reset();
    share_counter(k6, '{1, 2, 3}, 12, 150, 200, 1, 1'b1, 1'b0);
    if (sb.watch[tag_parked] != 0) fail("lane 0's head launched although its egress returned no credit");
    xb.give(k5, 1);
    share_finish(k6, '{1, 2, 3});
    $display("FIGURE moved_head_lost_credits %0d", share_lost_max);
    drain(3000);
    check_credits_full();
  endtask

  // Lane 2 holds the counter, with the header that reserved it dropped, and has no crossbar slot.
  // Its fresh head finds the counter's one credit, so it misses its slot, at the check where lane
  // 3 first misses on the counter. Lane 3
  // counts as waiting there and receives the reservation, and lane 2 gets its slots back before
  // both retry, so lane 3 must take the credit. Lane 3's header also comes one cycle before,
  // where it waits already, and one cycle after, where lane 2 still holds and takes the credit
  // itself. In the last case a second credit comes before the retry, and lane 3 must then launch
  // no later than lane 2.
  task automatic test_slot_miss_waiter(inout int used[int]);
    int counter;
    int dpid_first;
    int dpid_holder;
    int dpid_waiter;
    int dpid_open;
    int offsets [4];
    int unsigned errors;
    cycle_limit = cycle + 8000;
    counter = counter_of(MEET_EGRESS, CLASS_DRS, 0);
    offsets = '{-1, 0, 1, 0};
    errors = error_count;
    note($sformatf("lane 2 misses its crossbar slot on egress %0d where lane 3 first misses on it", MEET_EGRESS));
    dpid_first = fresh_dpid(4, used);
    dpid_holder = fresh_dpid(4, used);
    set_entry(dpid_holder, direct_entry(MEET_EGRESS, 1'b0));
    dpid_waiter = fresh_dpid(6, used);
    set_entry(dpid_waiter, direct_entry(MEET_EGRESS, 1'b0));
    dpid_open = fresh_dpid(5, used);
    set_entry(dpid_open, direct_entry(7, 1'b0));
    wait_advertised();

    foreach (offsets[t]) begin
      int unsigned tag_first;
      int unsigned tags [2];
      longint unsigned accepted [2];
      int expected;
      int first;
      string what;
      set_entry(dpid_first, direct_entry(MEET_EGRESS, 1'b0));

      // reserve with slots in hand, drop the first head and take the slots away
      tag_first = push_watched(2, dpid_first, CLASS_DRS, 1'b0);
      wait_cycles(40);
      set_entry(dpid_first, make_entry(1'b0, 1'b0, 1'b0, 5'(MEET_EGRESS), 18'(rng.next())));
      wait_cycles(30);
      spend_slots(2, dpid_open);
      xb.give(counter, 1);
      wait_cycles(10);

      push_pair(offsets[t], 2, dpid_holder, 1'b0, 3, dpid_waiter, 1'b0, CLASS_DRS, tags[0], tags[1]);
      foreach (tags[i]) accepted[i] = sb.by_tag.exists(tags[i]) ? sb.by_tag[tags[i]].accepted : cycle;
      wait_cycles(12);
      xb.grant_percent[2] = 100;
      if (t == 3) xb.give(counter, 1);
      first_launch('{tags[1], tags[0]}, 200, first);
      expected = offsets[t] <= 0 ? 0 : 1;
      what = $sformatf("offset %0d", offsets[t]);
      if (t == 3) what = {what, " with a second credit"};
      if (first < 0) fail($sformatf("%s: neither lane took the counter's credit", what));
      else if (first != expected)
        fail($sformatf("%s: lane %0d took the credit first, but the reservation belonged to lane %0d", what,
                       first == 0 ? 3 : 2, expected == 0 ? 3 : 2));
      if (t != 3) xb.give(counter, 1);
      wait_launch(tags[0], 200);
      wait_launch(tags[1], 200);
      if (sb.watch[tags[0]] == 0 || sb.watch[tags[1]] == 0) fail($sformatf("%s: the second credit was not taken", what));
      else note($sformatf("%s: lane 2 launched %0d cycles after its acceptance, lane 3 %0d", what,
                          sb.watch[tags[0]] - accepted[0], sb.watch[tags[1]] - accepted[1]));
      if (sb.watch[tags[0]] != 0 && sb.by_tag.exists(tag_first))
        fail($sformatf("offset %0d: lane 2's first header was not dropped", offsets[t]));
      settle(600);
    end
    if (error_count == errors) note("every credit went to the lane that held the counter");
    drain(3000);
    check_credits_full();
  endtask

  // DPIDs of the meetings, each lane's in its own bank: the holder's first header, every lane's
  // header to the meeting counter and to the other counter of its class
  int meet_first [PORTS];
  int meet_dpid [PORTS];
  int decoy_dpid [PORTS];

  // One meeting on K, the down-VC counter of MEET_DOWN_EGRESS in the class. The holder reserves K
  // on its arrival VC, with the header that reserved it dropped, and has no crossbar slot. Its
  // fresh head, on the same VC, finds K's one credit and misses its slot at the check where each
  // of the listed lanes first misses, on K where on_counter is set and else on the class's counter
  // of DECOY_EGRESS. A lane that first misses on K there counts as waiting and receives the
  // reservation, so it must take the credit first. Lanes that first miss on another counter do
  // not wait for K, so the holder restarts its timer and keeps K. The late lane then asks for K
  // from its other sub-queue four cycles after the others, before the holder retries, and must
  // launch after it.
  task automatic meet_holder(input int holder, input bit vc, input int msg_class, input int lanes[$], input bit lanes_vc,
                             input bit on_counter, input int late, input int dpid_open, output string result);
    int counter;
    int decoy;
    int unsigned tag_first;
    int unsigned tag_holder;
    int unsigned tag_late;
    int unsigned tags[$];
    int first;
    longint unsigned accepted;
    string what;
    counter = counter_of(MEET_DOWN_EGRESS, msg_class, 1);
    decoy = counter_of(DECOY_EGRESS, msg_class, 1);
    what = $sformatf("class %0d, lane %0d holding on arrival VC %0d", msg_class, holder, vc);
    set_entry(meet_first[holder], direct_entry(MEET_DOWN_EGRESS, 1'b1));

    // reserve with slots in hand, drop the first head and take the slots away
    tag_first = push_watched(holder, meet_first[holder], msg_class, vc);
    wait_cycles(40);
    set_entry(meet_first[holder], make_entry(1'b0, 1'b0, 1'b1, 5'(MEET_DOWN_EGRESS), 18'(rng.next())));
    wait_cycles(30);
    spend_slots(holder, dpid_open);
    xb.give(counter, 1);
    wait_cycles(10);

    // the fresh head and the first misses in one cycle
    tag_holder = push_watched(holder, meet_dpid[holder], msg_class, vc);
    foreach (lanes[i]) tags.push_back(push_watched(lanes[i], on_counter ? meet_dpid[lanes[i]] : decoy_dpid[lanes[i]],
                                                   msg_class, lanes_vc));
    if (!on_counter) begin
      wait_cycles(4);
      tag_late = push_watched(late, meet_dpid[late], msg_class, !lanes_vc);
    end
    wait_cycles(2);
    accepted = sb.by_tag.exists(tag_holder) ? sb.by_tag[tag_holder].accepted : 0;
    foreach (tags[i])
      if (accepted == 0 || !sb.by_tag.exists(tags[i]) || sb.by_tag[tags[i]].accepted != accepted)
        fail($sformatf("bench: %s: lane %0d's header was not accepted in the holder's cycle", what, lanes[i]));
    if (!on_counter && (!sb.by_tag.exists(tag_late) || sb.by_tag[tag_late].accepted != accepted + 4))
      fail($sformatf("bench: %s: lane %0d's late header was not accepted four cycles after the holder's", what, late));
    wait_cycles(on_counter ? 12 : 8);
    xb.grant_percent[holder] = 100;

    if (on_counter) begin
      first_launch('{tags[0], tag_holder}, 200, first);
      what = {what, $sformatf(", lane %0d first missing on arrival VC %0d", lanes[0], lanes_vc)};
      if (first < 0) fail($sformatf("%s: neither lane took K's credit", what));
      else if (first != 0)
        fail($sformatf("%s: the holder took K's credit, but its slot miss should have passed K to lane %0d", what,
                       lanes[0]));
      xb.give(counter, 1);
      wait_launch(tag_holder, 200);
      wait_launch(tags[0], 200);
      if (sb.watch[tag_holder] == 0 || sb.watch[tags[0]] == 0) fail($sformatf("%s: K's second credit was not taken", what));
    end
    else begin
      first_launch('{tag_holder, tag_late}, 200, first);
      what = {what, $sformatf(", lanes first missing elsewhere on arrival VC %0d, lane %0d late", lanes_vc, late)};
      if (first < 0) fail($sformatf("%s: neither lane took K's credit", what));
      else if (first != 0)
        fail($sformatf("%s: lane %0d took K's last credit, but the holder had nobody waiting at its slot miss and kept K",
                       what, late));
      xb.give(counter, 1);
      wait_launch(tag_holder, 200);
      wait_launch(tag_late, 200);
      if (sb.watch[tag_holder] == 0 || sb.watch[tag_late] == 0) fail($sformatf("%s: K's second credit was not taken", what));
      xb.give(decoy, lanes.size());
      foreach (tags[i]) wait_launch(tags[i], 200);
      foreach (tags[i])
        if (sb.watch[tags[i]] == 0) fail($sformatf("%s: lane %0d never took its credit of the other counter", what, lanes[i]));
    end
    if (sb.watch[tag_holder] != 0 && sb.by_tag.exists(tag_first))
      fail($sformatf("%s: the holder's first header was not dropped", what));
    result = first == 0 ? "held" : "passed";
    settle(600);
  endtask

  // Every lane holds K on either arrival VC and misses its crossbar slot, once at the check of
  // each other lane's first miss on K, and once in every class and for either arrival VC of the
  // other lanes, at the check where all three first miss on another counter.
  task automatic test_meeting_lanes(inout int used[int]);
    int dpid_open;
    int unsigned errors;
    int cases;
    cycle_limit = cycle + 40000;
    note($sformatf("every lane holds egress %0d and misses its crossbar slot where other lanes first miss",
                   MEET_DOWN_EGRESS));
    foreach (meet_dpid[l]) begin
      meet_first[l] = fresh_dpid(2 * l, used);
      meet_dpid[l] = fresh_dpid(2 * l, used);
      set_entry(meet_dpid[l], direct_entry(MEET_DOWN_EGRESS, 1'b1));
      decoy_dpid[l] = fresh_dpid(2 * l + 1, used);
      set_entry(decoy_dpid[l], direct_entry(DECOY_EGRESS, 1'b1));
    end
    dpid_open = fresh_dpid(1, used);
    set_entry(dpid_open, direct_entry(7, 1'b0));
    wait_advertised();
    errors = error_count;
    cases = 0;
    for (int holder = 0; holder < PORTS; holder++)
      for (int vc = 0; vc < 2; vc++) begin
        int others[$];
        string result;
        for (int step = 1; step < PORTS; step++) others.push_back((holder + step) % PORTS);

        // one lane first misses on K
        foreach (others[i]) begin
          meet_holder(holder, 1'(vc), (holder + i + vc) % 4, '{others[i]}, 1'((holder + i) % 2), 1'b1, 0, dpid_open,
                      result);
          cases++;
        end

        // three lanes first miss elsewhere
        for (int msg_class = 0; msg_class < 4; msg_class++)
          for (int lanes_vc = 0; lanes_vc < 2; lanes_vc++) begin
            meet_holder(holder, 1'(vc), msg_class, others, 1'(lanes_vc), 1'b0, others[(msg_class + lanes_vc) % 3],
                        dpid_open, result);
            cases++;
          end
      end
    if (error_count == errors)
      note($sformatf("%0d meetings: a lane that first missed on K at the holder's slot miss took K's credit first, and a holder met by first misses on other counters kept K",
                     cases));
    drain(3000);
    check_credits_full();
  endtask

  // Whether a port holds every credit of its up-VC sub-queues, so that none of them has a head.
  function automatic bit up_queues_empty(input int lane);
    for (int msg_class = 0; msg_class < 4; msg_class++)
      if (pc[lane].credits[2 * msg_class] != QUEUE_DEPTH) return 0;
    return 1;
  endfunction

  // Two lanes at a time hold K1, the up-VC counter of their DROPPED_UP_EGRESS in every class, and
  // their up-VC heads are then dropped, so that the holds stay with nobody asking. Each holder's
  // down-VC heads then first miss on K2, the down-VC counter of its DROPPED_DOWN_EGRESS in the same
  // class, and take a place in the down-VC slots. The next lane in rotation then asks for K1, which
  // gets one credit. The holder still holds K1, so the asking lane may take the credit only when the
  // hold times out, 257 to 512 cycles after the up-VC head's last miss. A miss matched to the wrong
  // slot of its class would move K1's slot to K2 and hand over the credit at once.
  task automatic test_dropped_head(inout int used[int]);
    int dpid_up [PORTS];
    int dpid_down [PORTS];
    int dpid_ask [PORTS];
    int unsigned errors;
    cycle_limit = cycle + 6000;
    note("holders of a counter whose up-VC heads were dropped see their down-VC heads first miss on another counter");
    for (int holder = 0; holder < PORTS; holder++) begin
      int pair;
      pair = holder / 2;
      dpid_up[holder] = fresh_dpid(2 * holder, used);
      set_entry(dpid_up[holder], direct_entry(DROPPED_UP_EGRESS[pair], 1'b0));
      dpid_down[holder] = fresh_dpid(2 * holder + 1, used);
      set_entry(dpid_down[holder], direct_entry(DROPPED_DOWN_EGRESS[pair], 1'b1));
      dpid_ask[holder] = fresh_dpid(2 * ((holder + 1) % PORTS), used);
      set_entry(dpid_ask[holder], direct_entry(DROPPED_UP_EGRESS[pair], 1'b0));
    end
    wait_advertised();
    errors = error_count;

    for (int round = 0; round < 2; round++) begin
      int holders [2];
      int unsigned tag_down [2][4];
      int unsigned tag_ask [2][4];
      longint unsigned dropped [2];
      int waited;
      int earliest;
      int latest;
      holders = '{round, round + 2};

      // reserve K1 in every class, then drop the up-VC heads
      foreach (holders[h])
        for (int msg_class = 0; msg_class < 4; msg_class++)
          void'(push_watched(holders[h], dpid_up[holders[h]], msg_class, 1'b0));
      wait_cycles(40);
      foreach (holders[h]) begin
        set_entry(dpid_up[holders[h]], make_entry(1'b0, 1'b0, 1'b0, 5'(DROPPED_UP_EGRESS[holders[h] / 2]),
                                                  18'(rng.next())));
        dropped[h] = cycle;
      end

      // Wait for the upstream credits of the dropped heads, so that no up-VC miss follows.
      waited = 0;
      while (waited < 200 && !(up_queues_empty(holders[0]) && up_queues_empty(holders[1]))) begin
        wait_cycles(1);
        waited++;
      end
      if (waited >= 200) fail($sformatf("lanes %0d and %0d: the up-VC heads were not dropped within 200 cycles",
                                        holders[0], holders[1]));
      wait_cycles(4);

      // let the down-VC heads first miss on K2
      foreach (holders[h])
        for (int msg_class = 0; msg_class < 4; msg_class++)
          tag_down[h][msg_class] = push_watched(holders[h], dpid_down[holders[h]], msg_class, 1'b1);
      wait_cycles(20);

      // give K1 one credit and let the next lane ask for it
      foreach (holders[h])
        for (int msg_class = 0; msg_class < 4; msg_class++)
          xb.give(counter_of(DROPPED_UP_EGRESS[holders[h] / 2], msg_class, 0), 1);
      wait_cycles(10);
      foreach (holders[h])
        for (int msg_class = 0; msg_class < 4; msg_class++)
          tag_ask[h][msg_class] = push_watched((holders[h] + 1) % PORTS, dpid_ask[holders[h]], msg_class, 1'b0);
      note($sformatf("lanes %0d and %0d ask for K1 %0d and %0d cycles after the up-VC heads of lanes %0d and %0d were dropped",
                     (holders[0] + 1) % PORTS, (holders[1] + 1) % PORTS, cycle - dropped[0], cycle - dropped[1],
                     holders[0], holders[1]));
      foreach (holders[h])
        for (int msg_class = 0; msg_class < 4; msg_class++)
          while (sb.watch[tag_ask[h][msg_class]] == 0 && cycle < dropped[h] + TIMEOUT_TAKE_MAX) wait_cycles(4);

      // check that each hold of K1 lasted until its timeout
      earliest = TIMEOUT_TAKE_MAX;
      latest = 0;
      foreach (holders[h])
        for (int msg_class = 0; msg_class < 4; msg_class++) begin
          int unsigned tag;
          int asking;
          tag = tag_ask[h][msg_class];
          asking = (holders[h] + 1) % PORTS;
          if (sb.watch[tag] == 0)
            fail($sformatf("class %0d: lane %0d never took K1's credit after lane %0d's up-VC head was dropped", msg_class,
                           asking, holders[h]));
          else begin
            if (sb.watch[tag] < dropped[h] + 200)
              fail($sformatf("class %0d: lane %0d took K1's last credit %0d cycles after lane %0d's up-VC head was dropped, so lane %0d lost its hold of K1 at its down-VC head's first miss on K2",
                             msg_class, asking, sb.watch[tag] - dropped[h], holders[h], holders[h]));
            if (int'(sb.watch[tag] - dropped[h]) < earliest) earliest = int'(sb.watch[tag] - dropped[h]);
            if (int'(sb.watch[tag] - dropped[h]) > latest) latest = int'(sb.watch[tag] - dropped[h]);
          end
        end
      note($sformatf("lanes %0d and %0d took K1's credits %0d to %0d cycles after the drops", (holders[0] + 1) % PORTS,
                     (holders[1] + 1) % PORTS, earliest, latest));

      // give K2 to the down-VC heads
      foreach (holders[h])
        for (int msg_class = 0; msg_class < 4; msg_class++)
          xb.give(counter_of(DROPPED_DOWN_EGRESS[holders[h] / 2], msg_class, 1), 1);
      foreach (holders[h])
        for (int msg_class = 0; msg_class < 4; msg_class++) wait_launch(tag_down[h][msg_class], 200);
      foreach (holders[h])
        for (int msg_class = 0; msg_class < 4; msg_class++)
          if (sb.watch[tag_down[h][msg_class]] == 0)
            fail($sformatf("class %0d: lane %0d's down-VC head never took K2's credit", msg_class, holders[h]));
      settle(600);
    end
    if (error_count == errors)
      note("every holder kept K1 after its up-VC head was dropped and its down-VC head first missed on K2");
    drain(3000);
    check_credits_full();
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
                       "core_reset_replay", "mgmt_reset_short", "reservation_timeout", "xbar_one_slot", "mgmt_ratio",
                       "slotless_holder", "burst_returns", "blocked_class", "slow_egress", "shared_subqueues",
                       "two_counters", "moved_head", "slot_miss_waiter", "down_turns", "meeting_lanes", "dropped_head"})) begin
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
      test_core_reset_replay();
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
      test_mgmt_reset_ratio();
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
      shared_counters(held);
      bring_up_holding(held);
      test_reservation_timeout(used);
      test_xbar_one_slot(used);
      test_slotless_holder(used);
      test_burst_returns(used);
      test_blocked_class(used);
      test_slow_egress(used);
      test_shared_subqueues(used);
      two_counters_every_lane(used);
      test_moved_head(used);
      test_slot_miss_waiter(used);
      test_meeting_lanes(used);
      test_dropped_head(used);
      end_run();
    end
  end

  initial begin
    #1;
    if (test == "mgmt_ratio") begin
      test_mgmt_ratio();
      end_run();
    end
  end

  // The names of the phases run one phase alone, from its own bring-up.

  initial begin
    int none[$];
    int used[int];
    #1;
    if (test == "down_turns") begin
      cycle_limit = 40000;
      bring_up_holding(none);
      restart_without_credits();
      down_turns(used);
      end_run();
    end
  end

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
    #1;
    if (test == "core_reset_replay") begin
      bring_up_holding(none);
      test_core_reset_replay();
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
      shared_counters(held);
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
      shared_counters(held);
      bring_up_holding(held);
      test_xbar_one_slot(used);
      end_run();
    end
  end

  initial begin
    int used[int];
    int held[$];
    #1;
    if (test inside {"slotless_holder", "burst_returns", "blocked_class", "slow_egress", "shared_subqueues",
                     "two_counters", "moved_head", "slot_miss_waiter", "meeting_lanes", "dropped_head"}) begin
      cycle_limit = 40000;
      shared_counters(held);
      bring_up_holding(held);
      if (test == "slotless_holder") test_slotless_holder(used);
      if (test == "burst_returns") test_burst_returns(used);
      if (test == "blocked_class") test_blocked_class(used);
      if (test == "slow_egress") test_slow_egress(used);
      if (test == "shared_subqueues") test_shared_subqueues(used);
      if (test == "two_counters") two_counters_every_lane(used);
      if (test == "moved_head") test_moved_head(used);
      if (test == "slot_miss_waiter") test_slot_miss_waiter(used);
      if (test == "meeting_lanes") test_meeting_lanes(used);
      if (test == "dropped_head") test_dropped_head(used);
      end_run();
    end
  end

endmodule
