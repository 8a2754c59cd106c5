-- Didim-PBR port messages

const
  -- Interfaces are independent apart from the core reset, so each run
  -- checks one of them with the reset: 0 port, 1 crossbar, 2 register.
  SCOPE : 0;
  PORT : 0;
  CROSSBAR : 1;
  REGISTER : 2;

  ENTRIES : 2;
  EGRESS_SPACE : 2;
  SLOTS : 1;
  CHANNEL_DEPTH : 6;
  NO_RESULT : 3;

  -- Set to true to let the core raise done for an operation whose request
  -- fell and rose again while it ran. The checker must then fail.
  BROKEN_DONE : false;

  -- Set to true for release 1.0's register port, whose request register
  -- follows mgmt_req and whose mgmt_ack falls with it. The checker must then
  -- fail.
  RELEASE_1_0_ACK : false;

  -- Set to true to clear the core's result at a core reset. The checker must
  -- then fail.
  RESET_CLEARS_RESULT : false;

  -- Either reset of the register run can be switched off, and resets can be
  -- kept going forever. A run of release 1.0's rule then stops at the error
  -- that it is meant to show, because a stall is a deadlock only once resets
  -- stop.
  MGMT_RESETS : true;
  CORE_RESETS : true;
  RESETS_STOP : true;

  -- Set to true to check that the core never captures the address and data
  -- registers in a clk_mgmt cycle in which they change. It is off in some
  -- register runs because the checker stops at the first error, and each of
  -- those runs is meant to show another one.
  ADDRESS_CHECK : false;

  -- Register-port reset rule. Release 1.2's reset clears the request at
  -- once. Under the other three, a reset that finds the port busy sets the
  -- abandoned flag, and a held request falls once the echo shows it or the
  -- port sees the core in reset. The abandon rule counts the request, the
  -- echo and the done as busy, clears the flag at an edge that sees all three
  -- low and takes no request at that edge. The first draft looks only at the
  -- request and the echo, and can take a request at the edge that clears the
  -- flag. Both release 1.2's rule and the first draft must fail. Releases 1.3
  -- to 2.1 use the abandon rule, which also lets a request that the host
  -- lowered fall while the port sees the core in reset. The replay rule adds
  -- the replay of an access that meets a core reset, and mgmt_ack falls only
  -- after QUIET_EDGES quiet edges.
  RESET_RULE : 3;
  RELEASE_1_2_RESET : 0;
  FIRST_DRAFT_RESET : 1;
  ABANDON_RESET : 2;
  REPLAY_RESET : 3;

  -- Replay rule only. mgmt_ack falls at the last of QUIET_EDGES edges in a
  -- row that see the request, the done and the echo low and the core up.
  -- READY_SYNC=false leaves the synchronizer of the core's ready out, so
  -- that the port sees the core down only while it sees the core reset.
  QUIET_EDGES : 4;
  READY_SYNC : true;

  -- Set to false to let no synchronizer take the extra edge of a first
  -- register that resolves late. With it, the first register of each
  -- synchronizer can keep its old level at an edge at which its input
  -- differs, but not at two edges in a row.
  SYNC_LATE : true;

  -- Set to false to leave out the check that an acknowledged write is in
  -- effect as mgmt_ack falls.
  WRITE_CHECK : true;

  -- Replay rule only. Set to false to leave out the check that a core reset
  -- that takes hold while the port shows the request, the echo or the done
  -- of the host's access high reaches the port before mgmt_ack falls.
  REPLAY_CHECK : true;

  -- The register port drops a held request, and clears the abandoned flag,
  -- while its clk_mgmt synchronizer of the core reset shows the core in
  -- reset. Set to false to leave out that synchronizer's term.
  POWER_UP_DROP : true;

  -- The clear lasts CLEAR_EDGES core edges after the register port's
  -- synchronizer stops showing the core reset, or after the release of the
  -- core reset when CLEAR_FROM_PORT is false. Those edges also wait for
  -- CLEAR_MGMT_EDGES clk_mgmt edges after the release, which stands for the
  -- 256-cycle clear outlasting three clk_mgmt cycles. A core reset too short
  -- for the port to see needs this margin, because the port's view then
  -- never shows it.
  CLEAR_EDGES : 2;
  CLEAR_FROM_PORT : true;
  CLEAR_MGMT_EDGES : 3;

  -- Release 2.0 holds the second stage of the core's request synchronizer
  -- clear while the core is in reset and until the clear ends. Set to false
  -- for the core of release 1.3 and earlier, which lets the power-up drop
  -- fail.
  REQUEST_SYNC_CLEAR : true;

  -- Set to true to hold every core reset of an abandon rule until the
  -- register port has seen it at RESET_MGMT_EDGES clk_mgmt edges and
  -- RESET_CORE_EDGES clk_core edges have followed the last of them. It did
  -- not mend release 1.3's core, and it is off by default.
  CORE_RESET_MIN : false;
  RESET_MGMT_EDGES : 1;
  RESET_CORE_EDGES : 2;

