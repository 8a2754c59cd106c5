// Didim-PBR bench parts

package pbr_tb_pkg;

  import pbr_model_pkg::*;

  // run state shared by the parts
  longint unsigned now;
  int unsigned error_count;
  int unsigned error_limit;
  string test_name;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= error_limit) $display("[%0d] ERROR %s: %s", now, test_name, message);
    if (error_count == error_limit) $display("[%0d] %s: further errors are counted but not printed", now, test_name);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s: %s", now, test_name, message);
  endfunction

  // Bench headers carry their tag in payload bits 31:0. Bit 29 marks a header that must be ignored.
  localparam logic [31:0] JUNK_TAG = 32'h2000_0000;

  function automatic logic [31:0] make_tag(input int port, input int unsigned seq);
    return {2'(port), 1'b0, 29'(seq)};
  endfunction

  class bench_random;
    longint unsigned state;

    function new(input longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int below(input int n);
      if (n <= 1) return 0;
      return int'(next() % n);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  // one accepted header and every outcome that the specification allows for it
  class header_record;
    int unsigned tag;
    int port;
    int sq;
    logic vc;
    logic [127:0] sent;
    logic [127:0] xlat[$];
    route_t outcomes[$];
    longint unsigned accepted;
    int unsigned changes;
    bit stable;
    bit must_launch;
    bit probe;
    bit overtaken;
    bit uncredited;

    function void add(input route_t r);
      foreach (outcomes[i]) if (outcomes[i] == r) return;
      outcomes.push_back(r);
    endfunction

    function bit may_drop();
      foreach (outcomes[i]) if (outcomes[i].reason != 0) return 1;
      return 0;
    endfunction

    function string describe();
      string text;
      text = $sformatf("tag %h port %0d sq %0d vc %0d accepted at %0d, sent %h", tag, port, sq, vc, accepted, sent);
      foreach (outcomes[i])
        if (outcomes[i].reason != 0) text = {text, $sformatf("\n      allowed: drop reason %0d", outcomes[i].reason)};
        else text = {text, $sformatf("\n      allowed: %h dests %h vc %0d", outcomes[i].hdr, outcomes[i].dests, outcomes[i].vc)};
      return text;
    endfunction
  endclass

  typedef struct packed {
    logic [2:0]  reason;
    logic [1:0]  port;
    logic [11:0] dpid;
  } drop_log_t;

  // A UIO header sent through a group, with its member's places among the least congested. A
  // member that the group lists twice has two places.
  typedef struct packed {
    int lane;
    int group;
    int count;
    int place;
    logic [GROUP_MEMBERS-1:0] places;
    int unsigned tag;
  } spread_t;

  class scoreboard;
    pbr_ref_model model;

    header_record by_tag [int unsigned];
    int unsigned order [PORTS][SUBQUEUES][$];
    int must_count [PORTS][SUBQUEUES];
    int unsigned released [PORTS][SUBQUEUES];

    // congestion as driven, and the vector before the last change
    logic [95:0] cong;
    logic [95:0] cong_prev;
    longint unsigned cong_changed;
    int unsigned changes;
    spread_t spread_now[$];
    longint unsigned spread_pairs;

    // capture statistics
    longint unsigned captured;
    longint unsigned lane_count [PORTS];
    longint unsigned dest_count [EGRESS_PORTS];
    longint unsigned lane_class_count [PORTS][4];
    int latency_max;
    int probe_count;
    int latency_bound;
    longint unsigned watch [int unsigned];

    // lane order of the captures while all four lanes share one bank
    bit rotation_on;
    int rotation_last;
    int rotation_breaks;

    // drop and correction accounting since the counters were last cleared
    int drop_definite [1:5];
    int drop_possible [1:5];
    drop_log_t drop_log[$];
    int fix_min;
    int fix_max;

    function new(input pbr_ref_model m);
      model = m;
      cong = '0;
      cong_prev = '0;
      cong_changed = 0;
      changes = 0;
      spread_pairs = 0;
      latency_bound = LATENCY_BOUND;
      rotation_on = 0;
      clear_all();
      clear_counts();
      clear_stats();
    endfunction

    function void clear_all();
      by_tag.delete();
      foreach (must_count[p, s]) begin
        order[p][s].delete();
        must_count[p][s] = 0;
        released[p][s] = 0;
      end
    endfunction

    function void clear_counts();
      for (int r = 1; r <= 5; r++) begin
        drop_definite[r] = 0;
        drop_possible[r] = 0;
      end
      drop_log.delete();
      fix_min = 0;
      fix_max = 0;
    endfunction

    function void clear_stats();
      captured = 0;
      foreach (lane_count[l]) lane_count[l] = 0;
      foreach (dest_count[d]) dest_count[d] = 0;
      foreach (lane_class_count[l, c]) lane_class_count[l][c] = 0;
      latency_max = 0;
      probe_count = 0;
    endfunction

    function int outstanding_launches();
      int count;
      count = 0;
      foreach (must_count[p, s]) count += must_count[p][s];
      return count;
    endfunction

    function void set_cong(input logic [95:0] value);
      if (value == cong) return;
      cong_prev = cong;
      cong = value;
      cong_changed = now;
      repredict();
    endfunction

    function void add_routes(input header_record rec, input logic [127:0] hdr);
      rec.add(model.route(rec.vc, hdr, cong, 0));
      if (model.pending && model.routing_register(model.pending_addr))
        rec.add(model.route(rec.vc, hdr, cong, 1));
      // the block sees the congestion levels a few cycles late
      if (now < cong_changed + 16) rec.add(model.route(rec.vc, hdr, cong_prev, 0));
    endfunction

    function void update_launch(input header_record rec);
      if (rec.must_launch && rec.may_drop()) begin
        rec.must_launch = 0;
        must_count[rec.port][rec.sq]--;
        released[rec.port][rec.sq]++;
      end
    endfunction

    // A header was accepted at the coming edge.
    // A header sent without a credit may be discarded, so it is never required.
    function void accept(input int port, input logic vc, input logic [127:0] hdr, input bit probe,
                         input bit uncredited = 0);
      header_record rec;
      logic [127:0] other;
      rec = new();
      rec.tag = hdr[31:0];
      rec.port = port;
      rec.vc = vc;
      rec.sq = subqueue_of(hdr, vc);
      rec.sent = hdr;
      rec.accepted = now + 1;
      rec.changes = changes;
      rec.stable = !model.pending && now >= cong_changed + 16;
      rec.probe = probe;
      rec.overtaken = 0;
      rec.uncredited = uncredited;
      rec.xlat.push_back(model.translate(port, hdr, 0));
      if (model.pending && model.translation_register(model.pending_addr)) begin
        other = model.translate(port, hdr, 1);
        if (other != rec.xlat[0]) rec.xlat.push_back(other);
      end
      foreach (rec.xlat[i]) add_routes(rec, rec.xlat[i]);
      rec.must_launch = !rec.may_drop() && !uncredited;
      if (by_tag.exists(rec.tag)) fail($sformatf("bench reused tag %h", rec.tag));
      by_tag[rec.tag] = rec;
      order[port][rec.sq].push_back(rec.tag);
      if (rec.must_launch) must_count[port][rec.sq]++;
    endfunction

    // After a routing input changes, every header not yet seen may take the new path.
    function void repredict();
      changes++;
      foreach (by_tag[tag]) begin
        header_record rec;
        rec = by_tag[tag];
        foreach (rec.xlat[i]) rec.add(model.route(rec.vc, rec.xlat[i], cong, 0));
        update_launch(rec);
      end
    endfunction

    function void count_fix(input bit all_fixed, input bit any_fixed);
      if (all_fixed) begin
        fix_min++;
        model.count_fix();
      end
      if (any_fixed) fix_max++;
    endfunction

    function void resolve_drop(input header_record rec);
      int reasons;
      int reason;
      bit all_fixed;
      bit any_fixed;
      reasons = 0;
      reason = 0;
      all_fixed = 1;
      any_fixed = 0;
      foreach (rec.outcomes[i]) begin
        route_t r;
        r = rec.outcomes[i];
        if (r.reason == 0) continue;
        reasons |= 1 << r.reason;
        reason = int'(r.reason);
        drop_log.push_back({r.reason, 2'(rec.port), hdr_dpid(r.hdr)});
        // an unmapped header may or may not be looked up
        if (r.reason == 3'(DROP_HBR_UNMAPPED)) all_fixed = 0;
        else if (!r.fixed) all_fixed = 0;
        if (r.fixed) any_fixed = 1;
      end
      if ($countones(reasons) == 1) begin
        drop_definite[reason]++;
        model.count_drop(reason, rec.port, hdr_dpid(rec.outcomes[0].hdr));
      end
      else begin
        for (int r = 1; r <= 5; r++) if ((reasons >> r) & 1) drop_possible[r]++;
      end
      count_fix(all_fixed, any_fixed);
    endfunction

    function void retire(input header_record rec, input int position);
      order[rec.port][rec.sq].delete(position);
      if (rec.must_launch) begin
        must_count[rec.port][rec.sq]--;
        released[rec.port][rec.sq]++;
      end
      by_tag.delete(rec.tag);
    endfunction

    // The crossbar captures a header of lane at the coming edge.
    function void capture(input int lane, input int dest, input logic vc, input logic [127:0] hdr);
      header_record rec;
      int unsigned tag;
      int position;
      bit matched;
      bit all_fixed;
      bit any_fixed;
      int latency;
      tag = hdr[31:0];
      if (!by_tag.exists(tag)) begin
        fail($sformatf("lane %0d presented a header that was never accepted or was already sent: %h dest %0d vc %0d",
                       lane, hdr, dest, vc));
        return;
      end
      rec = by_tag[tag];
      if (rec.port != lane) fail($sformatf("header of port %0d appeared on lane %0d", rec.port, lane));
      matched = 0;
      all_fixed = 1;
      any_fixed = 0;
      foreach (rec.outcomes[i]) begin
        route_t r;
        r = rec.outcomes[i];
        if (r.reason == 0 && r.hdr == hdr && r.dests[dest] && r.vc == vc) begin
          matched = 1;
          if (r.fixed) any_fixed = 1;
          else all_fixed = 0;
        end
      end
      if (!matched) begin
        fail($sformatf("lane %0d sent %h to egress %0d on vc %0d, which the specification does not allow for\n      %s",
                       lane, hdr, dest, vc, rec.describe()));
        all_fixed = 0;
      end
      count_fix(all_fixed, any_fixed);

      // note where a UIO header went when its routing state stayed the same from acceptance on
      if (matched && rec.stable && rec.changes == changes && rec.outcomes.size() == 1 && rec.outcomes[0].spread) begin
        int ports[$];
        spread_t entry;
        model.least_members(int'(rec.outcomes[0].group), cong, 0, ports);
        entry.lane = lane;
        entry.group = int'(rec.outcomes[0].group);
        entry.count = ports.size();
        entry.place = -1;
        entry.places = '0;
        entry.tag = tag;
        foreach (ports[i])
          if (ports[i] == dest && i < GROUP_MEMBERS) begin
            if (entry.place < 0) entry.place = i;
            entry.places[i] = 1'b1;
          end
        if (entry.place >= 0) spread_now.push_back(entry);
      end

      // check the order within the sub-queue, where a skipped header must have been dropped
      position = -1;
      foreach (order[rec.port][rec.sq][i]) if (order[rec.port][rec.sq][i] == tag) position = i;
      for (int i = 0; i < position; ) begin
        header_record ahead;
        ahead = by_tag[order[rec.port][rec.sq][i]];
        if (ahead.uncredited) begin
          retire(ahead, i);
          position--;
        end
        else if (ahead.may_drop()) begin
          resolve_drop(ahead);
          retire(ahead, i);
          position--;
        end
        else begin
          if (!ahead.overtaken)
            fail($sformatf("port %0d sub-queue %0d: header %h overtook the earlier header %h",
                           rec.port, rec.sq, tag, ahead.tag));
          ahead.overtaken = 1;
          i++;
        end
      end
      retire(rec, position);

      latency = int'(now + 1 - rec.accepted);
      if (rec.probe) begin
        probe_count++;
        if (latency > latency_max) latency_max = latency;
        if (latency > latency_bound)
          fail($sformatf("uncontended header %h took %0d cycles, more than %0d", tag, latency, latency_bound));
      end
      if (watch.exists(tag)) watch[tag] = now + 1;
      if (rotation_on) begin
        if (rotation_last >= 0 && lane != (rotation_last + 1) % PORTS) begin
          rotation_breaks++;
          if (rotation_breaks <= 4)
            note($sformatf("lane %0d took the bank after lane %0d, out of rotation", lane, rotation_last));
        end
        rotation_last = lane;
      end
      captured++;
      lane_count[lane]++;
      dest_count[dest]++;
      lane_class_count[lane][hdr_class(hdr)]++;
    endfunction

    // Four lanes that always hold a request for one bank must take it in turn.
    function void rotation_start();
      rotation_on = 1;
      rotation_last = -1;
      rotation_breaks = 0;
    endfunction

    // Lanes captured in one cycle were looked up in one cycle, with one free-running count, so
    // their places among the same least congested members differ by their lane numbers.
    function void check_spread();
      foreach (spread_now[a])
        for (int b = a + 1; b < spread_now.size(); b++)
          if (spread_now[a].group == spread_now[b].group && spread_now[a].count == spread_now[b].count) begin
            int count;
            bit aligned;
            count = spread_now[a].count;
            aligned = 0;
            for (int i = 0; i < count; i++)
              for (int j = 0; j < count; j++)
                if (spread_now[a].places[i] && spread_now[b].places[j]) begin
                  int offset;
                  offset = (j - i) - (spread_now[b].lane - spread_now[a].lane);
                  if (((offset % count) + count) % count == 0) aligned = 1;
                end
            spread_pairs++;
            if (!aligned)
              fail({$sformatf("group %0d: lanes %0d and %0d took places %0d and %0d of the %0d least congested members",
                              spread_now[a].group, spread_now[a].lane, spread_now[b].lane, spread_now[a].place,
                              spread_now[b].place, count),
                    $sformatf(" in one cycle (headers %h and %h), against the rotation by lane",
                              spread_now[a].tag, spread_now[b].tag)});
          end
      spread_now.delete();
    endfunction

    // whether the oldest header of a sub-queue was accepted at least age cycles ago
    function bit waiting(input int port, input int sq, input int age);
      if (order[port][sq].size() == 0) return 0;
      return by_tag[order[port][sq][0]].accepted + longint'(age) <= now;
    endfunction

    // Whether a head of the port, accepted at least age cycles ago, may be routed to the counter.
    // A head on the up VC whose entry turns it down uses a counter of the down VC.
    function bit waits_for(input int port, input int counter, input int age);
      for (int sq = 0; sq < SUBQUEUES; sq++)
        if (waiting(port, sq, age)) begin
          header_record rec;
          rec = by_tag[order[port][sq][0]];
          foreach (rec.outcomes[i])
            if (rec.outcomes[i].reason == 0 && rec.outcomes[i].dests[counter / 8] &&
                counter_of(counter / 8, int'(hdr_class(rec.outcomes[i].hdr)), int'(rec.outcomes[i].vc)) == counter)
              return 1;
        end
      return 0;
    endfunction

    // headers of the port still queued that may be routed to the counter
    function int queued_for(input int port, input int counter);
      int count;
      count = 0;
      for (int sq = 0; sq < SUBQUEUES; sq++)
        foreach (order[port][sq][j]) begin
          header_record rec;
          rec = by_tag[order[port][sq][j]];
          foreach (rec.outcomes[i])
            if (rec.outcomes[i].reason == 0 && rec.outcomes[i].dests[counter / 8] &&
                counter_of(counter / 8, int'(hdr_class(rec.outcomes[i].hdr)), int'(rec.outcomes[i].vc)) == counter) begin
              count++;
              break;
            end
        end
      return count;
    endfunction

    // After a drain, every header still held must have been dropped.
    function void drain_check();
      foreach (order[p, s]) begin
        while (order[p][s].size() > 0) begin
          header_record rec;
          rec = by_tag[order[p][s][0]];
          if (rec.uncredited) note($sformatf("header %h, sent without a credit, was discarded", rec.tag));
          else if (rec.may_drop()) resolve_drop(rec);
          else if (!rec.overtaken) fail($sformatf("header never reached the crossbar: %s", rec.describe()));
          retire(rec, 0);
        end
      end
    endfunction

    // A core reset discards every queued header.
    function void flush();
      foreach (must_count[p, s]) begin
        released[p][s] += must_count[p][s];
        must_count[p][s] = 0;
        order[p][s].delete();
      end
      by_tag.delete();
      clear_counts();
    endfunction
  endclass

  typedef struct packed {
    logic [127:0] hdr;
    logic         vc;
    logic         probe;
  } tx_item_t;

  // port controller with upstream credits per sub-queue and the link rules
  class port_ctrl;
    int id;
    scoreboard sb;
    bench_random rng;

    int credits [SUBQUEUES];
    tx_item_t pending [SUBQUEUES][$];
    longint unsigned pending_seq [SUBQUEUES][$];
    longint unsigned next_seq;
    int unsigned next_tag;
    int rr;
    bit in_order;
    int rate;
    bit junk;
    bit send_at_ready;
    tx_item_t uncredited[$];

    bit link;
    bit link_request;
    longint unsigned down_edge;
    longint unsigned up_edge;
    bit was_down;
    bit ready_seen;

    int ledger [SUBQUEUES];
    int unsigned ledger_released [SUBQUEUES];
    bit ledger_valid;

    longint unsigned sent;
    longint unsigned stall_cycles;

    logic valid_out;
    logic vc_out;
    logic [127:0] hdr_out;

    function new(input int port, input scoreboard board, input longint unsigned seed, input bit link_at_reset);
      id = port;
      sb = board;
      rng = new(seed);
      next_seq = 0;
      next_tag = 0;
      rr = 0;
      in_order = 0;
      rate = 100;
      junk = 1;
      send_at_ready = 0;
      link = link_at_reset;
      link_request = link;
      down_edge = 0;
      up_edge = 0;
      was_down = !link;
      valid_out = 0;
      vc_out = 0;
      hdr_out = '0;
      sent = 0;
      stall_cycles = 0;
      drop_state();
    endfunction

    function void drop_state();
      foreach (credits[s]) credits[s] = 0;
      ready_seen = 0;
      ledger_valid = 0;
    endfunction

    function void push(input logic [127:0] hdr, input logic vc, input bit probe);
      tx_item_t item;
      int s;
      hdr[31:0] = make_tag(id, next_tag);
      next_tag++;
      item.hdr = hdr;
      item.vc = vc;
      item.probe = probe;
      s = subqueue_of(hdr, vc);
      pending[s].push_back(item);
      pending_seq[s].push_back(next_seq);
      next_seq++;
    endfunction

    // Send a header without spending a credit, against the link rules.
    function void push_uncredited(input logic [127:0] hdr, input logic vc);
      tx_item_t item;
      hdr[31:0] = make_tag(id, next_tag);
      next_tag++;
      item.hdr = hdr;
      item.vc = vc;
      item.probe = 0;
      uncredited.push_back(item);
    endfunction

    function int backlog();
      int count;
      count = 0;
      foreach (pending[s]) count += pending[s].size();
      return count;
    endfunction

    function void discard();
      foreach (pending[s]) begin
        pending[s].delete();
        pending_seq[s].delete();
      end
    endfunction

    // headers waiting in sub-queues that still hold a credit
    function int sendable();
      int count;
      count = 0;
      foreach (pending[s]) if (credits[s] > 0) count += pending[s].size();
      return count;
    endfunction

    function int choose();
      if (in_order) begin
        int best;
        best = -1;
        foreach (pending[s])
          if (pending[s].size() > 0 && (best < 0 || pending_seq[s][0] < pending_seq[best][0])) best = s;
        if (best >= 0 && credits[best] > 0) return best;
        return -1;
      end
      for (int i = 0; i < SUBQUEUES; i++) begin
        int s;
        s = (rr + i) % SUBQUEUES;
        if (pending[s].size() > 0 && credits[s] > 0) begin
          rr = (s + 1) % SUBQUEUES;
          return s;
        end
      end
      return -1;
    endfunction

    // Take the block's outputs of the last edge and drive the inputs for the next one.
    function void step(input logic ready, input logic [7:0] crd_rtn);
      int s;
      bit first;
      first = ready && !ready_seen;

      // credits returned one cycle ago may precede the crossbar capture by one cycle
      if (ledger_valid)
        for (int q = 0; q < SUBQUEUES; q++)
          if (ledger[q] - int'(sb.released[id][q] - ledger_released[q]) > QUEUE_DEPTH)
            fail($sformatf("port %0d sub-queue %0d: credits held plus headers still in the block reached %0d",
                           id, q, ledger[q] - int'(sb.released[id][q] - ledger_released[q])));

      // take returned credits
      if (!ready) begin
        if (ready_seen) note($sformatf("port %0d sees ready low and drops its credits", id));
        if (crd_rtn != 0) fail($sformatf("port %0d: credit returned while ready is low", id));
        drop_state();
      end
      else begin
        ready_seen = 1;
        if (crd_rtn != 0 && was_down && now >= down_edge + 3 && (!link || now <= up_edge + 1))
          fail($sformatf("port %0d: credits %b returned while the link is down or within 2 cycles of its rise",
                         id, crd_rtn));
        if (link)
          for (int q = 0; q < SUBQUEUES; q++)
            if (crd_rtn[q]) credits[q]++;
      end

      // apply link changes, keeping the link down for at least 4 cycles
      if (link_request != link) begin
        if (!link_request) begin
          link = 0;
          foreach (credits[q]) credits[q] = 0;
          down_edge = now + 1;
          was_down = 1;
        end
        else if (now + 1 >= down_edge + 4) begin
          link = 1;
          up_edge = now + 1;
        end
      end

      foreach (ledger[q]) begin
        ledger[q] = credits[q] + sb.must_count[id][q];
        ledger_released[q] = sb.released[id][q];
      end
      ledger_valid = ready;

      // send a header
      valid_out = 0;
      vc_out = rng.next() & 1;
      hdr_out = {rng.next(), rng.next(), rng.next(), rng.next()};
      if (ready && link && uncredited.size() > 0) begin
        tx_item_t item;
        item = uncredited.pop_front();
        valid_out = 1;
        vc_out = item.vc;
        hdr_out = item.hdr;
        sent++;
        sb.accept(id, item.vc, item.hdr, item.probe, 1);
      end
      else if (ready && link) begin
        s = -1;
        if (rng.chance(rate)) s = choose();
        // the block accepts a header in the first cycle after ready rises, before any credit
        if (first && send_at_ready) begin
          foreach (pending[q]) if (s < 0 && pending[q].size() > 0) s = q;
          send_at_ready = 0;
        end
        if (s >= 0) begin
          tx_item_t item;
          item = pending[s].pop_front();
          void'(pending_seq[s].pop_front());
          credits[s]--;
          valid_out = 1;
          vc_out = item.vc;
          hdr_out = item.hdr;
          sent++;
          sb.accept(id, item.vc, item.hdr, item.probe);
        end
        else
          foreach (pending[q]) if (pending[q].size() > 0 && credits[q] == 0) begin
            stall_cycles++;
            break;
          end
      end
      else if (junk) begin
        valid_out = rng.next() & 1;
        hdr_out[31:0] = JUNK_TAG | (rng.next() & 32'h1fff_ffff);
      end
    endfunction
  endclass

  // Launches on one counter, an entry for each cycle with a launch: the lanes that launched, whether
  // the counter was left empty, the lanes that had a header waiting for it, and the lanes that may
  // have been without a crossbar slot since the entry before.
  class launch_log;
    int counter;
    longint unsigned at[$];
    logic [3:0] lanes[$];
    bit emptied[$];
    logic [3:0] waiting[$];
    logic [3:0] short[$];
    logic [3:0] short_since;

    function new(input int logged);
      counter = logged;
      short_since = '0;
    endfunction
  endclass

  localparam int RETURN_NORMAL = 0;
  localparam int RETURN_HOLD = 1;
  localparam int RETURN_SLOW = 2;

  // crossbar with slots per lane, egress credit counters, egress buffers and congestion
  class xbar_model;
    scoreboard sb;
    bench_random rng;

    bit ready_seen;
    int slots [PORTS];
    int slot_cap [PORTS];
    logic [3:0] gnt_out;
    int grant_percent [PORTS];

    int credits [EGRESS_COUNTERS];
    int return_mode [EGRESS_COUNTERS];
    int owed [EGRESS_COUNTERS];
    longint unsigned slow_last [EGRESS_COUNTERS];
    int slow_period;
    int return_queue[$];
    int slow_list[$];
    logic [3:0] crd_valid_out;
    logic [31:0] crd_id_out;

    int egress_queue [EGRESS_PORTS][$];
    longint unsigned egress_due [EGRESS_PORTS][$];
    int drain_limit;
    int return_delay;

    int advertised[$];
    int advertise_each;

    logic [2:0] cong [EGRESS_PORTS];

    longint unsigned captures;
    longint unsigned spent [EGRESS_COUNTERS];

    // launch logs of the counters under watch
    launch_log logs [int];
    int log_age;

    // Slots granted and used per lane, the grants kept for the last eight cycles. A lane surely held
    // a slot at a cycle when the grants of three cycles before it outnumber its launches up to three
    // cycles after it, whatever the latency of the block's slot count.
    longint unsigned granted [PORTS];
    longint unsigned launched [PORTS];
    longint unsigned granted_past [PORTS][8];

    function new(input scoreboard board, input longint unsigned seed);
      sb = board;
      rng = new(seed);
      foreach (grant_percent[l]) begin
        grant_percent[l] = 100;
        slot_cap[l] = SLOT_LIMIT;
      end
      log_age = 40;
      foreach (granted[l]) begin
        granted[l] = 0;
        launched[l] = 0;
        foreach (granted_past[l][i]) granted_past[l][i] = 0;
      end
      foreach (return_mode[c]) begin
        return_mode[c] = RETURN_NORMAL;
        slow_last[c] = 0;
      end
      foreach (cong[p]) cong[p] = '0;
      foreach (spent[c]) spent[c] = 0;
      slow_period = 40;
      drain_limit = 0;
      return_delay = 4;
      advertise_each = 0;
      captures = 0;
      drop_state();
    endfunction

    function void drop_state();
      ready_seen = 0;
      foreach (slots[l]) begin
        slots[l] = 0;
        granted[l] = launched[l];
        foreach (granted_past[l][i]) granted_past[l][i] = launched[l];
      end
      foreach (credits[c]) begin
        credits[c] = 0;
        owed[c] = 0;
      end
      return_queue.delete();
      foreach (egress_queue[p]) begin
        egress_queue[p].delete();
        egress_due[p].delete();
      end
      gnt_out = '0;
      crd_valid_out = '0;
      crd_id_out = '0;
    endfunction

    function logic [95:0] cong_bus();
      logic [95:0] bus;
      foreach (cong[p]) bus[3 * p +: 3] = cong[p];
      return bus;
    endfunction

    // Credits that every counter in the list gets when ready rises, in pairs so that some cycles
    // carry two returns to one counter.
    function void set_advertisement(input int counters[$], input int each);
      advertised = counters;
      advertise_each = each;
    endfunction

    function void advertise();
      for (int round = 0; round < advertise_each; round += 2)
        foreach (advertised[i]) begin
          return_queue.push_back(advertised[i]);
          if (round + 1 < advertise_each) return_queue.push_back(advertised[i]);
        end
    endfunction

    function void give(input int counter, input int count);
      repeat (count) return_queue.push_back(counter);
    endfunction

    // Return up to four credits to one counter in the next cycle.
    function void give_burst(input int counter, input int count);
      repeat (count) return_queue.push_front(counter);
    endfunction

    function launch_log log_start(input int counter);
      logs[counter] = new(counter);
      return logs[counter];
    endfunction

    function void log_stop(input int counter);
      logs.delete(counter);
    endfunction

    function void set_mode(input int counter, input int mode);
      if (return_mode[counter] == RETURN_SLOW && mode != RETURN_SLOW)
        foreach (slow_list[i]) if (slow_list[i] == counter) begin
          slow_list.delete(i);
          break;
        end
      if (mode == RETURN_SLOW && return_mode[counter] != RETURN_SLOW) slow_list.push_back(counter);
      return_mode[counter] = mode;
      // returns already queued for the counter are held back too
      if (mode != RETURN_NORMAL)
        for (int i = return_queue.size() - 1; i >= 0; i--)
          if (return_queue[i] == counter) begin
            return_queue.delete(i);
            owed[counter]++;
          end
      if (mode == RETURN_NORMAL) begin
        repeat (owed[counter]) return_queue.push_back(counter);
        owed[counter] = 0;
      end
    endfunction

    function void step(input logic ready, input logic [3:0] req_valid, input logic [19:0] req_dest,
                       input logic [3:0] req_vc, input logic [511:0] req_hdr);
      int issued;
      int retry[$];

      if (!ready) begin
        if (req_valid != 0) fail($sformatf("xb_req_valid %b while xb_ready is low", req_valid));
        if (ready_seen) note("crossbar sees xb_ready low and drops its slots and credits");
        drop_state();
        return;
      end
      if (!ready_seen) begin
        ready_seen = 1;
        advertise();
      end

      // lanes waiting for each logged counter, taken before this cycle's captures retire
      foreach (logs[c]) begin
        launch_log log;
        logic [3:0] waiting;
        logic [3:0] lanes;
        log = logs[c];
        for (int l = 0; l < PORTS; l++) begin
          waiting[l] = sb.waits_for(l, c, log_age);
          lanes[l] = req_valid[l] &&
                     counter_of(int'(req_dest[5 * l +: 5]), int'(hdr_class(req_hdr[128 * l +: 128])), int'(req_vc[l])) == c;
          if (longint'(granted_past[l][(now + 2) % 8]) - longint'(launched[l]) - longint'(req_valid[l]) < 1)
            log.short_since[l] = 1'b1;
        end
        if (lanes != 0) begin
          log.at.push_back(now);
          log.lanes.push_back(lanes);
          log.emptied.push_back(credits[c] == $countones(lanes));
          log.waiting.push_back(waiting);
          log.short.push_back(log.short_since);
          log.short_since = '0;
        end
      end

      // check captures against the slots and credits given before the last cycle
      for (int l = 0; l < PORTS; l++) begin
        if (req_valid[l]) begin
          int dest;
          int counter;
          int fresh;
          logic [127:0] hdr;
          dest = int'(req_dest[5 * l +: 5]);
          hdr = req_hdr[128 * l +: 128];
          counter = counter_of(dest, int'(hdr_class(hdr)), int'(req_vc[l]));
          if (slots[l] - int'(gnt_out[l]) <= 0)
            fail($sformatf("lane %0d sent without a crossbar slot", l));
          slots[l]--;
          fresh = 0;
          for (int i = 0; i < 4; i++) if (crd_valid_out[i] && int'(crd_id_out[8 * i +: 8]) == counter) fresh++;
          if (credits[counter] - fresh <= 0)
            fail($sformatf("lane %0d sent to egress %0d class %0d vc %0d without an egress credit",
                           l, dest, hdr_class(hdr), req_vc[l]));
          credits[counter]--;
          spent[counter]++;
          launched[l]++;
          captures++;
          egress_queue[dest].push_back(counter);
          egress_due[dest].push_back(now + return_delay);
          sb.capture(l, dest, req_vc[l], hdr);
        end
      end

      sb.check_spread();

      // drain the egress buffers
      for (int p = 0; p < EGRESS_PORTS; p++) begin
        int drained;
        drained = 0;
        while (egress_queue[p].size() > 0 && egress_due[p][0] <= now && (drain_limit == 0 || drained < drain_limit)) begin
          int counter;
          counter = egress_queue[p].pop_front();
          void'(egress_due[p].pop_front());
          drained++;
          if (return_mode[counter] == RETURN_NORMAL) return_queue.push_back(counter);
          else owed[counter]++;
        end
      end
      foreach (slow_list[i]) begin
        int counter;
        counter = slow_list[i];
        if (owed[counter] > 0 && now >= slow_last[counter] + slow_period) begin
          owed[counter]--;
          slow_last[counter] = now;
          return_queue.push_back(counter);
        end
      end

      // grant slots, up to the lane's cap
      for (int l = 0; l < PORTS; l++) begin
        gnt_out[l] = 0;
        if (slots[l] < slot_cap[l] && rng.chance(grant_percent[l])) begin
          gnt_out[l] = 1;
          slots[l]++;
          granted[l]++;
        end
        granted_past[l][now % 8] = granted[l];
      end

      // return up to four credits, at most 63 held per counter
      crd_valid_out = '0;
      crd_id_out = rng.next();
      issued = 0;
      while (issued < 4 && return_queue.size() > 0) begin
        int counter;
        counter = return_queue.pop_front();
        if (credits[counter] >= COUNTER_LIMIT) begin
          retry.push_back(counter);
          continue;
        end
        credits[counter]++;
        crd_valid_out[issued] = 1;
        crd_id_out[8 * issued +: 8] = 8'(counter);
        issued++;
      end
      foreach (retry[i]) return_queue.push_back(retry[i]);
    endfunction
  endclass

endpackage
