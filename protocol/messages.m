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

  -- Set to true to let the core raise done for an operation whose request
  -- fell and rose again while it ran. The checker must then fail.
  BROKEN_DONE : false;

type
  SubQueue : 0..1;
  Lane : 0..1;
  Tag : 0..2;
  EntryCount : 0..ENTRIES;
  EgressCount : 0..EGRESS_SPACE;
  SlotCount : 0..SLOTS;

  MessageKind : enum {
    HEADER, LINK_DOWN, LINK_UP,
    CREDIT, READY_DOWN, READY_UP,
    REQUEST, EGRESS_CREDIT, GRANT,
    MGMT_REQ_UP, MGMT_REQ_DOWN
  };

  Message : record
    kind : MessageKind;
    sub_queue : SubQueue;
    lane : Lane;
    tag : Tag;
  end;

  Channel : record
    items : array [0..CHANNEL_DEPTH - 1] of Message;
    count : 0..CHANNEL_DEPTH;
  end;

  CorePhase : enum {CORE_RUN, CORE_CLEAR};
  RegisterState : enum {REG_IDLE, REG_BUSY, REG_DONE};
  MgmtPhase : enum {MGMT_IDLE, MGMT_WAIT_ACK, MGMT_WAIT_RELEASE, MGMT_IN_RESET};

var
  -- port controller
  pc_link_up : boolean;
  pc_ready : boolean;
  pc_credits : array [SubQueue] of EntryCount;

  -- block, port side
  core_phase : CorePhase;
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

  -- management side of the register port
  mgmt_phase : MgmtPhase;
  mgmt_req : boolean;
  mgmt_ack : boolean;
  mgmt_tag : Tag;

  -- core side of the register port
  reg_req : boolean;
  reg_req_tag : Tag;
  reg_state : RegisterState;
  reg_op_tag : Tag;
  reg_fell : boolean;

  -- wires, in order of arrival
  pc_to_block : Channel;
  block_to_pc : Channel;
  block_to_xb : Channel;
  xb_to_block : Channel;
  mgmt_to_core : Channel;

  -- resets stop for good once this is set
  quiet : boolean;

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

procedure SendTag(var channel : Channel; kind : MessageKind; tag : Tag);
begin
  Send(channel, kind);
  channel.items[channel.count - 1].tag := tag;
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

  mgmt_phase := MGMT_IDLE;
  mgmt_req := false;
  mgmt_ack := false;
  mgmt_tag := 0;

  reg_req := false;
  undefine reg_req_tag;
  reg_state := REG_IDLE;
  undefine reg_op_tag;
  reg_fell := false;

  undefine pc_to_block;
  pc_to_block.count := 0;
  undefine block_to_pc;
  block_to_pc.count := 0;
  undefine block_to_xb;
  block_to_xb.count := 0;
  undefine xb_to_block;
  xb_to_block.count := 0;
  undefine mgmt_to_core;
  mgmt_to_core.count := 0;

  quiet := false;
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
  !quiet & Ready()
==>
begin
  core_phase := CORE_CLEAR;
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
  reg_state := REG_IDLE;
  undefine reg_op_tag;
  reg_fell := false;
  if SCOPE = PORT then
    Send(block_to_pc, READY_DOWN);
  end;
  if SCOPE = CROSSBAR then
    Send(block_to_xb, READY_DOWN);
  end;
end;

-- The clear takes 256 cycles, far longer than a round trip to either
-- neighbour or through the request synchronizer, so ready rises only after
-- both neighbours have seen it fall, every header, credit and grant driven
-- before that has arrived and the core sees the current request level.
rule "clear ends"
  core_phase = CORE_CLEAR
  & CountKind(block_to_pc, READY_DOWN) = 0
  & CountKind(block_to_xb, READY_DOWN) = 0
  & CountKind(pc_to_block, HEADER) = 0
  & CountKind(xb_to_block, EGRESS_CREDIT) = 0
  & CountKind(xb_to_block, GRANT) = 0
  & mgmt_to_core.count = 0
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
-- register port, clk_mgmt side

rule "management raises a request"
  SCOPE = REGISTER & mgmt_phase = MGMT_IDLE & !mgmt_ack
==>
begin
  mgmt_tag := (mgmt_tag + 1) % 3;
  mgmt_req := true;
  SendTag(mgmt_to_core, MGMT_REQ_UP, mgmt_tag);
  mgmt_phase := MGMT_WAIT_ACK;
end;

-- The ack synchronizer samples the core's done level, so a done pulse
-- shorter than the synchronizer can be missed.
rule "management samples ack"
  SCOPE = REGISTER & mgmt_phase != MGMT_IN_RESET & mgmt_ack != (reg_state = REG_DONE)
==>
begin
  mgmt_ack := reg_state = REG_DONE;
  if mgmt_ack then
    if mgmt_phase != MGMT_WAIT_ACK then
      error "ack without a request";
    end;
    if reg_op_tag != mgmt_tag then
      error "request answered with an older operation's result";
    end;
    mgmt_req := false;
    Send(mgmt_to_core, MGMT_REQ_DOWN);
    mgmt_phase := MGMT_WAIT_RELEASE;
  else
    if mgmt_phase != MGMT_WAIT_RELEASE then
      error "ack fell without a request";
    end;
    mgmt_phase := MGMT_IDLE;
  end;
end;

rule "clk_mgmt reset"
  SCOPE = REGISTER & !quiet & mgmt_phase != MGMT_IN_RESET
==>
begin
  if mgmt_req then
    Send(mgmt_to_core, MGMT_REQ_DOWN);
  end;
  mgmt_req := false;
  mgmt_ack := false;
  mgmt_phase := MGMT_IN_RESET;
end;

-- The synchronized rst_mgmt_n lasts at least two clk_mgmt cycles, so the
-- core has seen the request fall by the time it ends.
rule "clk_mgmt reset ends"
  SCOPE = REGISTER & mgmt_phase = MGMT_IN_RESET & mgmt_to_core.count = 0
==>
begin
  mgmt_phase := MGMT_IDLE;
end;

------------------------------------------------------------------------
-- register port, clk_core side

rule "core samples the request"
  SCOPE = REGISTER & mgmt_to_core.count > 0
==>
var
  message : Message;
begin
  message := mgmt_to_core.items[0];
  Pop(mgmt_to_core);
  switch message.kind
  case MGMT_REQ_UP:
    if reg_req then
      error "request rose twice";
    end;
    reg_req := true;
    reg_req_tag := message.tag;
  case MGMT_REQ_DOWN:
    if !reg_req then
      error "request fell twice";
    end;
    reg_req := false;
    undefine reg_req_tag;
    if reg_state = REG_BUSY then
      reg_fell := true;
    elsif reg_state = REG_DONE then
      reg_state := REG_IDLE;
      undefine reg_op_tag;
    end;
  else
    error "unexpected message at the core register port";
  end;
end;

rule "core starts an operation"
  SCOPE = REGISTER & Ready() & reg_state = REG_IDLE & reg_req
==>
begin
  reg_state := REG_BUSY;
  reg_op_tag := reg_req_tag;
  reg_fell := false;
end;

rule "core completes an operation"
  SCOPE = REGISTER & reg_state = REG_BUSY
==>
begin
  if reg_req & (BROKEN_DONE | !reg_fell) then
    reg_state := REG_DONE;
  else
    reg_state := REG_IDLE;
    undefine reg_op_tag;
  end;
  reg_fell := false;
end;

------------------------------------------------------------------------
-- environment

rule "resets stop"
  !quiet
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
  SCOPE != REGISTER | !quiet | mgmt_phase != MGMT_WAIT_ACK;
