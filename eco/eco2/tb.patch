diff -ru a/tb/didim_pbr_tb.sv b/tb/didim_pbr_tb.sv
--- a/tb/didim_pbr_tb.sv
+++ b/tb/didim_pbr_tb.sv
@@ -215,7 +215,9 @@
   // The port's registers clear at the third clk_mgmt edge after rst_mgmt_n falls and stay clear
   // until the synchronized reset falls, two edges after the pin rises. So every edge whose second
   // predecessor saw the pin low leaves mgmt_ack, mgmt_rdata and mgmt_err low.
-  logic [1:0] mgmt_pin_seen;
+  // The history starts as if the pin had been high, because a simulator that starts variables at
+  // random could otherwise check the port at the first or second edge of a reset held from time 0.
+  logic [1:0] mgmt_pin_seen = 2'b11;
 
   always @(posedge clk_mgmt) begin
     logic held;
@@ -1900,6 +1902,29 @@
     wait_advertised();
   endtask
 
+  // Both resets are low from time 0. Raise a read of ID in the first clk_mgmt cycle after
+  // rst_mgmt_n rises in which mgmt_ack is low, while the core is still in reset, and expect the
+  // answer after the table clear.
+  task automatic power_up_access();
+    reg_request_t request;
+    logic [31:0] rdata;
+    bit err;
+    int waited;
+    request = '{ACCESS_READ, REG_ID, '0};
+    wait (rst_mgmt_n === 1'b1);
+    waited = 0;
+    do begin
+      mgmt_tick();
+      waited++;
+    end while (mgmt_ack !== 1'b0 && waited < 4);
+    note("power-up: both resets low from time 0, a read of ID raised while the core is still in reset");
+    raise_access(request, rdata, err, waited);
+    if (xb_ready !== 1'b1) fail("the first access after power-up was acknowledged before the table clear ended");
+    check_result(request, rdata, err, "the first access after power-up");
+    lower_request("the first access after power-up");
+    note($sformatf("power-up: the read of ID was answered after %0d clk_mgmt cycles, after the clear", waited));
+  endtask
+
   task automatic test_mgmt_reset(output int busy[$], output int spare[$]);
     int none[$];
     logic [31:0] data;
@@ -1910,7 +1935,10 @@
     longint unsigned busy_start;
     longint unsigned busy_cycle;
     cycle_limit = 40000;
-    bring_up_holding(none);
+    fork
+      bring_up_holding(none);
+      power_up_access();
+    join
     program_busy_bank(busy, spare);
     foreach (gen_on[p]) gen_on[p] = 1;
     wait_cycles(200);
@@ -3368,6 +3396,354 @@
       resolve_write(cut, without, uncertain, performed, skipped);
   endtask
 
+  // rst_mgmt_n that abandons an access while the host drives the next one at once
+
+  // Every entry of one port's HBR map holds a value of its own, so that an access performed with
+  // another access's address, direction or data shows in the read-back.
+  localparam int ABANDON_PORT = 3;
+  localparam int NEXT_READ = 0;
+  localparam int NEXT_WRITE = 1;
+  localparam int NEXT_IDLE = 2;
+
+  function automatic int map_addr(input int key);
+    return REG_HBR_MAP + HBR_KEYS * ABANDON_PORT + key % HBR_KEYS;
+  endfunction
+
+  function automatic reg_request_t map_write(input int key);
+    return '{ACCESS_WRITE, map_addr(key), {19'b0, 1'b1, 12'(fresh_value())}};
+  endfunction
+
+  // the access after the reset, on another entry
+  function automatic reg_request_t next_access(input int key, input int mode);
+    if (mode == NEXT_READ) return read_of(map_addr(key));
+    return map_write(key);
+  endfunction
+
+  function automatic string next_text(input int mode, input reg_request_t next);
+    case (mode)
+      NEXT_READ: return $sformatf("a read of %h raised", next.addr);
+      NEXT_WRITE: return $sformatf("a write of %h to %h raised", next.data, next.addr);
+      default: return $sformatf("the pins of a write of %h to %h driven, no request", next.data, next.addr);
+    endcase
+  endfunction
+
+  function automatic string cut_text(input reg_request_t cut);
+    if (cut.kind == ACCESS_WRITE) return $sformatf("write of %h to %h", cut.data, cut.addr);
+    return $sformatf("read of %h", cut.addr);
+  endfunction
+
+  function automatic void drive_pins(input reg_request_t request);
+    mgmt_we = request.kind == ACCESS_WRITE;
+    mgmt_addr = 16'(request.addr);
+    mgmt_wdata = request.kind == ACCESS_WRITE ? request.data : rng.next();
+  endfunction
+
+  function automatic int gcd(input int a, input int b);
+    while (b != 0) begin
+      int rest;
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return a;
+  endfunction
+
+  // With a whole-ns clk_core period the clk_core edges return to the same points of the clk_mgmt
+  // cycle, gcd(4 ns, period) apart, so a request raised a given number of cycles after the one
+  // whose last clk_core edge is nearest meets the core at the same phase every time. At 0.888 ns
+  // the phase drifts and the cases simply repeat.
+  function automatic int core_phases();
+    if (core_ns != $floor(core_ns)) return 4;
+    return int'(core_ns) / gcd(int'(MGMT_PERIOD_NS), int'(core_ns));
+  endfunction
+
+  task automatic align_core(input int shift);
+    if (core_ns == $floor(core_ns)) begin
+      real step;
+      int waited;
+      step = real'(gcd(int'(MGMT_PERIOD_NS), int'(core_ns)));
+      waited = 0;
+      while ($realtime - core_edge_last >= step && waited < 2 * core_phases()) begin
+        mgmt_tick();
+        waited++;
+      end
+    end
+    repeat (shift) mgmt_tick();
+  endtask
+
+  // Read an entry back and compare it with the model.
+  task automatic check_entry(input int addr, input string what);
+    answer_t answer;
+    logic [31:0] expected;
+    bit expect_err;
+    longint unsigned raised;
+    int edges;
+    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
+    ratio_start(read_of(addr), expected, expect_err, raised);
+    ratio_wait(read_of(addr), rise_max, raised, answer);
+    if (answer.rdata !== expected || answer.err !== expect_err)
+      ratio_fail($sformatf("HBR map entry %h reads %h err %b after %s, not %h: an access was performed with another access's address, direction or data",
+                           addr, answer.rdata, answer.err, what, expected));
+    ratio_lower(rise_max, "a read-back", edges);
+    count_fall(edges, "a read-back");
+  endtask
+
+  // Hold rst_mgmt_n low at length clk_mgmt edges with the request lowered and the cut access's
+  // pins kept, then raise it and drive the next access's pins in the same cycle. Return in the
+  // first cycle in which mgmt_ack is low. An acknowledge may still rise at the first edge, while
+  // the request register holds the request, and must then carry the cut access's own result.
+  task automatic abandon_pulse(input int length, input reg_request_t cut, input reg_request_t next, input bit open,
+                               input logic [31:0] prior, input bit prior_err, inout answer_t answer, inout bit acked);
+    bit stale;
+    int edges;
+    stale = mgmt_ack === 1'b1;
+    rst_mgmt_n = 1'b0;
+    port_reset_seen = 1;
+    mgmt_req = 1'b0;
+    edges = 0;
+    while (edges < length || (mgmt_ack === 1'b1 && edges < 3)) begin
+      mgmt_tick();
+      edges++;
+      if (edges >= 3 || mgmt_ack !== 1'b1) begin
+        if (mgmt_ack !== 1'b0 || mgmt_rdata !== '0 || mgmt_err !== 1'b0)
+          ratio_fail($sformatf("mgmt_ack %b, mgmt_rdata %h, mgmt_err %b %0d edges after rst_mgmt_n fell", mgmt_ack,
+                               mgmt_rdata, mgmt_err, edges));
+        stale = 0;
+      end
+      else if (stale) begin
+        if (mgmt_rdata !== answer.rdata || mgmt_err !== answer.err)
+          ratio_fail($sformatf("mgmt_rdata or mgmt_err changed from %h %b to %h %b %0d edges after rst_mgmt_n fell",
+                               answer.rdata, answer.err, mgmt_rdata, mgmt_err, edges));
+      end
+      else if (edges == 1 && open && !acked) begin
+        stale = 1;
+        acked = 1;
+        answer.rdata = mgmt_rdata;
+        answer.err = mgmt_err;
+        check_answer(cut, answer, prior, prior_err, "the access cut by rst_mgmt_n, acknowledged as the pin fell");
+      end
+      else ratio_fail($sformatf("mgmt_ack rose %0d edges after rst_mgmt_n fell, for the %s that the reset abandoned",
+                                edges, access_text(cut)));
+      if (edges == length) begin
+        rst_mgmt_n = 1'b1;
+        drive_pins(next);
+      end
+    end
+  endtask
+
+  // The first access after the reset, raised at once, or its pins left on the port with no request
+  // for as long as the abandoned access can take. Returns the number of acknowledges it should get.
+  task automatic abandon_next(input reg_request_t next, input int mode, output int answers, output int rise);
+    logic [31:0] prior;
+    bit prior_err;
+    longint unsigned raised;
+    answer_t answer;
+    int edges;
+    answers = 0;
+    rise = 0;
+    if (mode == NEXT_IDLE) begin
+      for (int t = 1; t <= rise_max + fall_max; t++) begin
+        mgmt_tick();
+        if (mgmt_ack !== 1'b0) begin
+          ratio_fail($sformatf("mgmt_ack is %b %0d clk_mgmt cycles after rst_mgmt_n rose, with no request: the abandoned access was acknowledged",
+                               mgmt_ack, t));
+          break;
+        end
+      end
+      return;
+    end
+    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
+    ratio_start(next, prior, prior_err, raised);
+    ratio_wait(next, 2 * rise_max + fall_max, raised, answer);
+    check_answer(next, answer, prior, prior_err, "the first access after rst_mgmt_n");
+    ratio_lower(rise_max, "the first access after rst_mgmt_n", edges);
+    count_fall(edges, "the first access after rst_mgmt_n");
+    answers = 1;
+    rise = answer.rise;
+  endtask
+
+  // Drive the cut access and let the pin fall fall_edge cycles after its request (CUT_WAITING), while
+  // mgmt_ack is high or one cycle after the request fell.
+  task automatic abandon_start(input int phase, input int fall_edge, input reg_request_t cut, output logic [31:0] prior,
+                               output bit prior_err, output logic [31:0] without, inout answer_t answer,
+                               output bit acked);
+    longint unsigned raised;
+    answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
+    void'(model.read(cut.addr, without));
+    ratio_start(cut, prior, prior_err, raised);
+    if (phase == CUT_WAITING)
+      while (answer.rise < fall_edge && mgmt_ack !== 1'b1) begin
+        mgmt_tick();
+        answer.rise++;
+      end
+    if (phase != CUT_WAITING || mgmt_ack === 1'b1) begin
+      ratio_wait(cut, rise_max, raised, answer);
+      check_answer(cut, answer, prior, prior_err, "the access before rst_mgmt_n");
+    end
+    acked = mgmt_ack === 1'b1;
+    if (phase == CUT_LOWERED) begin
+      mgmt_req = 1'b0;
+      mgmt_tick();
+    end
+    if (write_open) model.finish_write();
+    write_open = 0;
+  endtask
+
+  // A write acknowledged before the reset has taken effect. One that was not may have taken effect,
+  // but only with its own address and data. A read changes nothing.
+  task automatic abandon_resolve(input reg_request_t cut, input logic [31:0] without, input bit acked,
+                                 inout int performed, inout int skipped);
+    if (cut.kind == ACCESS_WRITE) resolve_write(cut, without, !acked, performed, skipped);
+    else check_entry(cut.addr, "a read abandoned by rst_mgmt_n");
+  endtask
+
+  task automatic abandon_case(input int phase, input int fall_edge, input int length, input reg_request_t cut,
+                              input reg_request_t next, input int mode, input string label,
+                              inout int performed, inout int skipped);
+    logic [31:0] prior;
+    bit prior_err;
+    logic [31:0] without;
+    answer_t answer;
+    bit acked;
+    int answers;
+    int expected;
+    int rise;
+    string state;
+    answers = watch_answers;
+    abandon_start(phase, fall_edge, cut, prior, prior_err, without, answer, acked);
+    state = acked ? string'("acknowledged") : string'("open");
+    abandon_pulse(length, cut, next, phase != CUT_LOWERED, prior, prior_err, answer, acked);
+    if (acked && state == "open") state = "acknowledged as the pin fell";
+    abandon_next(next, mode, expected, rise);
+    if (watch_answers - answers > expected + int'(acked))
+      ratio_fail($sformatf("the %s abandoned by rst_mgmt_n was acknowledged: %0d acknowledges for %0d answered requests",
+                           access_text(cut), watch_answers - answers, expected + int'(acked)));
+    if (mode == NEXT_IDLE)
+      note($sformatf("rst_mgmt_n for %0d edges %s (%s, %s), %s", length, label, cut_text(cut), state,
+                     next_text(mode, next)));
+    else
+      note($sformatf("rst_mgmt_n for %0d edges %s (%s, %s), %s at once and answered after %0d cycles", length, label,
+                     cut_text(cut), state, next_text(mode, next), rise));
+    abandon_resolve(cut, without, acked, performed, skipped);
+    check_entry(next.addr, "the access after rst_mgmt_n");
+  endtask
+
+  // A second reset while the first request after a reset still waits behind the abandoned one.
+  task automatic abandon_twice(input int gap, input int length, input reg_request_t cut, input reg_request_t second,
+                               input reg_request_t third, inout int performed, inout int skipped);
+    logic [31:0] prior;
+    bit prior_err;
+    logic [31:0] without;
+    logic [31:0] second_without;
+    longint unsigned raised;
+    answer_t answer;
+    answer_t second_answer;
+    bit acked;
+    bit second_acked;
+    int answers;
+    int expected;
+    int rise;
+    answers = watch_answers;
+    abandon_start(CUT_WAITING, 1, cut, prior, prior_err, without, answer, acked);
+    abandon_pulse(2, cut, second, 1'b1, prior, prior_err, answer, acked);
+
+    second_answer = '{'0, 1'b0, 0, 0.0, 1'b0, 1'b0, 1'b0};
+    void'(model.read(second.addr, second_without));
+    ratio_start(second, prior, prior_err, raised);
+    while (second_answer.rise < gap && mgmt_ack !== 1'b1) begin
+      mgmt_tick();
+      second_answer.rise++;
+    end
+    second_acked = mgmt_ack === 1'b1;
+    if (second_acked) begin
+      ratio_wait(second, rise_max, raised, second_answer);
+      check_answer(second, second_answer, prior, prior_err, "the first access after rst_mgmt_n");
+    end
+    if (write_open) model.finish_write();
+    write_open = 0;
+    abandon_pulse(length, second, third, 1'b1, prior, prior_err, second_answer, second_acked);
+    abandon_next(third, NEXT_READ, expected, rise);
+    if (watch_answers - answers > expected + int'(acked) + int'(second_acked))
+      ratio_fail($sformatf("an access abandoned by rst_mgmt_n was acknowledged: %0d acknowledges for %0d answered requests",
+                           watch_answers - answers, expected + int'(acked) + int'(second_acked)));
+    note($sformatf("rst_mgmt_n for 2 edges just after a %s rose, then for %0d edges %0d cycles after the next request (%s, %s), a read answered after %0d cycles",
+                   cut_text(cut), length, gap, cut_text(second), second_acked ? string'("acknowledged") : string'("open"), rise));
+    abandon_resolve(cut, without, acked, performed, skipped);
+    abandon_resolve(second, second_without, second_acked, performed, skipped);
+    check_entry(third.addr, "a read after two resets");
+  endtask
+
+  // Every phase of the handshake, with the pins changed in the first cycle after the reset.
+  task automatic abandon_run();
+    int performed;
+    int skipped;
+    int key;
+    int working_edge;
+    performed = 0;
+    skipped = 0;
+    for (int k = 0; k < HBR_KEYS; k++) ratio_check(map_write(k), "an HBR map write");
+    key = 0;
+
+    // request just raised, at every phase of clk_core
+    for (int shift = 0; shift < core_phases(); shift++)
+      for (int mode = NEXT_READ; mode <= NEXT_IDLE; mode++) begin
+        align_core(shift);
+        abandon_case(CUT_WAITING, 1, 2, map_write(key), next_access(key + 1, mode), mode,
+                     $sformatf("just after the request rose (phase %0d)", shift), performed, skipped);
+        key += 3;
+      end
+
+    // request registered but not yet seen by the core, and the core at work, also with one-edge resets
+    working_edge = rise_low / 2 > 3 ? rise_low / 2 : 3;
+    for (int length = 1; length <= 2; length++)
+      for (int mode = NEXT_READ; mode <= NEXT_IDLE; mode++) begin
+        reg_request_t cut;
+        cut = mode == NEXT_IDLE && length == 2 ? read_of(map_addr(key)) : map_write(key);
+        abandon_case(CUT_WAITING, 2, length, cut, next_access(key + 1, mode), mode,
+                     "two cycles after the request rose", performed, skipped);
+        key += 3;
+        abandon_case(CUT_WAITING, working_edge, length, map_write(key), next_access(key + 1, mode), mode,
+                     $sformatf("%0d cycles after the request rose", working_edge), performed, skipped);
+        key += 3;
+      end
+
+    // done on its way back: the clear lands two edges before to one edge after the acknowledge of
+    // the same write timed just before it, and a one-edge reset is followed by a read
+    for (int offset = 5; offset >= 2; offset--)
+      for (int length = 1; length <= 2; length++) begin
+        answer_t timed;
+        int mode;
+        mode = length == 1 ? NEXT_READ : (offset % 2 == 0 ? NEXT_IDLE : NEXT_WRITE);
+        align_core(0);
+        ratio_access(map_write(key), "a timed HBR map write", timed);
+        align_core(0);
+        abandon_case(CUT_WAITING, timed.rise > offset + 1 ? timed.rise - offset : 1, length, map_write(key),
+                     next_access(key + 1, mode), mode,
+                     $sformatf("%0d cycles before its acknowledge", offset), performed, skipped);
+        key += 3;
+      end
+
+    // acknowledge high, and the request lowered before the core saw it fall
+    for (int mode = NEXT_READ; mode <= NEXT_IDLE; mode++) begin
+      abandon_case(CUT_ACKNOWLEDGED, 0, 2, map_write(key), next_access(key + 1, mode), mode,
+                   "while mgmt_ack is high", performed, skipped);
+      key += 3;
+      abandon_case(CUT_LOWERED, 0, 2, map_write(key), next_access(key + 1, mode), mode,
+                   "one cycle after the request fell", performed, skipped);
+      key += 3;
+    end
+
+    // a second reset while the next request waits
+    for (int gap = 1; gap <= 3; gap += 2) begin
+      abandon_twice(gap, gap == 1 ? 2 : 1, map_write(key), map_write(key + 1), read_of(map_addr(key + 2)), performed, skipped);
+      key += 3;
+    end
+
+    for (int k = 0; k < HBR_KEYS; k++) check_entry(map_addr(k), "every reset that abandoned an access");
+    note($sformatf("writes abandoned by rst_mgmt_n with the pins changed at once: %0d took effect, %0d did not; every HBR map entry of port %0d read back",
+                   performed, skipped, ABANDON_PORT));
+  endtask
+
   // rst_core_n in each phase of the handshake
 
   bit pull_core;
@@ -3634,6 +4010,9 @@
       end
     note($sformatf("writes cut by rst_mgmt_n before their acknowledge: %0d took effect, %0d did not", performed, skipped));
 
+    note("rst_mgmt_n abandons an access and the host drives the next one in the first cycle after it");
+    abandon_run();
+
     // lower the request at every phase of clk_core after the register-port resets
     for (int hold = 0; hold < 10; hold++) begin
       answer_t answer;