type
  SubQueue : 0..1;
  Lane : 0..1;
  Tag : 0..2;
  Result : 0..3;
  EntryCount : 0..ENTRIES;
  EgressCount : 0..EGRESS_SPACE;
  SlotCount : 0..SLOTS;

  MessageKind : enum {
    HEADER, LINK_DOWN, LINK_UP,
    CREDIT, READY_DOWN, READY_UP,
    REQUEST, EGRESS_CREDIT, GRANT
  };

  Message : record
    kind : MessageKind;
    sub_queue : SubQueue;
    lane : Lane;
  end;

  Channel : record
    items : array [0..CHANNEL_DEPTH - 1] of Message;
    count : 0..CHANNEL_DEPTH;
  end;

  CorePhase : enum {CORE_RUN, CORE_RESET, CORE_CLEAR};
  ClearCount : 0..CLEAR_EDGES;
  ResetMgmtCount : 0..RESET_MGMT_EDGES;
  ResetCoreCount : 0..RESET_CORE_EDGES;
  ReleaseCount : 0..CLEAR_MGMT_EDGES;
  QuietCount : 0..QUIET_EDGES - 1;
  HostPhase : enum {HOST_IDLE, HOST_WAIT_ACK, HOST_WAIT_RELEASE, HOST_IN_RESET};
  ResetStage : 0..5;

var
  -- port controller
  pc_link_up : boolean;
  pc_ready : boolean;
  pc_credits : array [SubQueue] of EntryCount;

  -- block, port side
  core_phase : CorePhase;
  clear_edges : ClearCount;
  release_edges : ReleaseCount;
  reset_mgmt_edges : ResetMgmtCount;
  reset_core_edges : ResetCoreCount;
  block_link_up : boolean;
  occupied : array [SubQueue] of EntryCount;
  owed : array [SubQueue] of EntryCount;

  -- block, lanes and egress
  lane0_header : SubQueue;
  lane_busy : array [Lane] of boolean;
  egress_credits : EgressCount;
  slots : array [Lane] of SlotCount;

  -- crossbar
  xb_ready : boolean;
  xb_input : array [Lane] of SlotCount;
  xb_buffer : EgressCount;
  xb_owed_credits : EgressCount;
  xb_owed_grants : array [Lane] of SlotCount;

  -- host of the register port
  host_phase : HostPhase;
  host_tag : Tag;
  mgmt_req : boolean;
  mgmt_reset_stage : ResetStage;

  -- register port, clk_mgmt side
  request_q : boolean;
  request_tag : Tag;
  done_meta : boolean;
  done_sync : boolean;
  echo_meta : boolean;
  echo_sync : boolean;
  done_armed : boolean;
  mgmt_ack : boolean;
  abandoned : boolean;
  core_reset_meta : boolean;
  core_reset_sync : boolean;
  core_ready_meta : boolean;
  core_ready_sync : boolean;
  replay : boolean;
  replay_armed : boolean;
  quiet_edges : QuietCount;

  -- first registers that resolved late at the last edge of their clock
  done_delayed : boolean;
  echo_delayed : boolean;
  core_reset_delayed : boolean;
  core_ready_delayed : boolean;
  request_delayed : boolean;

  -- register port, clk_core side
  request_meta : boolean;
  request_sync : boolean;
  reg_active : boolean;
  reg_fell : boolean;
  reg_done : boolean;
  reg_op_tag : Tag;
  reg_result : Result;

  -- the core's register, which the core reset clears, whether the core has
  -- seen the host's request fall, and whether a core reset took hold after
  -- that
  reg_content : Result;
  fall_seen : boolean;
  cleared_after_fall : boolean;

  -- a core reset that took hold in the host's open handshake and that the
  -- port has not yet answered with a replay
  reset_in_handshake : boolean;

  -- levels before the last clk_core edge, for a clk_mgmt edge that coincides
  done_before : boolean;
  echo_before : boolean;

  -- wires, in order of arrival
  pc_to_block : Channel;
  block_to_pc : Channel;
  block_to_xb : Channel;
  xb_to_block : Channel;

  -- resets stop for good once this is set
  quiet : boolean;

  -- a core reset that the register port has not sampled yet, and a clear
  -- after one that it never sampled
  reset_unseen : boolean;
  short_reset : boolean;

-- channel access

procedure Send(var channel : Channel; kind : MessageKind);
begin
  if channel.count = CHANNEL_DEPTH then
    error "channel overflow in the model";
  end;
  undefine channel.items[channel.count];
  channel.items[channel.count].kind := kind;
  channel.count := channel.count + 1;
end;

procedure SendSubQueue(var channel : Channel; kind : MessageKind; sub_queue : SubQueue);
begin
  Send(channel, kind);
  channel.items[channel.count - 1].sub_queue := sub_queue;
end;

procedure SendLane(var channel : Channel; kind : MessageKind; lane : Lane);
begin
  Send(channel, kind);
  channel.items[channel.count - 1].lane := lane;
end;

