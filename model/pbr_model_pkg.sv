// Didim-PBR reference model

package pbr_model_pkg;

  // sizes
  localparam int PORTS = 4;
  localparam int SUBQUEUES = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int ROUTE_GROUPS = 8;
  localparam int GROUP_MEMBERS = 8;
  localparam int HBR_KEYS = 16;
  localparam int DRT_ENTRIES = 4096;
  localparam int EGRESS_PORTS = 32;
  localparam int EGRESS_COUNTERS = 256;
  localparam int COUNTER_LIMIT = 63;
  localparam int SLOT_LIMIT = 15;
  localparam int CLEAR_CYCLES = 256;
  localparam int LATENCY_BOUND = 12;

  // message classes
  localparam int CLASS_REQ = 0;
  localparam int CLASS_RWD = 1;
  localparam int CLASS_NDR = 2;
  localparam int CLASS_DRS = 3;

  // drop reasons, in order of precedence
  localparam int DROP_NONE = 0;
  localparam int DROP_HBR_UNMAPPED = 1;
  localparam int DROP_ECC_UNCORRECTABLE = 2;
  localparam int DROP_INVALID = 3;
  localparam int DROP_VC_VIOLATION = 4;
  localparam int DROP_EMPTY_GROUP = 5;

  // lookup check results
  localparam int ECC_CLEAN = 0;
  localparam int ECC_FIXED = 1;
  localparam int ECC_BAD = 2;

  // register map
  localparam int REG_ID = 'h0000;
  localparam int REG_STATUS = 'h0001;
  localparam int REG_ECC_DIAG = 'h0002;
  localparam int REG_PORT_PID = 'h0004;
  localparam int REG_DROP_HBR = 'h0010;
  localparam int REG_DROP_ECC = 'h0011;
  localparam int REG_DROP_INVALID = 'h0012;
  localparam int REG_DROP_VC = 'h0013;
  localparam int REG_DROP_GROUP = 'h0014;
  localparam int REG_DROP_FIRST = 'h0015;
  localparam int REG_ECC_CORRECTED = 'h0016;
  localparam int REG_HBR_MAP = 'h0100;
  localparam int REG_RGT_COUNT = 'h0200;
  localparam int REG_RGT_MEMBER = 'h0400;
  localparam int REG_DRT = 'h1000;

  localparam logic [31:0] ID_VALUE = 32'h5042_5201;

  // register-port timing
  localparam real MGMT_PERIOD_NS = 4.0;
  localparam int RESET_SYNC_CYCLES = 3;
  localparam int MGMT_ACCESS_CYCLES = 24;

  // codeword positions of data bits 0 to 25
  localparam int DATA_POSITION [26] = '{
    3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18,
    19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31
  };

  // header fields

  function automatic logic [11:0] hdr_dpid(input logic [127:0] hdr);
    return hdr[127:116];
  endfunction

  function automatic logic [11:0] hdr_spid(input logic [127:0] hdr);
    return hdr[115:104];
  endfunction

  function automatic logic [1:0] hdr_class(input logic [127:0] hdr);
    return hdr[103:102];
  endfunction

  function automatic logic hdr_uio(input logic [127:0] hdr);
    return hdr[101];
  endfunction

  function automatic logic hdr_pbr(input logic [127:0] hdr);
    return hdr[100];
  endfunction

  function automatic logic [3:0] hdr_key(input logic [127:0] hdr);
    return hdr[99:96];
  endfunction

  function automatic logic [127:0] make_header(input logic [11:0] dpid, input logic [11:0] spid,
                                               input logic [1:0] msg_class, input logic uio,
                                               input logic pbr, input logic [3:0] key,
                                               input logic [95:0] payload);
    return {dpid, spid, msg_class, uio, pbr, key, payload};
  endfunction

  function automatic int subqueue_of(input logic [127:0] hdr, input logic vc);
    return 2 * int'(hdr[103:102]) + int'(vc);
  endfunction

  function automatic int counter_of(input int egress, input int msg_class, input int vc);
    return egress * 8 + msg_class * 2 + vc;
  endfunction

  function automatic int drt_bank(input logic [11:0] dpid);
    return int'(dpid[2:0]);
  endfunction

  // register-port handshake

  // clk_mgmt edges that hold a number of clk_core cycles
  function automatic int mgmt_edges(input real core_ns, input real core_cycles);
    return int'($ceil(core_cycles * core_ns / MGMT_PERIOD_NS));
  endfunction

  // Request register, three clk_core edges into the core and one late, the access (a
  // read-modify-write whose two bank cycles each wait at most 8 cycles), then the done
  // synchronizer, one late edge and mgmt_ack.
  function automatic int ack_rise_max(input real core_ns);
    return 1 + mgmt_edges(core_ns, 3 + 1 + MGMT_ACCESS_CYCLES) + 4;
  endfunction

  // A core reset from its pin to the end of the clear.
  function automatic int core_reset_edges(input real core_ns, input int pin_cycles);
    return mgmt_edges(core_ns, pin_cycles + 2 * RESET_SYNC_CYCLES + CLEAR_CYCLES);
  endfunction

  // DRT entries

  function automatic logic [25:0] make_entry(input logic valid, input logic group, input logic down,
                                             input logic [4:0] target, input logic [17:0] tag);
    return {valid, group, down, target, tag};
  endfunction

  function automatic logic [25:0] check_mask(input int k);
    logic [25:0] mask;
    mask = '0;
    for (int i = 0; i < 26; i++)
      if (((DATA_POSITION[i] >> k) & 1) != 0) mask[i] = 1'b1;
    return mask;
  endfunction

  function automatic logic [31:0] secded_encode(input logic [25:0] data);
    logic [31:0] code;
    code = {6'b0, data};
    for (int k = 0; k < 5; k++)
      code[26 + k] = ^(data & check_mask(k));
    code[31] = ^code[30:0];
    return code;
  endfunction

  // Return ECC_CLEAN, ECC_FIXED or ECC_BAD; data is corrected where it can be.
  function automatic int secded_decode(input logic [31:0] code, output logic [25:0] data);
    logic [4:0] syndrome;
    logic parity;
    data = code[25:0];
    for (int k = 0; k < 5; k++)
      syndrome[k] = code[26 + k] ^ (^(code[25:0] & check_mask(k)));
    parity = ^code;
    if (!parity && syndrome == 0) return ECC_CLEAN;
    if (!parity) return ECC_BAD;
    for (int i = 0; i < 26; i++)
      if (DATA_POSITION[i] == int'(syndrome)) data[i] = ~data[i];
    return ECC_FIXED;
  endfunction

  // One prediction for a header: its drop reason, or its header, egress set and VC.
  typedef struct packed {
    logic [2:0]   reason;
    logic         spread;
    logic [4:0]   group;
    logic         fixed;
    logic         vc;
    logic [31:0]  dests;
    logic [127:0] hdr;
  } route_t;

  class pbr_ref_model;

    // tables and registers
    logic [31:0] drt [DRT_ENTRIES];
    logic [3:0]  rgt_count [ROUTE_GROUPS];
    logic [4:0]  rgt_member [ROUTE_GROUPS][GROUP_MEMBERS];
    logic [12:0] hbr_map [PORTS][HBR_KEYS];
    logic [11:0] port_pid [PORTS];
    logic [31:0] ecc_diag;
    logic [15:0] drop_count [1:5];
    logic [31:0] drop_first;
    logic [15:0] ecc_corrected;

    // inputs to STATUS
    bit ready;
    logic [3:0] links;

    // a write that the block may or may not have applied yet
    bit pending;
    int pending_addr;
    logic [31:0] pending_old;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (drt[d]) drt[d] = '0;
      foreach (rgt_count[g]) rgt_count[g] = '0;
      foreach (rgt_member[g, m]) rgt_member[g][m] = '0;
      foreach (hbr_map[p, k]) hbr_map[p][k] = '0;
      foreach (port_pid[p]) port_pid[p] = '0;
      ecc_diag = '0;
      for (int r = 1; r <= 5; r++) drop_count[r] = '0;
      drop_first = '0;
      ecc_corrected = '0;
      ready = 1'b0;
      links = '0;
      pending = 1'b0;
      pending_addr = '0;
      pending_old = '0;
    endfunction

    // address decode

    function bit mapped(input int addr);
      if (addr <= REG_ECC_DIAG) return 1;
      if (addr >= REG_PORT_PID && addr < REG_PORT_PID + PORTS) return 1;
      if (addr >= REG_DROP_HBR && addr <= REG_ECC_CORRECTED) return 1;
      if (addr >= REG_HBR_MAP && addr < REG_HBR_MAP + PORTS * HBR_KEYS) return 1;
      if (addr >= REG_RGT_COUNT && addr < REG_RGT_COUNT + ROUTE_GROUPS) return 1;
      if (addr >= REG_RGT_MEMBER && addr < REG_RGT_MEMBER + ROUTE_GROUPS * GROUP_MEMBERS) return 1;
      if (addr >= REG_DRT && addr < REG_DRT + DRT_ENTRIES) return 1;
      return 0;
    endfunction

    function bit writable(input int addr);
      return mapped(addr) && addr != REG_ID && addr != REG_STATUS;
    endfunction

    function bit routing_register(input int addr);
      return addr >= REG_RGT_COUNT;
    endfunction

    function bit translation_register(input int addr);
      return (addr >= REG_PORT_PID && addr < REG_PORT_PID + PORTS) ||
             (addr >= REG_HBR_MAP && addr < REG_HBR_MAP + PORTS * HBR_KEYS);
    endfunction

    // register reads

    function bit read(input int addr, output logic [31:0] data);
      data = '0;
      if (!mapped(addr)) return 1;
      if (addr == REG_ID) data = ID_VALUE;
      else if (addr == REG_STATUS) begin
        data[0] = ready;
        data[7:4] = links;
        data[20:16] = 5'(ROUTE_GROUPS);
      end
      else if (addr == REG_ECC_DIAG) data = ecc_diag;
      else if (addr < REG_DROP_HBR) data = {20'b0, port_pid[addr - REG_PORT_PID]};
      else if (addr < REG_DROP_FIRST) data = {16'b0, drop_count[addr - REG_DROP_HBR + 1]};
      else if (addr == REG_DROP_FIRST) data = drop_first;
      else if (addr == REG_ECC_CORRECTED) data = {16'b0, ecc_corrected};
      else if (addr < REG_RGT_COUNT) begin
        int index;
        index = addr - REG_HBR_MAP;
        data = {19'b0, hbr_map[index / HBR_KEYS][index % HBR_KEYS]};
      end
      else if (addr < REG_RGT_MEMBER) data = {28'b0, rgt_count[addr - REG_RGT_COUNT]};
      else if (addr < REG_DRT) begin
        int index;
        index = addr - REG_RGT_MEMBER;
        data = {27'b0, rgt_member[index / GROUP_MEMBERS][index % GROUP_MEMBERS]};
      end
      else data = drt[addr - REG_DRT];
      return 0;
    endfunction

    // register writes

    // Apply a write as the new state and keep the old value until finish_write.
    function bit start_write(input int addr, input logic [31:0] data);
      logic [31:0] old;
      if (!writable(addr)) return 1;
      void'(read(addr, old));
      pending = 1'b1;
      pending_addr = addr;
      pending_old = old;
      if (addr == REG_ECC_DIAG) ecc_diag = data;
      else if (addr < REG_DROP_HBR) port_pid[addr - REG_PORT_PID] = data[11:0];
      else if (addr < REG_DROP_FIRST) drop_count[addr - REG_DROP_HBR + 1] = '0;
      else if (addr == REG_DROP_FIRST) drop_first = '0;
      else if (addr == REG_ECC_CORRECTED) ecc_corrected = '0;
      else if (addr < REG_RGT_COUNT) begin
        int index;
        index = addr - REG_HBR_MAP;
        hbr_map[index / HBR_KEYS][index % HBR_KEYS] = data[12:0];
      end
      else if (addr < REG_RGT_MEMBER) rgt_count[addr - REG_RGT_COUNT] = data[3:0] > 8 ? 4'd8 : data[3:0];
      else if (addr < REG_DRT) begin
        int index;
        index = addr - REG_RGT_MEMBER;
        rgt_member[index / GROUP_MEMBERS][index % GROUP_MEMBERS] = data[4:0];
      end
      else begin
        drt[addr - REG_DRT] = secded_encode(data[25:0]) ^ ecc_diag;
        ecc_diag = '0;
      end
      return 0;
    endfunction

    function void finish_write();
      pending = 1'b0;
    endfunction

    // What a read returns after a write, without applying it.
    function logic [31:0] written_value(input int addr, input logic [31:0] data);
      logic [31:0] value;
      if (!writable(addr)) begin
        void'(read(addr, value));
        return value;
      end
      if (addr == REG_ECC_DIAG) return data;
      if (addr < REG_DROP_HBR) return {20'b0, data[11:0]};
      if (addr <= REG_ECC_CORRECTED) return '0;
      if (addr < REG_RGT_COUNT) return {19'b0, data[12:0]};
      if (addr < REG_RGT_MEMBER) return {28'b0, data[3:0] > 8 ? 4'd8 : data[3:0]};
      if (addr < REG_DRT) return {27'b0, data[4:0]};
      return secded_encode(data[25:0]) ^ ecc_diag;
    endfunction

    // Set a register to a value read back from the block. A DRT entry takes the codeword as read.
    function void store(input int addr, input logic [31:0] value);
      if (!writable(addr)) return;
      if (addr == REG_ECC_DIAG) ecc_diag = value;
      else if (addr < REG_DROP_HBR) port_pid[addr - REG_PORT_PID] = value[11:0];
      else if (addr < REG_DROP_FIRST) drop_count[addr - REG_DROP_HBR + 1] = value[15:0];
      else if (addr == REG_DROP_FIRST) drop_first = value;
      else if (addr == REG_ECC_CORRECTED) ecc_corrected = value[15:0];
      else if (addr < REG_RGT_COUNT) begin
        int index;
        index = addr - REG_HBR_MAP;
        hbr_map[index / HBR_KEYS][index % HBR_KEYS] = value[12:0];
      end
      else if (addr < REG_RGT_MEMBER) rgt_count[addr - REG_RGT_COUNT] = value[3:0];
      else if (addr < REG_DRT) begin
        int index;
        index = addr - REG_RGT_MEMBER;
        rgt_member[index / GROUP_MEMBERS][index % GROUP_MEMBERS] = value[4:0];
      end
      else drt[addr - REG_DRT] = value;
    endfunction

    // Take back a pending write that the block did not perform. A DRT write that used
    // ECC_DIAG does not get its mask back.
    function void revert_write();
      if (!pending) return;
      store(pending_addr, pending_old);
      pending = 1'b0;
    endfunction

    // table views, old or new while a write is pending

    function logic [31:0] drt_word(input logic [11:0] dpid, input bit use_old);
      if (use_old && pending && pending_addr == REG_DRT + int'(dpid)) return pending_old;
      return drt[dpid];
    endfunction

    function int group_count(input int group, input bit use_old);
      if (group >= ROUTE_GROUPS) return 0;
      if (use_old && pending && pending_addr == REG_RGT_COUNT + group) return int'(pending_old[3:0]);
      return int'(rgt_count[group]);
    endfunction

    function int group_member(input int group, input int member, input bit use_old);
      if (use_old && pending && pending_addr == REG_RGT_MEMBER + GROUP_MEMBERS * group + member)
        return int'(pending_old[4:0]);
      return int'(rgt_member[group][member]);
    endfunction

    function logic [12:0] map_entry(input int port, input int key, input bit use_old);
      if (use_old && pending && pending_addr == REG_HBR_MAP + HBR_KEYS * port + key) return pending_old[12:0];
      return hbr_map[port][key];
    endfunction

    function logic [11:0] pid(input int port, input bit use_old);
      if (use_old && pending && pending_addr == REG_PORT_PID + port) return pending_old[11:0];
      return port_pid[port];
    endfunction

    // header path

    function logic [127:0] translate(input int port, input logic [127:0] hdr, input bit use_old);
      logic [12:0] entry;
      if (hdr[100]) return hdr;
      entry = map_entry(port, int'(hdr[99:96]), use_old);
      if (!entry[12]) return hdr;
      hdr[127:116] = entry[11:0];
      hdr[115:104] = pid(port, use_old);
      hdr[100] = 1'b1;
      return hdr;
    endfunction

    // Members of a group at the lowest congestion level (cong holds 3 bits per switch port).
    function logic [31:0] least_congested(input int group, input logic [95:0] cong, input bit use_old);
      int count;
      int best;
      logic [31:0] dests;
      count = group_count(group, use_old);
      best = 8;
      dests = '0;
      for (int m = 0; m < count; m++) begin
        int port;
        int level;
        port = group_member(group, m, use_old);
        level = int'(cong[3 * port +: 3]);
        if (level < best) begin
          best = level;
          dests = '0;
        end
        if (level == best) dests[port] = 1'b1;
      end
      return dests;
    endfunction

    // The same members in index order.
    function void least_members(input int group, input logic [95:0] cong, input bit use_old, output int ports[$]);
      logic [31:0] dests;
      ports.delete();
      dests = least_congested(group, cong, use_old);
      for (int m = 0; m < group_count(group, use_old); m++)
        if (dests[group_member(group, m, use_old)]) ports.push_back(group_member(group, m, use_old));
    endfunction

    function int ordered_member(input int group, input logic [11:0] spid, input bit use_old);
      int hash;
      hash = int'(6'(spid[5:0] ^ spid[11:6]));
      return group_member(group, (hash * group_count(group, use_old)) >> 6, use_old);
    endfunction

    // Route a translated header that arrived on vc.
    function route_t route(input logic vc, input logic [127:0] hdr, input logic [95:0] cong, input bit use_old);
      route_t result;
      logic [25:0] entry;
      int status;
      int group;
      result = '0;
      result.hdr = hdr;
      status = secded_decode(drt_word(hdr[127:116], use_old), entry);
      result.fixed = (status == ECC_FIXED);
      group = int'(entry[22:18]);
      if (!hdr[100]) result.reason = 3'(DROP_HBR_UNMAPPED);
      else if (status == ECC_BAD) result.reason = 3'(DROP_ECC_UNCORRECTABLE);
      else if (!entry[25]) result.reason = 3'(DROP_INVALID);
      else if (vc && !entry[23]) result.reason = 3'(DROP_VC_VIOLATION);
      else if (entry[24] && group_count(group, use_old) == 0) result.reason = 3'(DROP_EMPTY_GROUP);
      else if (!entry[24]) result.dests[entry[22:18]] = 1'b1;
      else if (hdr[101]) begin
        result.dests = least_congested(group, cong, use_old);
        result.spread = 1'b1;
        result.group = 5'(group);
      end
      else result.dests[ordered_member(group, hdr[115:104], use_old)] = 1'b1;
      result.vc = vc | entry[23];
      return result;
    endfunction

    // status counters

    function void count_drop(input int reason, input int port, input logic [11:0] dpid);
      if (drop_count[reason] != 16'hffff) drop_count[reason]++;
      if (!drop_first[31]) drop_first = {1'b1, 12'b0, 3'(reason), 2'b0, 2'(port), dpid};
    endfunction

    function void count_fix();
      if (ecc_corrected != 16'hffff) ecc_corrected++;
    endfunction

  endclass

endpackage
