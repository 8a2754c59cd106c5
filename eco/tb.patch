diff --git a/model/pbr_model_pkg.sv b/model/pbr_model_pkg.sv
index 6d0ee7b..c733a6d 100644
--- a/model/pbr_model_pkg.sv
+++ b/model/pbr_model_pkg.sv
@@ -55,6 +55,11 @@ package pbr_model_pkg;
 
   localparam logic [31:0] ID_VALUE = 32'h5042_5201;
 
+  // register-port timing
+  localparam real MGMT_PERIOD_NS = 4.0;
+  localparam int RESET_SYNC_CYCLES = 3;
+  localparam int MGMT_ACCESS_CYCLES = 24;
+
   // codeword positions of data bits 0 to 25
   localparam int DATA_POSITION [26] = '{
     3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18,
@@ -106,6 +111,35 @@ package pbr_model_pkg;
     return int'(dpid[2:0]);
   endfunction
 
+  // register-port handshake
+
+  // clk_mgmt edges that hold a number of clk_core cycles
+  function automatic int mgmt_edges(input real core_ns, input real core_cycles);
+    return int'($ceil(core_cycles * core_ns / MGMT_PERIOD_NS));
+  endfunction
+
+  // The core lowers its done at the third clk_core edge after the clk_mgmt edge that samples
+  // mgmt_req low, or at the fourth when its register clock had stopped, so 2P to 4P later.
+  // mgmt_ack falls at the third clk_mgmt edge after that.
+  function automatic int ack_fall_min(input real core_ns);
+    return int'($floor(2.0 * core_ns / MGMT_PERIOD_NS)) + 3;
+  endfunction
+
+  function automatic int ack_fall_max(input real core_ns);
+    return int'($floor(4.0 * core_ns / MGMT_PERIOD_NS)) + 3;
+  endfunction
+
+  // Request register, three clk_core edges into the core, the access (a read-modify-write whose
+  // two bank cycles each wait at most 8 cycles), then the done synchronizer and mgmt_ack.
+  function automatic int ack_rise_max(input real core_ns);
+    return 1 + mgmt_edges(core_ns, 3 + MGMT_ACCESS_CYCLES) + 3;
+  endfunction
+
+  // A core reset from its pin to the end of the clear.
+  function automatic int core_reset_edges(input real core_ns, input int pin_cycles);
+    return mgmt_edges(core_ns, pin_cycles + 2 * RESET_SYNC_CYCLES + CLEAR_CYCLES);
+  endfunction
+
   // DRT entries
 
   function automatic logic [25:0] make_entry(input logic valid, input logic group, input logic down,
@@ -293,6 +327,52 @@ package pbr_model_pkg;
       pending = 1'b0;
     endfunction
 
+    // What a read returns after a write, without applying it.
+    function logic [31:0] written_value(input int addr, input logic [31:0] data);
+      logic [31:0] value;
+      if (!writable(addr)) begin
+        void'(read(addr, value));
+        return value;
+      end
+      if (addr == REG_ECC_DIAG) return data;
+      if (addr < REG_DROP_HBR) return {20'b0, data[11:0]};
+      if (addr <= REG_ECC_CORRECTED) return '0;
+      if (addr < REG_RGT_COUNT) return {19'b0, data[12:0]};
+      if (addr < REG_RGT_MEMBER) return {28'b0, data[3:0] > 8 ? 4'd8 : data[3:0]};
+      if (addr < REG_DRT) return {27'b0, data[4:0]};
+      return secded_encode(data[25:0]) ^ ecc_diag;
+    endfunction
+
+    // Set a register to a value read back from the block. A DRT entry takes the codeword as read.
+    function void store(input int addr, input logic [31:0] value);
+      if (!writable(addr)) return;
+      if (addr == REG_ECC_DIAG) ecc_diag = value;
+      else if (addr < REG_DROP_HBR) port_pid[addr - REG_PORT_PID] = value[11:0];
+      else if (addr < REG_DROP_FIRST) drop_count[addr - REG_DROP_HBR + 1] = value[15:0];
+      else if (addr == REG_DROP_FIRST) drop_first = value;
+      else if (addr == REG_ECC_CORRECTED) ecc_corrected = value[15:0];
+      else if (addr < REG_RGT_COUNT) begin
+        int index;
+        index = addr - REG_HBR_MAP;
+        hbr_map[index / HBR_KEYS][index % HBR_KEYS] = value[12:0];
+      end
+      else if (addr < REG_RGT_MEMBER) rgt_count[addr - REG_RGT_COUNT] = value[3:0];
+      else if (addr < REG_DRT) begin
+        int index;
+        index = addr - REG_RGT_MEMBER;
+        rgt_member[index / GROUP_MEMBERS][index % GROUP_MEMBERS] = value[4:0];
+      end
+      else drt[addr - REG_DRT] = value;
+    endfunction
+
+    // Take back a pending write that the block did not perform. A DRT write that used
+    // ECC_DIAG does not get its mask back.
+    function void revert_write();
+      if (!pending) return;
+      store(pending_addr, pending_old);
+      pending = 1'b0;
+    endfunction
+
     // table views, old or new while a write is pending
 
     function logic [31:0] drt_word(input logic [11:0] dpid, input bit use_old);
diff --git a/tb/didim_pbr_tb.sv b/tb/didim_pbr_tb.sv
index e41d0e0..83e667e 100644
--- a/tb/didim_pbr_tb.sv
+++ b/tb/didim_pbr_tb.sv
@@ -212,6 +212,21 @@ module didim_pbr_tb;
     mgmt_reset_last = rst_mgmt_n;
   end
 
+  // The port's registers clear at the third clk_mgmt edge after rst_mgmt_n falls and stay clear
+  // until the synchronized reset falls, two edges after the pin rises. So every edge whose second
+  // predecessor saw the pin low leaves mgmt_ack, mgmt_rdata and mgmt_err low.
+  logic [1:0] mgmt_pin_seen;
+
+  always @(posedge clk_mgmt) begin
+    logic held;
+    held = mgmt_pin_seen[1] === 1'b0;
+    mgmt_pin_seen = {mgmt_pin_seen[0], rst_mgmt_n};
+    #1.5;
+    if (monitor_on && held && (mgmt_ack !== 1'b0 || mgmt_rdata !== '0 || mgmt_err !== 1'b0))
+      fail($sformatf("mgmt_ack %b, mgmt_rdata %h, mgmt_err %b while rst_mgmt_n holds the port in reset", mgmt_ack,
+                     mgmt_rdata, mgmt_err));
+  end
+
   function automatic void idle_inputs();
     pc_valid = '0;
     pc_vc = '0;
@@ -1891,6 +1906,7 @@ module didim_pbr_tb;
     logic [31:0] expected;
     int worst;
     int waited;
+    bit stale;
     longint unsigned busy_start;
     longint unsigned busy_cycle;
     cycle_limit = 40000;
@@ -1936,13 +1952,14 @@ module didim_pbr_tb;
       mgmt_req = 1'b0;
       mgmt_addr = 16'(rng.next());
       mgmt_wdata = rng.next();
-      for (int t = 0; t < 6; t++) begin
+      for (int t = 1; t <= 6; t++) begin
         mgmt_tick();
         if (t >= 3 && (mgmt_ack !== 1'b0 || mgmt_rdata !== '0 || mgmt_err !== 1'b0))
           fail("mgmt_ack, mgmt_rdata or mgmt_err is not low during rst_mgmt_n");
       end
       rst_mgmt_n = 1'b1;
       // the first request goes up in the first cycle after the reset
+      await_port_free(6, '0, 1'b0, "the DRT write", stale);
       #1.0;
       mgmt_we = round == 2;
       mgmt_addr = 16'(REG_DRT + probe);
@@ -2661,6 +2678,26 @@ module didim_pbr_tb;
     ack_was = mgmt_ack === 1'b1;
   endfunction
 
+  // After rst_mgmt_n the host raises its next request in the first clk_mgmt cycle in which mgmt_ack
+  // is low. Until the third edge after the pin fell the last access's acknowledge may still be high,
+  // with that access's result unchanged. low_edges counts the edges at which the pin was low.
+  task automatic await_port_free(input int low_edges, input logic [31:0] rdata, input bit err, input string what,
+                                 output bit stale);
+    int edges;
+    edges = low_edges;
+    stale = mgmt_ack === 1'b1;
+    while (mgmt_ack === 1'b1 && edges < 3) begin
+      if (mgmt_rdata !== rdata || mgmt_err !== err)
+        fail($sformatf("the acknowledge of %s, still high after rst_mgmt_n, carries %h err %b instead of its result %h err %b",
+                       what, mgmt_rdata, mgmt_err, rdata, err));
+      mgmt_tick();
+      edges++;
+    end
+    if (mgmt_ack !== 1'b0 || mgmt_rdata !== '0 || mgmt_err !== 1'b0)
+      fail($sformatf("mgmt_ack %b, mgmt_rdata %h, mgmt_err %b %0d clk_mgmt edges after rst_mgmt_n fell", mgmt_ack,
+                     mgmt_rdata, mgmt_err, edges));
+  endtask
+
   task automatic test_mgmt_reset_short(input int busy[$], input int spare[$]);
     real saved_period_ns;
     real slow_core_ns;
@@ -2678,6 +2715,9 @@ module didim_pbr_tb;
         bit idle;
         bit acked;
         bit ack_was;
+        bit stale;
+        logic [31:0] ack_rdata;
+        bit ack_err;
         string kind_text;
         string state_text;
         string start_text;
@@ -2714,10 +2754,14 @@ module didim_pbr_tb;
         end
         mgmt_req = 1'b1;
         acked = 0;
+        ack_rdata = '0;
+        ack_err = 1'b0;
         repeat (phase) begin
           mgmt_tick();
           if (mgmt_ack === 1'b1 && !acked) begin
             acked = 1;
+            ack_rdata = mgmt_rdata;
+            ack_err = mgmt_err;
             check_result(interrupted, mgmt_rdata, mgmt_err, "the access before rst_mgmt_n");
           end
         end
@@ -2730,19 +2774,26 @@ module didim_pbr_tb;
         for (int t = 1; t <= 2; t++) begin
           mgmt_tick();
           check_no_ack(t, ack_was);
+          if (mgmt_ack === 1'b1 && !acked) begin
+            acked = 1;
+            ack_rdata = mgmt_rdata;
+            ack_err = mgmt_err;
+            check_result(interrupted, mgmt_rdata, mgmt_err, "the access before rst_mgmt_n");
+          end
         end
         rst_mgmt_n = 1'b1;
 
-        // no acknowledge without a request, and none left from the reset after two more edges
+        // no acknowledge without a request, and none left from the reset after its third edge
         if (idle)
           for (int t = 1; t <= 12; t++) begin
             mgmt_tick();
             check_no_ack(t + 2, ack_was);
-            if (t >= 2 && mgmt_ack !== 1'b0)
+            if (mgmt_ack !== 1'b0)
               fail($sformatf("mgmt_ack is high %0d clk_mgmt cycles after rst_mgmt_n rose, with no request", t));
           end
 
         // the next access gets its own result, and an interrupted write has taken effect before it
+        await_port_free(idle ? 14 : 2, ack_rdata, ack_err, "the access before rst_mgmt_n", stale);
         raise_access(next, rdata, err, waited);
         check_result(next, rdata, err, "the first access after rst_mgmt_n");
         model.finish_write();
@@ -2751,7 +2802,9 @@ module didim_pbr_tb;
         lower_request("the first access after rst_mgmt_n");
         kind_text = write_first ? "write" : "read";
         state_text = acked ? "acknowledged" : "open";
-        start_text = idle ? "after 12 idle cycles" : "at once";
+        if (idle) start_text = "after 12 idle cycles";
+        else if (stale) start_text = "once the last mgmt_ack fell a cycle later";
+        else start_text = "at once";
         note($sformatf("rst_mgmt_n %0d cycles after a %s of %h rose (%s), next access %s, answered in %0d cycles, bank 5 at %0.2f",
                        phase, kind_text, interrupted.addr, state_text, start_text, waited,
                        real'(sb.lane_count[0] + sb.lane_count[1] - busy_start) / real'(cycle - busy_cycle)));
@@ -2793,6 +2846,884 @@ module didim_pbr_tb;
     check_counters();
   endtask
 
+  // mgmt_ratio run
+
+  // clk_core period of the run, and the page's figures for it in clk_mgmt edges
+  real core_ns;
+  int fall_min;
+  int fall_max;
+  int rise_max;
+  int reset_edges;
+
+  // low phases and answers measured outside resets, the low phases apart while a register-port
+  // reset has had no core reset after it
+  int fall_low;
+  int fall_high;
+  int fall_count;
+  int fall_outside;
+  int port_low;
+  int port_high;
+  int port_count;
+  int port_outside;
+  bit port_reset_seen;
+  int rise_low;
+  int rise_high;
+
+  // handshake monitor of the run
+  bit watch_on;
+  bit watch_answered;
+  int unsigned watch_answers;
+  logic [1:0] watch_req;
+  logic [2:0] watch_reset;
+  logic watch_ack;
+  logic [31:0] watch_rdata;
+  logic watch_err;
+
+  // values that no earlier write of the run used
+  int unsigned value_serial;
+
+  localparam int CUT_RAISED = 0;
+  localparam int CUT_WAITING = 1;
+  localparam int CUT_ACKNOWLEDGED = 2;
+  localparam int CUT_LOWERED = 3;
+  localparam int CUT_IDLE = 4;
+  localparam int CORE_PIN_CYCLES = 4;
+
+  typedef struct {
+    logic [31:0] rdata;
+    bit err;
+    int rise;
+    real phase;
+    bit reset_seen;
+    bit during_reset;
+    bit after_clear;
+  } answer_t;
+
+  // Done rises a whole number of clk_core cycles after the request register's edge, and each
+  // kind of access keeps the counts that fit all its acknowledges, give or take one cycle.
+  localparam int ACCESS_KINDS = 5;
+  localparam int DONE_CYCLES_MAX = 127;
+  logic [DONE_CYCLES_MAX:1] done_fits [ACCESS_KINDS];
+  logic [DONE_CYCLES_MAX:1] done_seen [ACCESS_KINDS];
+  int done_count [ACCESS_KINDS];
+  bit done_unfit;
+  real core_edge_last;
+
+  always @(posedge clk_core) core_edge_last = $realtime;
+
+  function automatic string cut_name(input int phase);
+    case (phase)
+      CUT_RAISED: return "one edge after the request rose";
+      CUT_WAITING: return "while the request waits for mgmt_ack";
+      CUT_ACKNOWLEDGED: return "while mgmt_ack is high";
+      CUT_LOWERED: return "after the request fell, mgmt_ack still high";
+      default: return "with the port idle";
+    endcase
+  endfunction
+
+  function automatic void ratio_fail(input string message);
+    fail($sformatf("%s (at %0.1f ns)", message, $realtime));
+  endfunction
+
+  // The request is registered at the pin, so an acknowledge may still rise at the edge after
+  // mgmt_req fell. Every rise must follow a request of its own, and the data and error must hold
+  // while mgmt_ack is high and read zero while it is low.
+  always @(posedge clk_mgmt) begin
+    #1.5;
+    if (watch_on) begin
+      if (mgmt_req === 1'b1 && watch_req[0] !== 1'b1) watch_answered = 0;
+      if (watch_reset == 3'b111 && rst_mgmt_n === 1'b1) begin
+        if (mgmt_ack === 1'b1 && watch_ack === 1'b0) begin
+          watch_answers++;
+          if (watch_req == 2'b00) ratio_fail("mgmt_ack rose with no request");
+          else if (watch_answered) ratio_fail("mgmt_ack rose a second time for one request");
+          watch_answered = 1;
+        end
+        if (mgmt_ack === 1'b1 && watch_ack === 1'b1 && (mgmt_rdata !== watch_rdata || mgmt_err !== watch_err))
+          ratio_fail($sformatf("mgmt_rdata or mgmt_err changed from %h %b to %h %b while mgmt_ack was high",
+                               watch_rdata, watch_err, mgmt_rdata, mgmt_err));
+        if (mgmt_ack === 1'b0 && (mgmt_rdata !== '0 || mgmt_err !== 1'b0))
+          ratio_fail($sformatf("mgmt_rdata %h mgmt_err %b while mgmt_ack is low", mgmt_rdata, mgmt_err));
+        if (mgmt_ack !== 1'b0 && mgmt_ack !== 1'b1) ratio_fail("mgmt_ack is unknown");
+      end
+    end
+    watch_req = {watch_req[0], mgmt_req};
+    watch_reset = {watch_reset[1:0], rst_mgmt_n};
+    watch_ack = mgmt_ack;
+    watch_rdata = mgmt_rdata;
+    watch_err = mgmt_err;
+  end
+
+  function automatic int unsigned fresh_value();
+    value_serial++;
+    return value_serial;
+  endfunction
+
+  function automatic reg_request_t pid_write(input int port);
+    logic [11:0] pid;
+    pid = 12'(fresh_value() * 97 + 5);
+    if (pid == '0) pid = 12'h5a5;
+    return '{ACCESS_WRITE, REG_PORT_PID + port, 32'(pid)};
+  endfunction
+
+  function automatic reg_request_t drt_write(input int dpid);
+    return '{ACCESS_WRITE, REG_DRT + dpid, {6'b0, make_entry(1'b1, 1'b0, 1'(fresh_value()), 5'(rng.below(EGRESS_PORTS)),
+                                                         18'(fresh_value()))}};
+  endfunction
+
+  function automatic string access_text(input reg_request_t request);
+    if (request.kind == ACCESS_WRITE) return $sformatf("write to %h", request.addr);
+    return $sformatf("read of %h", request.addr);
+  endfunction
+
+  function automatic reg_request_t read_of(input int addr);
+    return '{ACCESS_READ, addr, '0};
+  endfunction
+
+  // Drive an access and raise mgmt_req in the same clk_mgmt cycle.
+  task automatic ratio_start(input reg_request_t request, output logic [31:0] prior, output bit prior_err,
+                             output longint unsigned raised);
+    bit we;
+    we = request.kind == ACCESS_WRITE;
+    mgmt_we = we;
+    mgmt_addr = 16'(request.addr);
+    mgmt_wdata = we ? request.data : rng.next();
+    #1.0;
+    if (mgmt_ack !== 1'b0) ratio_fail($sformatf("mgmt_ack is high before the request to %h rose", request.addr));
+    model.ready = 1'b1;
+    model.links = pc_link;
+    prior_err = model.read(request.addr, prior);
+    if (we && model.writable(request.addr)) begin
+      void'(model.start_write(request.addr, request.data));
+      write_open = 1;
+      write_addr = request.addr;
+      write_data = request.data;
+    end
+    raised = cycle;
+    mgmt_req = 1'b1;
+  endtask
+
+  // Wait for mgmt_ack and tell whether a core reset came between the request and the answer.
+  // The phase is the time from the request register's edge to the next clk_core edge.
+  task automatic ratio_wait(input reg_request_t request, input int limit, input longint unsigned raised,
+                            inout answer_t answer);
+    while (mgmt_ack !== 1'b1 && answer.rise < limit) begin
+      mgmt_tick();
+      answer.rise++;
+      if (answer.rise == 1) begin
+        real registered;
+        registered = $realtime - 0.1;
+        answer.phase = core_edge_last > registered ? core_edge_last - registered : core_edge_last + core_ns - registered;
+      end
+    end
+    if (mgmt_ack !== 1'b1) begin
+      ratio_fail($sformatf("watchdog: the request to %h (we %0d) was not acknowledged in %0d clk_mgmt cycles",
+                           request.addr, request.kind == ACCESS_WRITE, limit));
+      answer.rdata = '0;
+      answer.err = 1'b1;
+      return;
+    end
+    answer.rdata = mgmt_rdata;
+    answer.err = mgmt_err;
+    answer.reset_seen = ready_fall >= raised && ready_fall > 0;
+    answer.during_reset = answer.reset_seen && xb_ready !== 1'b1;
+    answer.after_clear = answer.reset_seen && !answer.during_reset;
+    if (answer.rise < ACK_MIN_CYCLES)
+      ratio_fail($sformatf("the request to %h was acknowledged after %0d clk_mgmt cycles, too soon to be its own",
+                           request.addr, answer.rise));
+  endtask
+
+  // A write is answered with zero data. A read answered after a core reset's clear returns the
+  // value after the clear, and one answered before the clear ended returns the value from before
+  // the reset.
+  function automatic void check_answer(input reg_request_t request, input answer_t answer, input logic [31:0] prior,
+                                       input bit prior_err, input string what);
+    logic [31:0] expected;
+    bit expect_err;
+    if (request.kind == ACCESS_WRITE) begin
+      expected = '0;
+      expect_err = !model.writable(request.addr);
+    end
+    else if (answer.after_clear) begin
+      model.ready = 1'b1;
+      model.links = pc_link;
+      expect_err = model.read(request.addr, expected);
+    end
+    else begin
+      expected = prior;
+      expect_err = prior_err;
+    end
+    if (answer.rdata !== expected || answer.err !== expect_err)
+      ratio_fail($sformatf("%s, a %s, was answered with %h err %b, not its own result %h err %b", what,
+                           access_text(request), answer.rdata, answer.err, expected, expect_err));
+  endfunction
+
+  // Lower mgmt_req and count the clk_mgmt edges from the one that samples it low to mgmt_ack low.
+  task automatic ratio_lower(input int limit, input string what, output int edges);
+    if (write_open) model.finish_write();
+    write_open = 0;
+    mgmt_req = 1'b0;
+    mgmt_we = 1'(rng.next());
+    mgmt_addr = 16'(rng.next());
+    mgmt_wdata = rng.next();
+    edges = -1;
+    do begin
+      mgmt_tick();
+      edges++;
+    end while (mgmt_ack !== 1'b0 && edges < limit);
+    if (mgmt_ack !== 1'b0)
+      ratio_fail($sformatf("watchdog: mgmt_ack still high %0d clk_mgmt edges after the request of %s fell", edges, what));
+  endtask
+
+  // Hold a low phase to the page's figures. The first one outside them is reported, and the rest
+  // are counted for the end of the run.
+  function automatic void count_fall(input int edges, input string what);
+    bit outside;
+    outside = edges < fall_min || edges > fall_max;
+    if (outside && fall_outside + port_outside == 0)
+      ratio_fail($sformatf("mgmt_ack of %s fell %0d clk_mgmt edges after the edge that sampled mgmt_req low, not %0d to %0d",
+                           what, edges, fall_min, fall_max));
+    if (port_reset_seen) begin
+      port_count++;
+      if (edges < port_low) port_low = edges;
+      if (edges > port_high) port_high = edges;
+      if (outside) port_outside++;
+    end
+    else begin
+      fall_count++;
+      if (edges < fall_low) fall_low = edges;
+      if (edges > fall_high) fall_high = edges;
+      if (outside) fall_outside++;
+    end
+  endfunction
+
+  // Keep the clk_core cycle counts from the request register's edge to done that give this
+  // acknowledge at the third clk_mgmt edge after done, as mgmt_ack falls after done falls.
+  function automatic void count_rise(input reg_request_t request, input answer_t answer, input string what);
+    int kind;
+    logic [DONE_CYCLES_MAX:1] fits;
+    if (answer.err) kind = 4;
+    else kind = (request.addr >= REG_DRT ? 2 : 0) + (request.kind == ACCESS_WRITE ? 1 : 0);
+    fits = '0;
+    for (int cycles = 1; cycles <= DONE_CYCLES_MAX; cycles++) begin
+      real done_at;
+      done_at = answer.phase + (cycles - 1) * core_ns;
+      if (int'($floor(done_at / MGMT_PERIOD_NS)) + 3 == answer.rise - 1) fits[cycles] = 1'b1;
+    end
+    if (fits == '0 && !done_unfit) begin
+      done_unfit = 1;
+      ratio_fail($sformatf("mgmt_ack of %s rose %0d clk_mgmt edges after the request register's edge, which is not the third edge after any clk_core edge (the first came %0.3f ns after the request)",
+                           what, answer.rise - 1, answer.phase));
+    end
+    done_fits[kind] &= fits | (fits >> 1);
+    done_seen[kind] |= fits;
+    done_count[kind]++;
+  endfunction
+
+  // One whole access, raised in the clk_mgmt cycle in which it is called. The request is held
+  // for hold more cycles after mgmt_ack rises.
+  task automatic ratio_access(input reg_request_t request, input string what, output answer_t answer,
+                              input int hold = 0);
+    logic [31:0] prior;
+    bit prior_err;
+    longint unsigned raised;
+    int edges;
+    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
+    ratio_start(request, prior, prior_err, raised);
+    ratio_wait(request, rise_max, raised, answer);
+    check_answer(request, answer, prior, prior_err, what);
+    if (answer.rise < rise_low) rise_low = answer.rise;
+    if (answer.rise > rise_high) rise_high = answer.rise;
+    if (!port_reset_seen) count_rise(request, answer, what);
+    repeat (hold) mgmt_tick();
+    ratio_lower(rise_max, what, edges);
+    count_fall(edges, what);
+  endtask
+
+  task automatic ratio_check(input reg_request_t request, input string what);
+    answer_t answer;
+    ratio_access(request, what, answer);
+  endtask
+
+  // A write whose effect the page leaves open: read the register back, accept it with or without
+  // the write, and carry on from what the block holds.
+  task automatic resolve_write(input reg_request_t write, input logic [31:0] without, input bit may_skip,
+                               inout int performed, inout int skipped);
+    answer_t answer;
+    logic [31:0] with_write;
+    logic [31:0] prior;
+    bit prior_err;
+    longint unsigned raised;
+    int edges;
+    with_write = model.written_value(write.addr, write.data);
+    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
+    ratio_start(read_of(write.addr), prior, prior_err, raised);
+    ratio_wait(read_of(write.addr), rise_max, raised, answer);
+    if (answer.rdata === with_write && !answer.err) begin
+      performed++;
+      model.store(write.addr, with_write);
+    end
+    else if (may_skip && answer.rdata === without && !answer.err) begin
+      skipped++;
+      model.store(write.addr, without);
+    end
+    else if (may_skip)
+      ratio_fail($sformatf("%h reads %h after an interrupted write of %h, neither %h nor %h", write.addr, answer.rdata,
+                           write.data, with_write, without));
+    else
+      ratio_fail($sformatf("%h reads %h, not %h: the write of %h did not take effect", write.addr, answer.rdata,
+                           with_write, write.data));
+    ratio_lower(rise_max, "a read-back", edges);
+    count_fall(edges, "a read-back");
+  endtask
+
+  // two entries of one DRT row
+  int ratio_dpid [2];
+
+  task automatic ratio_program();
+    ratio_check(drt_write(ratio_dpid[0]), "a DRT write");
+    ratio_check(drt_write(ratio_dpid[1]), "a DRT write");
+    for (int p = 0; p < PORTS; p++) ratio_check(pid_write(p), "a port ID write");
+  endtask
+
+  // Pairs of the cut access and the next one. Each read has a value of its own, so that an answer
+  // meant for the other access cannot pass.
+  function automatic void ratio_pair(input int index, input bit core, output reg_request_t cut, output reg_request_t next);
+    case (index % 6)
+      0: begin
+        cut = read_of(REG_PORT_PID + 1);
+        next = pid_write(2);
+      end
+      1: begin
+        cut = drt_write(ratio_dpid[0]);
+        next = core ? read_of(REG_ID) : read_of(REG_DRT + ratio_dpid[1]);
+      end
+      2: begin
+        cut = read_of(REG_DRT + ratio_dpid[1]);
+        next = core ? read_of(REG_STATUS) : read_of(REG_PORT_PID + 3);
+      end
+      3: begin
+        cut = pid_write(0);
+        next = read_of(REG_ID);
+      end
+      4: begin
+        cut = read_of(REG_ID);
+        next = drt_write(ratio_dpid[0]);
+      end
+      default: begin
+        cut = read_of(16'h0003);
+        next = core ? read_of(REG_STATUS) : read_of(REG_PORT_PID + 2);
+      end
+    endcase
+  endfunction
+
+  // back-to-back accesses of one register
+
+  task automatic ratio_back_to_back();
+    int start;
+    note("back-to-back writes and reads of one entry, each raised in the cycle after mgmt_ack fell");
+    start = fall_count;
+    for (int round = 0; round < 2; round++) begin
+      reg_request_t write;
+      foreach (ratio_dpid[i]) begin
+        write = drt_write(ratio_dpid[i]);
+        ratio_check(write, "a DRT write");
+        ratio_check(read_of(write.addr), "the read of the entry just written");
+        ratio_check(read_of(write.addr), "a second read of the entry");
+      end
+      write = drt_write(ratio_dpid[0]);
+      ratio_check(write, "a DRT write");
+      ratio_check(drt_write(ratio_dpid[1]), "a write to the other entry of the row");
+      ratio_check(read_of(write.addr), "the read of the first entry");
+      ratio_check(read_of(REG_DRT + ratio_dpid[1]), "the read of the second entry");
+      for (int p = 0; p < PORTS; p++) begin
+        write = pid_write(p);
+        ratio_check(write, "a port ID write");
+        ratio_check(read_of(write.addr), "the read of the port ID just written");
+      end
+      write = '{ACCESS_WRITE, REG_HBR_MAP + HBR_KEYS * 2 + 5, {19'b0, 1'b1, 12'(fresh_value())}};
+      ratio_check(write, "an HBR map write");
+      ratio_check(read_of(write.addr), "the read of the HBR map entry");
+      write = '{ACCESS_WRITE, REG_RGT_MEMBER + GROUP_MEMBERS * 3 + 2, 32'(fresh_value() % EGRESS_PORTS)};
+      ratio_check(write, "a group member write");
+      ratio_check(read_of(write.addr), "the read of the group member");
+      write = '{ACCESS_WRITE, REG_RGT_COUNT + 4, 32'(9 + round)};
+      ratio_check(write, "a group count write of more than 8");
+      ratio_check(read_of(write.addr), "the read of the group count");
+      ratio_check('{ACCESS_WRITE, REG_ID, 32'(fresh_value())}, "a write to ID");
+      ratio_check(read_of(REG_ID), "the read of ID");
+      ratio_check(read_of(16'h0003), "a read of an unmapped address");
+      ratio_check(read_of(REG_STATUS), "the read of STATUS");
+      ratio_check(read_of(REG_PORT_PID + 1), "a read of a port ID");
+    end
+
+    // lower the request at every phase of clk_core
+    for (int hold = 0; hold < 10; hold++) begin
+      answer_t answer;
+      ratio_access(read_of(REG_PORT_PID + hold % PORTS), "a read held after its acknowledge", answer, hold);
+    end
+    note($sformatf("%0d accesses back to back, acknowledged after %0d to %0d clk_mgmt cycles, low phases of %0d to %0d edges",
+                   fall_count - start, rise_low, rise_high, fall_low, fall_high));
+  endtask
+
+  // rst_mgmt_n in each phase of the handshake
+
+  task automatic ratio_mgmt_reset(input int phase, input int length, input reg_request_t cut, input reg_request_t next,
+                                  inout int performed, inout int skipped);
+    logic [31:0] prior;
+    bit prior_err;
+    longint unsigned raised;
+    answer_t answer;
+    answer_t next_answer;
+    logic [31:0] without;
+    int edges;
+    bit uncertain;
+    bit stale;
+    string stale_text;
+    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
+    uncertain = 0;
+    without = '0;
+    if (phase == CUT_IDLE) repeat (2) mgmt_tick();
+    else begin
+      void'(model.read(cut.addr, without));
+      ratio_start(cut, prior, prior_err, raised);
+      if (phase == CUT_RAISED || phase == CUT_WAITING) begin
+        int wait_edges;
+        wait_edges = phase == CUT_RAISED ? 1 : (rise_low > 3 ? rise_low - 2 : 1);
+        while (answer.rise < wait_edges && mgmt_ack !== 1'b1) begin
+          mgmt_tick();
+          answer.rise++;
+        end
+        if (mgmt_ack === 1'b1) ratio_wait(cut, rise_max, raised, answer);
+        uncertain = mgmt_ack !== 1'b1 && cut.kind == ACCESS_WRITE;
+      end
+      else ratio_wait(cut, rise_max, raised, answer);
+      if (mgmt_ack === 1'b1) check_answer(cut, answer, prior, prior_err, "the access cut by rst_mgmt_n");
+      if (phase == CUT_LOWERED) begin
+        mgmt_req = 1'b0;
+        mgmt_addr = 16'(rng.next());
+        mgmt_tick();
+      end
+    end
+    if (write_open) model.finish_write();
+    write_open = 0;
+
+    // the pin is low at exactly length rising edges, and the request falls with it
+    stale = mgmt_ack === 1'b1;
+    rst_mgmt_n = 1'b0;
+    port_reset_seen = 1;
+    mgmt_req = 1'b0;
+    mgmt_we = 1'(rng.next());
+    mgmt_addr = 16'(rng.next());
+    mgmt_wdata = rng.next();
+    for (int t = 1; t <= length; t++) begin
+      mgmt_tick();
+      #1.0;
+      if (t >= 3 || mgmt_ack !== 1'b1) begin
+        if (mgmt_ack !== 1'b0 || mgmt_rdata !== '0 || mgmt_err !== 1'b0)
+          ratio_fail($sformatf("mgmt_ack %b, mgmt_rdata %h, mgmt_err %b %0d edges after rst_mgmt_n fell", mgmt_ack,
+                               mgmt_rdata, mgmt_err, t));
+        stale = 0;
+      end
+      else if (stale) begin
+        if (mgmt_rdata !== answer.rdata || mgmt_err !== answer.err)
+          ratio_fail($sformatf("mgmt_rdata or mgmt_err changed from %h %b to %h %b %0d edges after rst_mgmt_n fell",
+                               answer.rdata, answer.err, mgmt_rdata, mgmt_err, t));
+      end
+      // the request register still held the request at the first edge
+      else if (t == 1 && (phase == CUT_RAISED || phase == CUT_WAITING)) begin
+        stale = 1;
+        uncertain = 0;
+        answer.rdata = mgmt_rdata;
+        answer.err = mgmt_err;
+        check_answer(cut, answer, prior, prior_err, "the access cut by rst_mgmt_n, acknowledged as the pin fell");
+      end
+      else ratio_fail($sformatf("mgmt_ack rose %0d edges after rst_mgmt_n and mgmt_req fell", t));
+    end
+    rst_mgmt_n = 1'b1;
+
+    // the last access's acknowledge may still be high in the first cycle after a reset of two edges
+    stale_text = stale ? ", mgmt_ack of the cut access high until the third edge" : "";
+    if (stale) begin
+      mgmt_tick();
+      if (mgmt_ack !== 1'b0 || mgmt_rdata !== '0 || mgmt_err !== 1'b0)
+        ratio_fail($sformatf("mgmt_ack %b, mgmt_rdata %h, mgmt_err %b %0d edges after rst_mgmt_n fell", mgmt_ack,
+                             mgmt_rdata, mgmt_err, length + 1));
+    end
+
+    // the next access in the first cycle after the reset in which mgmt_ack is low, answered with its own result
+    next_answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
+    ratio_start(next, prior, prior_err, raised);
+    ratio_wait(next, 2 * rise_max + fall_max, raised, next_answer);
+    check_answer(next, next_answer, prior, prior_err, "the first access after rst_mgmt_n");
+    ratio_lower(rise_max, "the first access after rst_mgmt_n", edges);
+    count_fall(edges, "the first access after rst_mgmt_n");
+    if (phase == CUT_IDLE) note($sformatf("rst_mgmt_n for %0d edges %s, next access answered after %0d cycles", length,
+                                          cut_name(phase), next_answer.rise));
+    else note($sformatf("rst_mgmt_n for %0d edges %s (%s)%s, next access answered after %0d cycles", length,
+                        cut_name(phase), access_text(cut), stale_text, next_answer.rise));
+
+    // a write takes effect once the core has it, and surely once it was acknowledged
+    if (phase != CUT_IDLE && cut.kind == ACCESS_WRITE)
+      resolve_write(cut, without, uncertain, performed, skipped);
+  endtask
+
+  // rst_core_n in each phase of the handshake
+
+  bit pull_core;
+
+  // Pull rst_core_n for CORE_PIN_CYCLES clk_core cycles once the master asks for it.
+  task automatic core_pin();
+    wait (pull_core);
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    repeat (CORE_PIN_CYCLES) @(negedge clk_core);
+    rst_core_n = 1'b1;
+    pull_core = 0;
+  endtask
+
+  // times of the last clk_mgmt edge and of ready's last rise
+  real mgmt_edge_ns;
+  real ready_rise_ns;
+
+  always @(posedge clk_mgmt) mgmt_edge_ns = $realtime;
+  always @(posedge xb_ready) ready_rise_ns = $realtime;
+
+  // Wait for the first clk_mgmt edge after ready rose again.
+  task automatic wait_cleared(input longint unsigned since, input string what);
+    int waited;
+    waited = 0;
+    while (!(ready_fall >= since && xb_ready === 1'b1 && ready_rise_ns < mgmt_edge_ns) && waited < reset_edges + rise_max) begin
+      mgmt_tick();
+      waited++;
+    end
+    if (xb_ready !== 1'b1 || ready_fall < since)
+      ratio_fail($sformatf("ready did not fall and rise again within %0d clk_mgmt cycles of %s", reset_edges + rise_max, what));
+    port_reset_seen = 0;
+  endtask
+
+  task automatic ratio_core_reset(input int phase, input reg_request_t cut, input reg_request_t next, input bit held,
+                                  inout int performed, inout int skipped);
+    logic [31:0] prior;
+    bit prior_err;
+    longint unsigned raised;
+    longint unsigned pulled;
+    answer_t answer;
+    answer_t next_answer;
+    int edges;
+    int answers;
+    string what;
+    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
+    if (held) what = "the access held through rst_core_n";
+    else what = "the access cut by rst_core_n";
+    answers = watch_answers;
+    pulled = cycle;
+    fork
+      core_pin();
+      begin
+        if (phase == CUT_IDLE) begin
+          pulled = cycle;
+          pull_core = 1;
+        end
+        else begin
+          ratio_start(cut, prior, prior_err, raised);
+          if (phase == CUT_RAISED || phase == CUT_WAITING) begin
+            int wait_edges;
+            wait_edges = phase == CUT_RAISED ? 1 : (rise_low > 3 ? rise_low - 2 : 1);
+            while (answer.rise < wait_edges && mgmt_ack !== 1'b1) begin
+              mgmt_tick();
+              answer.rise++;
+            end
+            pulled = cycle;
+            pull_core = 1;
+            ratio_wait(cut, rise_max + reset_edges, raised, answer);
+          end
+          else begin
+            ratio_wait(cut, rise_max, raised, answer);
+            if (phase == CUT_ACKNOWLEDGED) begin
+              pulled = cycle;
+              pull_core = 1;
+            end
+          end
+          check_answer(cut, answer, prior, prior_err, what);
+
+          // hold an acknowledged request until the reset has taken hold, or through the clear
+          if (phase == CUT_ACKNOWLEDGED) repeat (mgmt_edges(core_ns, RESET_SYNC_CYCLES + 1) + 1) mgmt_tick();
+          if (held) begin
+            wait_cleared(pulled, what);
+            repeat (rise_max) mgmt_tick();
+            if (mgmt_ack !== 1'b1) ratio_fail("mgmt_ack fell while the request was held through rst_core_n");
+          end
+          if (phase == CUT_LOWERED) begin
+            mgmt_req = 1'b0;
+            mgmt_addr = 16'(rng.next());
+            mgmt_tick();
+            pulled = cycle;
+            pull_core = 1;
+          end
+          ratio_lower(rise_max + reset_edges, what, edges);
+          if (answers + 1 != watch_answers)
+            ratio_fail($sformatf("%s was acknowledged %0d times", what, watch_answers - answers));
+        end
+        wait_cleared(pulled, "rst_core_n");
+      end
+    join
+
+    // the next access in the first clk_mgmt cycle after ready rose
+    next_answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
+    ratio_start(next, prior, prior_err, raised);
+    ratio_wait(next, rise_max, raised, next_answer);
+    check_answer(next, next_answer, prior, prior_err, "the first access after the clear");
+    ratio_lower(rise_max, "the first access after the clear", edges);
+    count_fall(edges, "the first access after the clear");
+    if (phase == CUT_IDLE) note($sformatf("rst_core_n %s, next access answered after %0d cycles", cut_name(phase),
+                                          next_answer.rise));
+    else begin
+      string when;
+      if (answer.after_clear) when = "after the clear";
+      else if (answer.during_reset) when = "during the reset";
+      else when = "before the reset";
+      note($sformatf("rst_core_n %s%s (%s) answered %s, next access answered after %0d cycles", cut_name(phase),
+                     held ? string'(", request held") : string'(""), access_text(cut), when, next_answer.rise));
+    end
+
+    // A write answered after the clear was performed after it. One answered sooner may have
+    // been performed again after the clear, unless the request was held through it.
+    if (phase != CUT_IDLE && cut.kind == ACCESS_WRITE)
+      resolve_write(cut, '0, !held && !answer.after_clear, performed, skipped);
+    ratio_program();
+  endtask
+
+  // A core reset swept across the end of a read, in quarters of a clk_core period. The done is
+  // not visible, so the pin sweeps every point from which the reset could take hold in the cycle
+  // after done rose. Done rises two to three clk_mgmt cycles before mgmt_ack, and the reset takes
+  // hold two to three clk_core cycles after its pin, with a clk_core period of margin each side.
+  task automatic sweep_reads(input string name, input int addr);
+    int low;
+    int high;
+    real first_ns;
+    real last_ns;
+    int steps;
+    int change;
+    int hits;
+    string pattern;
+    low = 1 << 30;
+    high = 0;
+    for (int i = 0; i < 4; i++) begin
+      answer_t answer;
+      if (addr != REG_ID) ratio_check(addr >= REG_DRT ? drt_write(addr - REG_DRT) : pid_write(addr - REG_PORT_PID),
+                                      "a write before the sweep");
+      ratio_access(read_of(addr), "a read before the sweep", answer);
+      if (answer.rise < low) low = answer.rise;
+      if (answer.rise > high) high = answer.rise;
+    end
+    first_ns = (low - 4) * MGMT_PERIOD_NS - 3.0 * core_ns;
+    last_ns = (high - 3) * MGMT_PERIOD_NS + core_ns;
+    if (first_ns < 0.0) first_ns = 0.0;
+    steps = int'($ceil((last_ns - first_ns) / (core_ns / 4.0)));
+    pattern = "";
+    change = -1;
+    for (int step = 0; step < steps; step++) begin
+      logic [31:0] prior;
+      logic [31:0] value;
+      bit prior_err;
+      longint unsigned raised;
+      longint unsigned pulled;
+      answer_t answer;
+      real offset;
+      int edges;
+      int answers;
+      // give the register a value that differs from its value after the clear
+      void'(model.read(addr, value));
+      if (value == '0)
+        ratio_check(addr >= REG_DRT ? drt_write(addr - REG_DRT) : pid_write(addr - REG_PORT_PID),
+                    "a write before the read of the sweep");
+      offset = first_ns + (step + 0.5) * core_ns / 4.0;
+      answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
+      answers = watch_answers;
+      pulled = cycle;
+      fork
+        begin
+          @(posedge clk_mgmt);
+          #(offset);
+          pulled = cycle;
+          rst_core_n = 1'b0;
+          repeat (CORE_PIN_CYCLES) @(negedge clk_core);
+          rst_core_n = 1'b1;
+        end
+        begin
+          ratio_start(read_of(addr), prior, prior_err, raised);
+          ratio_wait(read_of(addr), rise_max + reset_edges + int'($ceil(offset / MGMT_PERIOD_NS)), raised, answer);
+          check_answer(read_of(addr), answer, prior, prior_err,
+                       $sformatf("the read with rst_core_n %0.2f ns after its request register", offset));
+          ratio_lower(rise_max + reset_edges, "the read of the sweep", edges);
+        end
+      join
+      if (answers + 1 != watch_answers)
+        ratio_fail($sformatf("the read of the sweep was acknowledged %0d times", watch_answers - answers));
+      wait_cleared(pulled, "rst_core_n");
+      if (answer.after_clear) pattern = {pattern, "A"};
+      else if (answer.during_reset) pattern = {pattern, "D"};
+      else pattern = {pattern, "B"};
+      if (change < 0 && step > 0 && pattern[step - 1] == "A" && pattern[step] != "A") change = step;
+    end
+
+    // The reset takes hold at a clk_core edge, so the steps within one period after the first
+    // answer that did not wait for the clear are the ones whose reset followed done by a cycle.
+    hits = 0;
+    if (change >= 0)
+      for (int step = change; step < steps && step < change + 4; step++) if (pattern[step] != "A") hits++;
+    note($sformatf("%s swept from %0.2f to %0.2f ns after the request register: %s", name, first_ns, last_ns, pattern));
+    note($sformatf("%s: %0d steps in the clk_core cycle after done rose (A after the clear, D during the reset, B before it)",
+                   name, hits));
+    if (hits == 0) ratio_fail($sformatf("the sweep of %s never changed from answers after the clear to earlier ones", name));
+  endtask
+
+  // Every phase at one clk_core period, with the block up and traffic off.
+  task automatic ratio_run(input real period);
+    int used[int];
+    int performed;
+    int skipped;
+    core_ns = period;
+
+    // Let clk_core run three edges at a new period before the first access. The clock model takes
+    // the period at its next toggle, and the acknowledge checks count from regular edges.
+    period_ns = core_ns;
+    repeat (3) @(posedge clk_core);
+    mgmt_tick();
+    fall_min = ack_fall_min(core_ns);
+    fall_max = ack_fall_max(core_ns);
+    rise_max = ack_rise_max(core_ns);
+    reset_edges = core_reset_edges(core_ns, CORE_PIN_CYCLES);
+    ack_limit = rise_max;
+    cycle_limit = cycle + longint'(2.0e6 / core_ns);
+    fall_low = 1 << 30;
+    fall_high = 0;
+    fall_count = 0;
+    fall_outside = 0;
+    port_low = 1 << 30;
+    port_high = 0;
+    port_count = 0;
+    port_outside = 0;
+    port_reset_seen = 0;
+    rise_low = 1 << 30;
+    rise_high = 0;
+    foreach (done_fits[kind]) begin
+      done_fits[kind] = '1;
+      done_seen[kind] = '0;
+      done_count[kind] = 0;
+    end
+    done_unfit = 0;
+    note($sformatf("clk_core at %0.3f ns: mgmt_ack rises within %0d clk_mgmt cycles of a request and falls %0d to %0d edges after the edge that samples mgmt_req low; a core reset adds %0d cycles",
+                   core_ns, rise_max, fall_min, fall_max, reset_edges));
+    watch_on = 1;
+    ratio_dpid[0] = fresh_dpid(rng.below(8), used);
+    ratio_dpid[1] = ratio_dpid[0] ^ 8;
+    ratio_program();
+    ratio_back_to_back();
+
+    note("rst_mgmt_n alone in each phase of the handshake");
+    performed = 0;
+    skipped = 0;
+    for (int phase = CUT_RAISED; phase <= CUT_IDLE; phase++)
+      for (int length = 2; length <= 4; length++) begin
+        reg_request_t cut;
+        reg_request_t next;
+        ratio_pair(3 * phase + length, 0, cut, next);
+        ratio_mgmt_reset(phase, length, cut, next, performed, skipped);
+      end
+    note($sformatf("writes cut by rst_mgmt_n before their acknowledge: %0d took effect, %0d did not", performed, skipped));
+
+    // lower the request at every phase of clk_core after the register-port resets
+    for (int hold = 0; hold < 10; hold++) begin
+      answer_t answer;
+      ratio_access(read_of(REG_PORT_PID + hold % PORTS), "a read held after its acknowledge", answer, hold);
+    end
+
+    note("rst_core_n alone in each phase of the handshake");
+    performed = 0;
+    skipped = 0;
+    for (int phase = CUT_RAISED; phase <= CUT_IDLE; phase++)
+      for (int kind = 0; kind < 2; kind++) begin
+        reg_request_t cut;
+        reg_request_t next;
+        ratio_pair(2 * phase + kind, 1, cut, next);
+        ratio_core_reset(phase, cut, next, 0, performed, skipped);
+      end
+
+    note("requests held through rst_core_n");
+    for (int kind = 0; kind < 4; kind++) begin
+      reg_request_t cut;
+      reg_request_t next;
+      ratio_pair(kind, 1, cut, next);
+      ratio_core_reset(kind < 2 ? CUT_RAISED : CUT_ACKNOWLEDGED, cut, next, 1, performed, skipped);
+    end
+    note($sformatf("writes answered before a core reset's clear: performed again %0d times, not %0d times", performed,
+                   skipped));
+
+    note("rst_core_n swept across the end of a read");
+    sweep_reads("port ID reads", REG_PORT_PID + 1);
+    sweep_reads("DRT reads", REG_DRT + ratio_dpid[0]);
+
+    $display("NOTE low_phase clk_core %0.3f ns: mgmt_ack fell %0d to %0d clk_mgmt edges after the edge that sampled mgmt_req low over %0d accesses, %0d to %0d over %0d accesses after rst_mgmt_n (page: %0d to %0d)",
+             core_ns, fall_low, fall_high, fall_count, port_low, port_high, port_count, fall_min, fall_max);
+    note($sformatf("requests answered after %0d to %0d clk_mgmt cycles without a reset", rise_low, rise_high));
+    foreach (done_fits[kind]) begin
+      string name;
+      int first;
+      int last;
+      case (kind)
+        0: name = "register reads";
+        1: name = "register writes";
+        2: name = "DRT reads";
+        3: name = "DRT writes";
+        default: name = "accesses that end with mgmt_err";
+      endcase
+      first = 0;
+      last = 0;
+      for (int cycles = DONE_CYCLES_MAX; cycles >= 1; cycles--) if (done_seen[kind][cycles]) first = cycles;
+      for (int cycles = 1; cycles <= DONE_CYCLES_MAX; cycles++) if (done_seen[kind][cycles]) last = cycles;
+      if (done_count[kind] == 0) continue;
+      if (done_fits[kind] == '0)
+        ratio_fail($sformatf("the acknowledges of %0d %s fit no count of clk_core cycles from the request to done, give or take one",
+                             done_count[kind], name));
+      else note($sformatf("%0d %s: done %0d to %0d clk_core cycles after the request register's edge", done_count[kind],
+                          name, first, last));
+    end
+    if (fall_outside + port_outside > 0)
+      ratio_fail($sformatf("low phases outside %0d to %0d clk_mgmt edges: %0d of %0d, and %0d of %0d after rst_mgmt_n",
+                           fall_min, fall_max, fall_outside, fall_count, port_outside, port_count));
+    watch_on = 0;
+  endtask
+
+  task automatic test_mgmt_ratio();
+    int none[$];
+    real period;
+    if (!$value$plusargs("core_ns=%f", period)) period = 0.888;
+    period_ns = period;
+    value_serial = 0;
+    bring_up_holding(none);
+    ratio_run(period);
+  endtask
+
+  // mgmt_reset run, ratio phases
+
+  task automatic test_mgmt_reset_ratio();
+    real periods [3];
+    real saved_period_ns;
+    int saved_ack_limit;
+    periods = '{0.888, 5.0, 40.0};
+    saved_period_ns = period_ns;
+    saved_ack_limit = ack_limit;
+    value_serial = 0;
+    foreach (periods[i]) begin
+      note($sformatf("ratio phase %0d of 3: register accesses with clk_core at %0.3f ns, traffic off", i + 1, periods[i]));
+      ratio_run(periods[i]);
+    end
+    period_ns = saved_period_ns;
+    ack_limit = saved_ack_limit;
+  endtask
+
   // shared_counter run
 
   int share_lost_max;
@@ -3041,7 +3972,7 @@ module didim_pbr_tb;
     note($sformatf("seed %0d, clk_core period %0.3f ns", seed, period_ns));
     if (!(test inside {"workload", "bank_conflict", "starve", "single_subqueue", "route_group", "table_write",
                        "ecc", "hbr", "core_reset", "mgmt_reset", "link", "shared_counter", "core_reset_ack",
-                       "mgmt_reset_short", "reservation_timeout", "xbar_one_slot"})) begin
+                       "mgmt_reset_short", "reservation_timeout", "xbar_one_slot", "mgmt_ratio"})) begin
       fail($sformatf("no run named %s", test));
       finish_run();
     end
@@ -3130,6 +4061,7 @@ module didim_pbr_tb;
     if (test == "mgmt_reset") begin
       test_mgmt_reset(busy, spare);
       test_mgmt_reset_short(busy, spare);
+      test_mgmt_reset_ratio();
       end_run();
     end
   end
@@ -3156,6 +4088,14 @@ module didim_pbr_tb;
     end
   end
 
+  initial begin
+    #1;
+    if (test == "mgmt_ratio") begin
+      test_mgmt_ratio();
+      end_run();
+    end
+  end
+
   // The names of the phases run one phase alone, from its own bring-up.
 
   initial begin