procedure Pop(var channel : Channel);
begin
  for i : 0..CHANNEL_DEPTH - 2 do
    if i + 1 < channel.count then
      channel.items[i] := channel.items[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.items[channel.count];
end;

function CountKind(channel : Channel; kind : MessageKind) : 0..CHANNEL_DEPTH;
var
  total : 0..CHANNEL_DEPTH;
begin
  total := 0;
  for i : 0..CHANNEL_DEPTH - 1 do
    if i < channel.count & channel.items[i].kind = kind then
      total := total + 1;
    end;
  end;
  return total;
end;

function CountSubQueue(channel : Channel; kind : MessageKind; sub_queue : SubQueue) : 0..CHANNEL_DEPTH;
var
  total : 0..CHANNEL_DEPTH;
begin
  total := 0;
  for i : 0..CHANNEL_DEPTH - 1 do
    if i < channel.count & channel.items[i].kind = kind & channel.items[i].sub_queue = sub_queue then
      total := total + 1;
    end;
  end;
  return total;
end;

function CountLane(channel : Channel; kind : MessageKind; lane : Lane) : 0..CHANNEL_DEPTH;
var
  total : 0..CHANNEL_DEPTH;
begin
  total := 0;
  for i : 0..CHANNEL_DEPTH - 1 do
    if i < channel.count & channel.items[i].kind = kind & channel.items[i].lane = lane then
      total := total + 1;
    end;
  end;
  return total;
end;

function Ready() : boolean;
begin
  return core_phase = CORE_RUN;
end;

function LinkActive() : boolean;
begin
  return Ready() & block_link_up;
end;

function AbandonRule() : boolean;
begin
  return !RELEASE_1_0_ACK & RESET_RULE != RELEASE_1_2_RESET;
end;

function ReplayRule() : boolean;
begin
  return AbandonRule() & RESET_RULE = REPLAY_RESET;
end;

function ReadySeen() : boolean;
begin
  return ReplayRule() & READY_SYNC;
end;

-- whether the next clk_mgmt edge loads the pins into the address registers
function AddressLoads() : boolean;
begin
  if ReplayRule() then
    return !request_q & !echo_sync & !done_sync & !mgmt_ack;
  elsif AbandonRule() then
    return !request_q & !echo_sync & !done_sync;
  else
    return !request_q;
  end;
end;

-- free a queue entry at launch or drop

procedure FreeEntry(sub_queue : SubQueue);
begin
  if occupied[sub_queue] = 0 then
    error "entry freed twice";
  end;
  occupied[sub_queue] := occupied[sub_queue] - 1;
  if LinkActive() then
    owed[sub_queue] := owed[sub_queue] + 1;
  end;
end;

-- Under the abandon rules the register port's request and flag are not
-- reset, so power-up starts with both resets asserted and the request, the
-- flag and the handshake synchronizers at either value. The core reset has
-- been asserted since power-on, and the register port's own reset
-- synchronizer has taken two clk_mgmt edges, so the port's synchronizers of
-- the core reset and of ready already show it. The replay flags and the
-- quiet count start at zero. The first edge, at which the port's reset acts,
-- clears the replay before any register reads it, and the count is cleared
-- at the edge at which mgmt_ack rises.
ruleset request_x : boolean; abandoned_x : boolean; sync_x : boolean do
startstate "power-up"
begin
  pc_link_up := false;
  pc_ready := false;
  for s : SubQueue do
    pc_credits[s] := 0;
    occupied[s] := 0;
    owed[s] := 0;
  end;

  core_phase := CORE_CLEAR;
  clear_edges := 0;
  release_edges := 0;
  reset_mgmt_edges := 0;
  reset_core_edges := 0;
  block_link_up := false;
  undefine lane0_header;
  egress_credits := 0;

  xb_ready := false;
  xb_buffer := 0;
  xb_owed_credits := 0;
  for l : Lane do
    lane_busy[l] := false;
    slots[l] := 0;
    xb_input[l] := 0;
    xb_owed_grants[l] := 0;
  end;

  host_phase := HOST_IDLE;
  host_tag := 0;
  mgmt_req := false;
  mgmt_reset_stage := 0;

  request_q := false;
  request_tag := 0;
  done_meta := false;
  done_sync := false;
  echo_meta := false;
  echo_sync := false;
  done_armed := false;
  mgmt_ack := false;
  abandoned := false;
  core_reset_meta := false;
  core_reset_sync := false;
  core_ready_meta := false;
  core_ready_sync := false;
  replay := false;
  replay_armed := false;
  quiet_edges := 0;
  done_delayed := false;
  echo_delayed := false;
  core_reset_delayed := false;
  core_ready_delayed := false;
  request_delayed := false;

  request_meta := false;
  request_sync := false;
  reg_active := false;
  reg_fell := false;
  reg_done := false;
  undefine reg_op_tag;
  reg_result := NO_RESULT;
  reg_content := NO_RESULT;
  fall_seen := false;
  cleared_after_fall := false;
  reset_in_handshake := false;
  done_before := false;
  echo_before := false;

  -- hold both resets with stale register-port levels
  if SCOPE = REGISTER & AbandonRule() then
    core_phase := CORE_RESET;
    host_phase := HOST_IN_RESET;
    mgmt_reset_stage := 3;
    request_q := request_x;
    abandoned := abandoned_x;
    request_meta := sync_x;
    request_sync := sync_x;
    echo_meta := sync_x;
    echo_sync := sync_x;
    done_meta := sync_x;
    done_sync := sync_x;
    echo_before := sync_x;
    core_reset_meta := true;
    core_reset_sync := true;
  end;

  undefine pc_to_block;
  pc_to_block.count := 0;
  undefine block_to_pc;
  block_to_pc.count := 0;
  undefine block_to_xb;
  block_to_xb.count := 0;
  undefine xb_to_block;
  xb_to_block.count := 0;

  quiet := false;
  reset_unseen := false;
  short_reset := false;
end;
end;

------------------------------------------------------------------------
-- port controller

ruleset s : SubQueue do
  rule "controller sends a header"
    SCOPE = PORT & pc_link_up & pc_ready & pc_credits[s] > 0
  ==>
  begin
    pc_credits[s] := pc_credits[s] - 1;
    SendSubQueue(pc_to_block, HEADER, s);
  end;
end;

rule "controller drops the link"
  SCOPE = PORT & pc_link_up
==>
begin
  pc_link_up := false;
  for s : SubQueue do
    pc_credits[s] := 0;
  end;
  Send(pc_to_block, LINK_DOWN);
end;

-- A low pulse on link_up must outlast the block's link_up register and its
-- crd_rtn register, or a credit driven before the fall arrives after the rise.
rule "controller raises the link"
  SCOPE = PORT & !pc_link_up & !block_link_up & CountKind(pc_to_block, LINK_DOWN) = 0
  & CountKind(block_to_pc, CREDIT) = 0
==>
begin
  pc_link_up := true;
  Send(pc_to_block, LINK_UP);
end;

rule "controller receives"
  SCOPE = PORT & block_to_pc.count > 0
==>
var
  message : Message;
begin
  message := block_to_pc.items[0];
  Pop(block_to_pc);
  switch message.kind
  case CREDIT:
    if !pc_ready then
      error "crd_rtn while ready is low";
    end;
    if pc_link_up then
      if pc_credits[message.sub_queue] = ENTRIES then
        error "controller credits above the sub-queue size";
      end;
      pc_credits[message.sub_queue] := pc_credits[message.sub_queue] + 1;
    end;
  case READY_DOWN:
    if !pc_ready then
      error "ready fell twice";
    end;
    pc_ready := false;
    for s : SubQueue do
      pc_credits[s] := 0;
    end;
  case READY_UP:
    if pc_ready then
      error "ready rose twice";
    end;
    pc_ready := true;
  else
    error "unexpected message at the controller";
  end;
end;

------------------------------------------------------------------------
-- block, port side

rule "block receives from the controller"
  SCOPE = PORT & pc_to_block.count > 0
==>
var
  message : Message;
  s : SubQueue;
begin
  message := pc_to_block.items[0];
  Pop(pc_to_block);
  switch message.kind
  case HEADER:
    s := message.sub_queue;
    if Ready() then
      if !block_link_up then
        error "header while link_up is low";
      end;
      if occupied[s] = ENTRIES then
        error "queue overwrite";
      end;
      occupied[s] := occupied[s] + 1;
    end;
  case LINK_DOWN:
    if !block_link_up then
      error "link fell twice";
    end;
    block_link_up := false;
    for t : SubQueue do
      owed[t] := 0;
    end;
  case LINK_UP:
    if block_link_up then
      error "link rose twice";
    end;
    block_link_up := true;
    if Ready() then
      for t : SubQueue do
        owed[t] := ENTRIES - occupied[t];
      end;
    end;
  else
    error "unexpected message at the port register";
  end;
end;

ruleset s : SubQueue do
  rule "block returns a credit"
  SCOPE = PORT & LinkActive() & owed[s] > 0
  ==>
  begin
    owed[s] := owed[s] - 1;
    SendSubQueue(block_to_pc, CREDIT, s);
  end;
end;

------------------------------------------------------------------------
-- block, lanes

ruleset s : SubQueue do
  rule "lane 0 picks a sub-queue"
    SCOPE = PORT & Ready() & isundefined(lane0_header) & occupied[s] > 0
  ==>
  begin
    lane0_header := s;
  end;
end;

-- Launch and drop free the entry alike, and the egress side is checked
-- in its own run.
rule "lane 0 launches or drops"
  SCOPE = PORT & Ready() & !isundefined(lane0_header)
==>
begin
  FreeEntry(lane0_header);
  undefine lane0_header;
end;

rule "lane 0 withdraws"
  SCOPE = PORT & Ready() & !isundefined(lane0_header)
==>
begin
  undefine lane0_header;
end;

ruleset l : Lane do
  rule "lane takes a header"
    SCOPE = CROSSBAR & Ready() & !lane_busy[l]
  ==>
  begin
    lane_busy[l] := true;
  end;

  rule "lane launches"
    SCOPE = CROSSBAR & Ready() & lane_busy[l] & egress_credits > 0 & slots[l] > 0
  ==>
  begin
    egress_credits := egress_credits - 1;
    slots[l] := slots[l] - 1;
    SendLane(block_to_xb, REQUEST, l);
    lane_busy[l] := false;
  end;

  rule "lane drops or withdraws"
    SCOPE = CROSSBAR & Ready() & lane_busy[l]
  ==>
  begin
    lane_busy[l] := false;
  end;
end;

rule "block receives from the crossbar"
  SCOPE = CROSSBAR & xb_to_block.count > 0
==>
var
  message : Message;
begin
  message := xb_to_block.items[0];
  Pop(xb_to_block);
  switch message.kind
  case EGRESS_CREDIT:
    if Ready() then
      if egress_credits = EGRESS_SPACE then
        error "egress credit above the buffer size";
      end;
      egress_credits := egress_credits + 1;
    end;
  case GRANT:
    if Ready() then
      if slots[message.lane] = SLOTS then
        error "crossbar slot above the input size";
      end;
      slots[message.lane] := slots[message.lane] + 1;
    end;
  else
    error "unexpected message at the crossbar register";
  end;
end;

------------------------------------------------------------------------
-- core reset and table clear

rule "core reset"
  !quiet & Ready() & (SCOPE != REGISTER | CORE_RESETS)
==>
begin
  if SCOPE = REGISTER then
    core_phase := CORE_RESET;
    reset_mgmt_edges := 0;
    reset_core_edges := 0;
    reset_unseen := true;
    short_reset := false;
    if REQUEST_SYNC_CLEAR then
      echo_before := request_sync;
      request_sync := false;
    end;
  else
    core_phase := CORE_CLEAR;
  end;
  for s : SubQueue do
    occupied[s] := 0;
    owed[s] := 0;
  end;
  undefine lane0_header;
  egress_credits := 0;
  for l : Lane do
    lane_busy[l] := false;
    slots[l] := 0;
  end;
  done_before := reg_done;
  reg_active := false;
  reg_fell := false;
  reg_done := false;
  undefine reg_op_tag;
  if RESET_CLEARS_RESULT then
    reg_result := NO_RESULT;
  end;
  reg_content := NO_RESULT;
  if fall_seen then
    cleared_after_fall := true;
  end;
  if (host_phase = HOST_WAIT_ACK & request_q & !abandoned)
     | (host_phase = HOST_WAIT_RELEASE & (request_q | echo_sync | done_sync)) then
    reset_in_handshake := true;
  end;
  if SCOPE = PORT then
    Send(block_to_pc, READY_DOWN);
  end;
  if SCOPE = CROSSBAR then
    Send(block_to_xb, READY_DOWN);
  end;
end;

-- The register scope separates the reset from the clear, so that the
-- register port can see the core in reset.
rule "core reset releases"
  core_phase = CORE_RESET
  & (!CORE_RESET_MIN | !AbandonRule()
     | (reset_mgmt_edges = RESET_MGMT_EDGES & reset_core_edges = RESET_CORE_EDGES))
==>
begin
  core_phase := CORE_CLEAR;
  clear_edges := 0;
  release_edges := 0;
  short_reset := reset_unseen;
  reset_unseen := false;
end;

-- The clear takes 256 cycles, far longer than a round trip to either
-- neighbour, so ready rises only after both neighbours have seen it fall and
-- every header, credit and grant driven before that has arrived. The
-- register scope keeps only two core edges once the margin has passed (see
-- CLEAR_MGMT_EDGES), while 256 core cycles take at least 227 ns.
rule "clear ends"
  core_phase = CORE_CLEAR
  & (SCOPE != REGISTER | clear_edges = CLEAR_EDGES)
  & CountKind(block_to_pc, READY_DOWN) = 0
  & CountKind(block_to_xb, READY_DOWN) = 0
  & CountKind(pc_to_block, HEADER) = 0
  & CountKind(xb_to_block, EGRESS_CREDIT) = 0
  & CountKind(xb_to_block, GRANT) = 0
==>
begin
  core_phase := CORE_RUN;
  if block_link_up then
    for s : SubQueue do
      owed[s] := ENTRIES - occupied[s];
    end;
  end;
  if SCOPE = PORT then
    Send(block_to_pc, READY_UP);
  end;
  if SCOPE = CROSSBAR then
    Send(block_to_xb, READY_UP);
  end;
end;

------------------------------------------------------------------------
-- crossbar

rule "crossbar receives"
  SCOPE = CROSSBAR & block_to_xb.count > 0
==>
var
  message : Message;
  lane_total : 0..2 * SLOTS;
begin
  message := block_to_xb.items[0];
  Pop(block_to_xb);
  switch message.kind
  case REQUEST:
    if !xb_ready then
      error "request while ready is low";
    end;
    if xb_input[message.lane] = SLOTS then
      error "crossbar input overrun";
    end;
    xb_input[message.lane] := xb_input[message.lane] + 1;
  case READY_DOWN:
    if !xb_ready then
      error "xb ready fell twice";
    end;
    xb_ready := false;
    xb_owed_credits := 0;
    for l : Lane do
      xb_owed_grants[l] := 0;
    end;
  case READY_UP:
    if xb_ready then
      error "xb ready rose twice";
    end;
    xb_ready := true;
    lane_total := 0;
    for l : Lane do
      lane_total := lane_total + xb_input[l];
      xb_owed_grants[l] := SLOTS - xb_input[l];
    end;
    xb_owed_credits := EGRESS_SPACE - xb_buffer - lane_total;
  else
    error "unexpected message at the crossbar";
  end;
end;

ruleset l : Lane do
  rule "crossbar switches a request"
    SCOPE = CROSSBAR & xb_input[l] > 0
  ==>
  begin
    if xb_buffer = EGRESS_SPACE then
      error "egress buffer overrun";
    end;
    xb_input[l] := xb_input[l] - 1;
    xb_buffer := xb_buffer + 1;
    if xb_ready then
      xb_owed_grants[l] := xb_owed_grants[l] + 1;
    end;
  end;

  rule "crossbar grants a slot"
    SCOPE = CROSSBAR & xb_ready & xb_owed_grants[l] > 0
  ==>
  begin
    xb_owed_grants[l] := xb_owed_grants[l] - 1;
    SendLane(xb_to_block, GRANT, l);
  end;
end;

rule "egress drains a header"
  SCOPE = CROSSBAR & xb_buffer > 0
==>
begin
  xb_buffer := xb_buffer - 1;
  if xb_ready then
    xb_owed_credits := xb_owed_credits + 1;
  end;
end;

rule "crossbar returns a credit"
  SCOPE = CROSSBAR & xb_ready & xb_owed_credits > 0
==>
begin
  xb_owed_credits := xb_owed_credits - 1;
  Send(xb_to_block, EGRESS_CREDIT);
end;

------------------------------------------------------------------------
-- register port, host

rule "host raises a request"
  SCOPE = REGISTER & host_phase = HOST_IDLE & !mgmt_ack
==>
begin
  host_tag := (host_tag + 1) % 3;
  mgmt_req := true;
  host_phase := HOST_WAIT_ACK;
  fall_seen := false;
  cleared_after_fall := false;
  reset_in_handshake := false;
end;

rule "host sees mgmt_ack and lowers the request"
  SCOPE = REGISTER & host_phase = HOST_WAIT_ACK & mgmt_ack
==>
begin
  mgmt_req := false;
  host_phase := HOST_WAIT_RELEASE;
end;

rule "host sees mgmt_ack fall"
  SCOPE = REGISTER & host_phase = HOST_WAIT_RELEASE & !mgmt_ack
==>
begin
  host_phase := HOST_IDLE;
end;

rule "host asserts rst_mgmt_n"
  SCOPE = REGISTER & MGMT_RESETS & !quiet & host_phase != HOST_IN_RESET
==>
begin
  mgmt_req := false;
  host_phase := HOST_IN_RESET;
  mgmt_reset_stage := 1;
end;

-- The stage counts clk_mgmt edges from the pin's fall. The first two pass
-- the reset synchronizer, and the next two are the edges of a reset held for
-- two cycles. Nothing waits for the core.
rule "host releases rst_mgmt_n"
  SCOPE = REGISTER & host_phase = HOST_IN_RESET & mgmt_reset_stage = 5
==>
begin
  host_phase := HOST_IDLE;
  mgmt_reset_stage := 0;
end;

------------------------------------------------------------------------
-- register port, clk_mgmt side

-- Each edge updates every clk_mgmt register from the values before it. The
-- two clock domains interleave freely, so any ratio and phase of clk_core
-- to clk_mgmt is covered. An edge that coincides with the last clk_core edge
-- lets the done and echo synchronizers each take the level from before or
-- after that edge. With SYNC_LATE, the first register of any synchronizer
-- can also keep its old level for one edge. A level taken from before a
-- coinciding edge is already that synchronizer's extra edge, so the next
-- edge cannot be late as well.
ruleset done_old : boolean; echo_old : boolean;
        done_late : boolean; echo_late : boolean;
        reset_late : boolean; ready_late : boolean do
rule "clk_mgmt edge"
  SCOPE = REGISTER
  & (!done_old | done_before != reg_done)
  & (!echo_old | echo_before != request_sync)
  & (!done_late | (SYNC_LATE & !done_old & !done_delayed & done_meta != reg_done))
  & (!echo_late | (SYNC_LATE & !echo_old & !echo_delayed & echo_meta != request_sync))
  & (!reset_late | (SYNC_LATE & AbandonRule() & !core_reset_delayed
                    & core_reset_meta != (core_phase = CORE_RESET)))
  & (!ready_late | (SYNC_LATE & ReadySeen() & !core_ready_delayed
                    & core_ready_meta != Ready()))
==>
var
  in_reset : boolean;
  port_idle : boolean;
  flag_idle : boolean;
  core_running : boolean;
  core_down : boolean;
  port_reset : boolean;
  port_quiet : boolean;
  replay_start : boolean;
  replay_done : boolean;
  replay_hold : boolean;
  still_abandoned : boolean;
  hold : boolean;
  ack_next : boolean;
begin
  in_reset := mgmt_reset_stage >= 3;
  port_idle := !request_q & !echo_sync & !done_sync;
  core_running := !(POWER_UP_DROP & core_reset_sync);

  -- count the edges since the core's reset release
  if core_phase = CORE_CLEAR & release_edges < CLEAR_MGMT_EDGES then
    release_edges := release_edges + 1;
  end;

  -- count the port's view of the core reset
  if CORE_RESET_MIN & core_phase = CORE_RESET & core_reset_sync
     & reset_mgmt_edges < RESET_MGMT_EDGES then
    reset_mgmt_edges := reset_mgmt_edges + 1;
  end;

  -- decide the abandoned flag and the hold
  if AbandonRule() then
    if RESET_RULE = FIRST_DRAFT_RESET then
      flag_idle := !request_q & !echo_sync;
    else
      flag_idle := port_idle;
    end;
    still_abandoned := core_running & (in_reset | abandoned) & !flag_idle;
    if RESET_RULE = FIRST_DRAFT_RESET then
      hold := in_reset | still_abandoned | (request_q & !mgmt_req);
    else
      hold := in_reset | abandoned | (request_q & !mgmt_req);
    end;
  else
    still_abandoned := false;
    hold := in_reset;
  end;

  -- decide the replay
  core_down := core_reset_sync | (ReadySeen() & !core_ready_sync);
  port_reset := in_reset | abandoned;
  port_quiet := !request_q & !done_sync & !echo_sync & !core_down;
  replay_start := core_down & (request_q | mgmt_ack);
  replay_done := replay_armed & done_sync;
  replay_hold := replay_start | (replay & !replay_done);

  -- decide the acknowledge
  if in_reset then
    ack_next := false;
  elsif !mgmt_ack then
    ack_next := done_sync & done_armed & request_q;
  elsif RELEASE_1_0_ACK then
    ack_next := request_q;
  elsif ReplayRule() then
    ack_next := !(port_quiet & quiet_edges = QUIET_EDGES - 1 & !replay);
  else
    ack_next := request_q | done_sync | echo_sync;
  end;

  -- check the result as the acknowledge rises
  -- An acknowledge can still rise in the two edges before the reset takes
  -- hold. It answers the request that the host has just given up, so the
  -- host ignores it and it is not checked.
  if ack_next & !mgmt_ack & host_phase != HOST_IN_RESET then
    if host_phase != HOST_WAIT_ACK then
      error "acknowledge without a request";
    end;
    if reg_result = NO_RESULT then
      error "request answered with a cleared result";
    end;
    if reg_result != host_tag then
      error "request answered with an older operation's result";
    end;
  end;

  -- check the write as the acknowledge falls
  if WRITE_CHECK & mgmt_ack & !ack_next & host_phase = HOST_WAIT_RELEASE
     & !cleared_after_fall & reg_content != host_tag then
    error "acknowledged write not in effect as mgmt_ack falls";
  end;
  if REPLAY_CHECK & ReplayRule() & mgmt_ack & !ack_next & host_phase = HOST_WAIT_RELEASE
     & reset_in_handshake then
    error "mgmt_ack falls before the port sees a core reset in its handshake";
  end;

  -- arm on done low
  if hold then
    done_armed := false;
  elsif !done_sync then
    done_armed := true;
  elsif done_armed & request_q & !mgmt_ack then
    done_armed := false;
  end;

  -- load address and data
  if AddressLoads() then
    request_tag := host_tag;
  end;

  -- register the request
  if ReplayRule() then
    if port_reset then
      request_q := request_q & !echo_sync & core_running;
    elsif replay_hold then
      request_q := true;
    elsif request_q & !mgmt_req then
      request_q := !echo_sync;
    else
      request_q := mgmt_req & (request_q | (port_idle & !mgmt_ack));
    end;
  elsif AbandonRule() then
    if hold then
      request_q := request_q & !echo_sync & core_running;
    else
      request_q := mgmt_req & (request_q | (!echo_sync & !done_sync));
    end;
  elsif in_reset then
    request_q := false;
  elsif RELEASE_1_0_ACK then
    request_q := mgmt_req;
  else
    request_q := mgmt_req & (request_q | (!echo_sync & !done_sync));
  end;

  -- step the replay and the quiet count
  if ReplayRule() then
    if !replay then
      replay_armed := false;
    elsif !done_sync then
      replay_armed := true;
    end;
    if port_reset then
      replay := false;
    elsif replay_start then
      replay := true;
      reset_in_handshake := false;
    elsif replay_done then
      replay := false;
    end;
    if !port_quiet then
      quiet_edges := 0;
    elsif quiet_edges < QUIET_EDGES - 1 then
      quiet_edges := quiet_edges + 1;
    end;
  end;

  abandoned := still_abandoned;
  mgmt_ack := ack_next;

  -- step the synchronizers
  done_sync := done_meta;
  if !done_late then
    if done_old then
      done_meta := done_before;
    else
      done_meta := reg_done;
    end;
  end;
  done_delayed := done_late | done_old;
  echo_sync := echo_meta;
  if !echo_late then
    if echo_old then
      echo_meta := echo_before;
    else
      echo_meta := request_sync;
    end;
  end;
  echo_delayed := echo_late | echo_old;
  done_before := reg_done;
  echo_before := request_sync;
  if AbandonRule() then
    core_reset_sync := core_reset_meta;
    if !reset_late then
      core_reset_meta := core_phase = CORE_RESET;
    end;
    core_reset_delayed := reset_late;
  end;
  if ReadySeen() then
    core_ready_sync := core_ready_meta;
    if !ready_late then
      core_ready_meta := Ready();
    end;
    core_ready_delayed := ready_late;
  end;
  if core_phase = CORE_RESET & !reset_late then
    reset_unseen := false;
  end;

  -- step the reset stage
  if mgmt_reset_stage > 0 & mgmt_reset_stage < 5 then
    mgmt_reset_stage := mgmt_reset_stage + 1;
  end;
end;
end;

------------------------------------------------------------------------
-- register port, clk_core side

-- An access lasts from one edge to any later one, which stands for a busy
-- bank. The core sees the request only as the level at its own edges. Every
-- access is a write to one register, which takes effect as the access ends.
ruleset finish : boolean; request_late : boolean do
  rule "clk_core edge"
    SCOPE = REGISTER & (!finish | reg_active)
    & (!request_late | (SYNC_LATE & !request_delayed & request_meta != request_q))
  ==>
  begin
    done_before := reg_done;
    echo_before := request_sync;

    -- count the reset after the port has seen it
    if CORE_RESET_MIN & core_phase = CORE_RESET & reset_mgmt_edges = RESET_MGMT_EDGES
       & reset_core_edges < RESET_CORE_EDGES then
      reset_core_edges := reset_core_edges + 1;
    end;

    -- count the clear
    if core_phase = CORE_CLEAR & clear_edges < CLEAR_EDGES
       & release_edges = CLEAR_MGMT_EDGES
       & (!CLEAR_FROM_PORT | (!core_reset_meta & !core_reset_sync)) then
      clear_edges := clear_edges + 1;
    end;

    -- start, run or finish an access
    if request_sync & Ready() & !reg_active & !reg_done then
      -- The next clk_mgmt edge can coincide with this capture.
      if ADDRESS_CHECK & AddressLoads() & request_tag != host_tag then
        error "core captures the address while it changes";
      end;
      reg_active := true;
      reg_fell := false;
      reg_op_tag := request_tag;
    elsif reg_active & finish then
      reg_active := false;
      reg_done := request_sync & (BROKEN_DONE | !reg_fell);
      reg_result := reg_op_tag;
      reg_content := reg_op_tag;
      reg_fell := false;
      undefine reg_op_tag;
    elsif reg_active then
      if !request_sync then
        reg_fell := true;
      end;
    elsif reg_done & !request_sync then
      reg_done := false;
      if host_phase = HOST_WAIT_RELEASE & reg_result = host_tag then
        fall_seen := true;
      end;
    end;

    -- step the request synchronizer
    request_sync := request_meta & (!REQUEST_SYNC_CLEAR | Ready());
    if !request_late then
      request_meta := request_q;
    end;
    request_delayed := request_late;
  end;
end;

------------------------------------------------------------------------
-- environment

rule "resets stop"
  RESETS_STOP & !quiet
==>
begin
  quiet := true;
end;

------------------------------------------------------------------------
-- properties

function PortSettled() : boolean;
begin
  return pc_link_up & pc_ready & LinkActive()
    & CountKind(pc_to_block, LINK_UP) = 0 & CountKind(pc_to_block, LINK_DOWN) = 0
    & CountKind(block_to_pc, READY_UP) = 0 & CountKind(block_to_pc, READY_DOWN) = 0;
end;

invariant "controller credits never exceed free entries"
  (pc_link_up & pc_ready & Ready() & CountKind(block_to_pc, READY_DOWN) = 0)
  ->
  forall s : SubQueue do
    pc_credits[s] + CountSubQueue(pc_to_block, HEADER, s) + occupied[s] <= ENTRIES
  end;

invariant "no upstream credit lost or made"
  PortSettled()
  ->
  forall s : SubQueue do
    pc_credits[s] + CountSubQueue(pc_to_block, HEADER, s) + occupied[s]
      + owed[s] + CountSubQueue(block_to_pc, CREDIT, s) = ENTRIES
  end;

invariant "no egress credit lost or made"
  (Ready() & xb_ready & CountKind(block_to_xb, READY_UP) = 0)
  ->
  egress_credits + CountKind(xb_to_block, EGRESS_CREDIT) + CountKind(block_to_xb, REQUEST)
    + xb_input[0] + xb_input[1] + xb_buffer + xb_owed_credits = EGRESS_SPACE;

invariant "no crossbar slot lost or made"
  (Ready() & xb_ready & CountKind(block_to_xb, READY_UP) = 0)
  ->
  forall l : Lane do
    slots[l] + CountLane(xb_to_block, GRANT, l) + CountLane(block_to_xb, REQUEST, l)
      + xb_input[l] + xb_owed_grants[l] = SLOTS
  end;

liveness "every free entry is credited"
  SCOPE != PORT | !quiet
  | (pc_link_up & pc_ready
     & forall s : SubQueue do pc_credits[s] + occupied[s] = ENTRIES end);

liveness "every egress credit and slot comes back"
  SCOPE != CROSSBAR | !quiet
  | (Ready() & egress_credits = EGRESS_SPACE
     & forall l : Lane do slots[l] = SLOTS end);

liveness "every register request is answered"
  SCOPE != REGISTER | !quiet | host_phase != HOST_WAIT_ACK;

liveness "every acknowledge falls again"
  SCOPE != REGISTER | !quiet | host_phase != HOST_WAIT_RELEASE;

-- the short core reset of the interface page
cover "a core reset ends before the register port sees it"
  SCOPE != REGISTER | !CORE_RESETS | short_reset;

cover "a lowered request is held through the clear of a short core reset"
  SCOPE != REGISTER | !CORE_RESETS | !AbandonRule()
  | (short_reset & core_phase = CORE_CLEAR & request_q & !mgmt_req);

cover "the core performs a held request again after a short core reset"
  SCOPE != REGISTER | !CORE_RESETS | !AbandonRule()
  | (short_reset & reg_active & host_phase = HOST_WAIT_RELEASE);

-- the replay of an acknowledged write
cover "the core performs an acknowledged access again in a replay"
  SCOPE != REGISTER | !CORE_RESETS | !ReplayRule()
  | (replay & mgmt_ack & reg_active & host_phase = HOST_WAIT_RELEASE);

cover "a core reset after the core has seen the request fall is replayed"
  SCOPE != REGISTER | !CORE_RESETS | !ReplayRule()
  | (replay & mgmt_ack & cleared_after_fall & host_phase = HOST_WAIT_RELEASE);
