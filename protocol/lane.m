-- Didim-PBR lane pipeline

const
  -- 0 checks the pipeline with V0 outcomes and bank results chosen freely,
  -- 1 adds the credit counters, the reservations and the other lanes
  SCOPE : 1;
  PIPELINE : 0;
  CREDIT : 1;

  -- Lane 0 carries the whole pipeline. The other lanes show only their V0
  -- headers, which they may present in any cycle.
  LANES : 2;
  NO_LANE : LANES;

  -- Lane 0 has a DRS sub-queue on counter X, a Req sub-queue on counter Y
  -- ahead of it if REQ_QUEUE is set, and a second DRS sub-queue after it if
  -- DEAD_QUEUE or SHARED_COUNTER is set. That one uses counter Z, which
  -- never returns a credit, or with SHARED_COUNTER counter X as well (the
  -- up-VC header turned down onto X). With ROUTE_GROUP the first DRS head
  -- picks X or Z again at every retry, and Z returns credits unless
  -- MEMBER_DOWN is set. Sub-queue q uses counter q otherwise.
  REQ_QUEUE : true;
  DEAD_QUEUE : false;
  SHARED_COUNTER : false;
  ROUTE_GROUP : false;
  MEMBER_DOWN : true;
  SUB_QUEUES : (REQ_QUEUE ? 1 : 0) + 1 + (DEAD_QUEUE | SHARED_COUNTER ? 1 : 0);
  COUNTERS : (REQ_QUEUE ? 1 : 0) + 1 + (DEAD_QUEUE | ROUTE_GROUP ? 1 : 0);
  NO_COUNTER : COUNTERS;
  MEMBERS : ROUTE_GROUP ? 2 : 1;
  Y : 0;
  X : REQ_QUEUE ? 1 : 0;
  Z : X + 1;

  -- Counter Y returns no credit unless REQ_RETURNS is set. With the
  -- liveness check, a second start state makes it silent as well.
  REQ_RETURNS : true;

  -- The other lanes present headers for counter X, with or without a
  -- crossbar slot unless OTHER_SLOT_MISS is false.
  OTHER_SLOT_MISS : true;

  SKID_PLACES : 4;
  SLOTS : 2;
  EGRESS_SPACE : 2;

  -- The credit scope keeps one entry per sub-queue and one lookup stage,
  -- because the pipeline scope covers the squash of later headers.
  ENTRIES : SCOPE = PIPELINE ? 2 : 1;
  LOOKUP_STAGES : SCOPE = PIPELINE ? 3 : 1;

  -- Scaled from 16 and 256 cycles. Reservation timers step once every
  -- STEP_CYCLES cycles of a free-running count, a multiple of the V0
  -- priority's turn, to keep their states few. With AGE, release 2.0's age
  -- ticks once every TIMEOUT_STEPS steps, and a reservation passes on at the
  -- AGE_TICKS-th tick after it was taken.
  BACKOFF : SCOPE = PIPELINE ? 4 : 2;
  TIMEOUT_CYCLES : 16;
  STEP_CYCLES : LANES = 2 ? 4 : LANES;
  TIMEOUT_STEPS : (TIMEOUT_CYCLES + STEP_CYCLES - 1) / STEP_CYCLES;
  AGE_TICKS : 4;

  -- Reservation slots: one per sub-queue in each lane (the design), one per
  -- class as in release 2.0, or one for the whole lane, which the checker
  -- must reject. The lane holds a counter through whichever slot names it.
  SLOT_PER_SUB_QUEUE : true;
  ONE_RESERVATION_PER_LANE : false;

  -- A credit miss acts through the lane's slot that names the counter, and
  -- a head's own slot drops the counter it named before. LANE_MATCH false
  -- looks at the head's own slot only. Release 2.0 has no FOLLOW_HEAD.
  LANE_MATCH : true;
  FOLLOW_HEAD : true;

  -- Release 2.0's age, and the bar after an age release with nobody
  -- waiting, which keeps the lane from reserving that counter again until
  -- the next tick
  AGE : false;
  AGE_BAR : true;

  -- Older rules, each of which the checker must reject. Late reservations
  -- apply a check's events after the next check, and without the restart a
  -- holder's timer counts from the edge at which it took the reservation,
  -- both as in release 1.3. Without the pass, a holder that misses its
  -- crossbar slot restarts its timer even while another lane waits.
  LATE_RESERVATION : false;
  TIMER_RESTART : true;
  SLOT_MISS_PASS : true;

  -- While lane 0 waits for a counter, the other lanes take its last credit
  -- at most STARVATION_BOUND times before lane 0 holds it. FAIRNESS 2 also
  -- counts those takes until lane 0 launches, and restarts the count only
  -- when lane 0 gives the reservation up through its own slot miss or, with
  -- AGE_ENDS_WAIT, through its age and the bar that follows.
  STARVATION_BOUND : LANES - 1;
  FAIRNESS : 2;
  AGE_ENDS_WAIT : true;

  -- Lane 0 waits from a credit miss on a counter that it does not hold.
  -- Set to true to count only a miss that makes it a holder or a waiter,
  -- which leaves out a miss while its reservation slot serves another
  -- counter.
  REGISTERED_WAIT : false;

  -- Liveness takes longer to check than the whole state space, so larger
  -- runs leave it out. The credit returns are free, so a counter that never
  -- returns a credit is then covered without a start state of its own.
  LIVENESS_CHECK : true;

  ARRIVAL_CHOICES : 1 + SUB_QUEUES * 2;
  OTHER_CHOICES : OTHER_SLOT_MISS ? 3 : 2;
  SECOND_OTHER_CHOICES : LANES >= 3 ? OTHER_CHOICES : 1;
  THIRD_OTHER_CHOICES : LANES >= 4 ? OTHER_CHOICES : 1;
  SECOND_RETURNS : COUNTERS >= 2 ? EGRESS_SPACE : 0;
  THIRD_RETURNS : COUNTERS >= 3 ? EGRESS_SPACE : 0;

type
  Lane : 0..LANES - 1;
  LaneOrNone : 0..LANES;
  SubQueue : 0..SUB_QUEUES - 1;
  SubQueueOrNone : 0..SUB_QUEUES;
  Counter : 0..COUNTERS - 1;
  CounterOrNone : 0..COUNTERS;
  Member : 0..MEMBERS - 1;
  Entry : 0..ENTRIES - 1;
  Arrival : 0..ARRIVAL_CHOICES - 1;
  OtherChoice : 0..OTHER_CHOICES - 1;
  SkidIndex : 0..SKID_PLACES - 1;
  Stage : 0..LOOKUP_STAGES - 1;
  Credits : 0..EGRESS_SPACE;
  LossCount : 0..STARVATION_BOUND + 1;

  Header : record
    sub_queue : SubQueue;
    entry : Entry;
    drop : boolean;
    overwritten : boolean;
  end;

  SubQueueState : record
    head : Entry;
    count : 0..ENTRIES;
    read : 0..ENTRIES;
    backoff : 0..BACKOFF;
    expected : Entry;
    drop : array [Entry] of boolean;
  end;

  CounterState : record
    credits : Credits;
    outstanding : Credits;
    silent : boolean;
    holder : LaneOrNone;
    waiters : array [Lane] of boolean;
    timer : 0..TIMEOUT_STEPS - 1;
    age : 0..AGE_TICKS - 1;
    barred : LaneOrNone;
    idle : 0..TIMEOUT_STEPS + 1;
  end;

  Outcome : enum {IDLE, SQUASH, LAUNCH, DROP, WITHDRAW};

  -- what a lane's header did at the check, and on which counter
  EventKind : enum {NO_EVENT, SPEND, MISS, SLOT_MISS};
  Event : record
    kind : EventKind;
    counter : Counter;
    sub_queue : SubQueue;
  end;

var
  -- lane 0 pipeline
  queue : array [SubQueue] of SubQueueState;
  round_robin : SubQueue;
  read_out : Header;
  skid : array [SkidIndex] of Header;
  skid_count : 0..SKID_PLACES;
  skid_free : 0..SKID_PLACES;
  skid_pop : boolean;
  lookup : array [Stage] of Header;
  v0 : Header;

  -- lane 0 crossbar slots
  crossbar_slots : 0..SLOTS;
  grant_owed : 0..SLOTS;

  -- egress counters, lane 0's reservation slots, V0 priority and the
  -- free-running step count
  counters : array [Counter] of CounterState;
  reservation : array [SubQueue] of CounterOrNone;
  route_member : Counter;
  v0_priority : Lane;
  step_phase : 0..STEP_CYCLES - 1;
  tick_phase : 0..TIMEOUT_STEPS - 1;
  late_events : array [Lane] of Event;

  -- lane 0's waits and misses, and last credits that other lanes took since
  waiting : array [Counter] of boolean;
  missed_on : array [Counter] of boolean;
  lost_waiting : array [Counter] of LossCount;
  lost_since_launch : array [Counter] of LossCount;

function Empty(header : Header) : boolean;
begin
  return isundefined(header.sub_queue);
end;

function CounterOf(s : SubQueue) : Counter;
begin
  if ROUTE_GROUP & s = X then
    return route_member;
  end;
  if SHARED_COUNTER & s = X + 1 then
    return X;
  end;
  return s;
end;

-- lane 0's reservation slot for a sub-queue, named by its first sub-queue
function SlotOf(s : SubQueue) : SubQueue;
begin
  if ONE_RESERVATION_PER_LANE then
    return 0;
  end;
  if SLOT_PER_SUB_QUEUE | (REQ_QUEUE & s = Y) then
    return s;
  end;
  return X;
end;

-- lane 0's slot that holds or waits for a counter
function SlotNaming(counter : Counter) : SubQueueOrNone;
begin
  for r : SubQueue do
    if reservation[r] = counter then
      return r;
    end;
  end;
  return SUB_QUEUES;
end;

function AnyWaiter(counter : Counter) : boolean;
begin
  return exists l : Lane do counters[counter].waiters[l] end;
end;

-- hand the reservation to the next waiting lane after the holder
procedure PassReservation(counter : Counter);
var
  holder : Lane;
  candidate : Lane;
begin
  holder := counters[counter].holder;
  if holder = 0 then
    reservation[SlotNaming(counter)] := NO_COUNTER;
  end;
  counters[counter].holder := NO_LANE;
  counters[counter].timer := 0;
  counters[counter].age := 0;
  for step : 1..LANES - 1 do
    candidate := (holder + step) % LANES;
    if counters[counter].holder = NO_LANE & counters[counter].waiters[candidate] then
      counters[counter].holder := candidate;
      counters[counter].waiters[candidate] := false;
    end;
  end;
end;

-- take a lane off a counter's waiters
procedure DropWait(lane : Lane; counter : Counter);
begin
  counters[counter].waiters[lane] := false;
  if lane = 0 then
    reservation[SlotNaming(counter)] := NO_COUNTER;
  end;
end;

-- free a slot of lane 0, passing on a hold or dropping a wait
procedure ReleaseSlot(r : SubQueue);
var
  c : Counter;
begin
  c := reservation[r];
  if counters[c].holder = 0 then
    PassReservation(c);
  else
    DropWait(0, c);
  end;
end;

-- forget lane 0's wait on a counter that none of its heads asks for
procedure EndTurn(c : Counter);
begin
  waiting[c] := false;
  missed_on[c] := false;
  lost_waiting[c] := 0;
  lost_since_launch[c] := 0;
end;

procedure FreeEntry(header : Header; c : Counter);
var
  s : SubQueue;
begin
  s := header.sub_queue;
  if isundefined(queue[s].drop[header.entry]) then
    error "entry freed twice";
  end;
  if header.entry != queue[s].head then
    error "sub-queue freed out of order";
  end;
  if header.overwritten then
    error "launched header is not the one written";
  end;
  if queue[s].read = 0 then
    error "entry freed before it was read";
  end;
  undefine queue[s].drop[header.entry];
  queue[s].head := (header.entry + 1) % ENTRIES;
  queue[s].count := queue[s].count - 1;
  queue[s].read := queue[s].read - 1;
  queue[s].expected := (header.entry + 1) % ENTRIES;
  EndTurn(c);
end;

procedure MarkOverwritten(var header : Header; s : SubQueue; e : Entry);
begin
  if !Empty(header) & header.sub_queue = s & header.entry = e then
    header.overwritten := true;
  end;
end;

-- arrival is 0 for none, else 1 + 2 * sub-queue + drop
procedure Arrive(arrival : Arrival);
var
  s : SubQueue;
  e : Entry;
begin
  s := (arrival - 1) / 2;
  e := (queue[s].head + queue[s].count) % ENTRIES;
  if !isundefined(queue[s].drop[e]) then
    error "queue overwrite";
  end;
  queue[s].drop[e] := (arrival - 1) % 2 = 1;
  queue[s].count := queue[s].count + 1;

  -- mark old copies of this entry still in the lane
  MarkOverwritten(read_out, s, e);
  for i : SkidIndex do
    MarkOverwritten(skid[i], s, e);
  end;
  for k : Stage do
    MarkOverwritten(lookup[k], s, e);
  end;
  MarkOverwritten(v0, s, e);
end;

-- dropped headers are left to the pipeline scope
function ArrivalAllowed(arrival : Arrival) : boolean;
begin
  if arrival = 0 then
    return true;
  end;
  if SCOPE = CREDIT & (arrival - 1) % 2 = 1 then
    return false;
  end;
  return queue[(arrival - 1) / 2].count < ENTRIES;
end;

-- any number of the spent credits may come back in a cycle, or none
function ReturnAllowed(counter : Counter; returned : Credits) : boolean;
begin
  return returned = 0
    | (!counters[counter].silent & returned <= counters[counter].outstanding);
end;

-- a reserved counter's credit that no lane spends while another lane waits
function Idle(counter : Counter) : boolean;
begin
  return counters[counter].holder != NO_LANE & counters[counter].credits > 0 & AnyWaiter(counter);
end;

procedure Cycle(arrival : Arrival; returns0 : Credits; returns1 : Credits; returns2 : Credits;
                granted : boolean; other1 : OtherChoice; other2 : OtherChoice; other3 : OtherChoice;
                v0_launch : boolean; bank_won : boolean; member : Member);
var
  registered : array [SubQueue] of SubQueueState;
  credits : array [Counter] of Credits;
  holder_before : array [Counter] of LaneOrNone;
  choice : array [Lane] of OtherChoice;
  target : array [Lane] of 0..COUNTERS;
  has_slot : array [Lane] of boolean;
  outcome : array [Lane] of Outcome;
  events : array [Lane] of Event;
  restarted : array [Counter] of boolean;
  slot_passed : array [Counter] of boolean;
  returned : Credits;
  lane : Lane;
  header : Header;
  head_counter : Counter;
  next_counter : Counter;
  c : Counter;
  s : SubQueue;
  own : SubQueue;
  acting : SubQueueOrNone;
  spendable : boolean;
  popped : boolean;
  picked : boolean;
  pick : SubQueue;
  entry : Entry;
  withdrawn : 0..SUB_QUEUES;
  late : Event;
  order : Lane;
  tick : boolean;
begin
  registered := queue;
  for k : Counter do
    credits[k] := counters[k].credits;
    holder_before[k] := counters[k].holder;
    restarted[k] := false;
    slot_passed[k] := false;

    -- lane 0 no longer waits once it holds the counter
    -- This is done at the next check, so that the takes of the cycle in
    -- which the reservation reaches lane 0 still show in the count.
    if holder_before[k] = 0 then
      waiting[k] := false;
      lost_waiting[k] := 0;
    end;
  end;

  -- collect V0 targets, 0 for none or 1 + counter
  header := v0;
  for l : Lane do
    target[l] := 0;
    has_slot[l] := true;
    outcome[l] := IDLE;
    events[l].kind := NO_EVENT;
    undefine events[l].counter;
    undefine events[l].sub_queue;
  end;
  if !Empty(header) then
    head_counter := CounterOf(header.sub_queue);
    if header.entry != queue[header.sub_queue].expected then
      outcome[0] := SQUASH;
    elsif header.drop then
      outcome[0] := DROP;
    elsif SCOPE = PIPELINE then
      outcome[0] := v0_launch ? LAUNCH : WITHDRAW;
    else
      target[0] := head_counter + 1;
      events[0].sub_queue := header.sub_queue;
      has_slot[0] := crossbar_slots > 0;
    end;
  end;
  if SCOPE = CREDIT then
    choice[0] := 0;
    choice[1] := other1;
    if LANES >= 3 then
      choice[2] := other2;
    end;
    if LANES >= 4 then
      choice[3] := other3;
    end;
    -- choice is 0 for no V0 header, 1 for a header to X and 2 for one
    -- without a crossbar slot
    for l : Lane do
      if l != 0 & choice[l] != 0 then
        target[l] := X + 1;
        has_slot[l] := choice[l] = 1;
      end;
    end;
  end;

  -- check and spend credits in rotating lane order
  -- A header without a crossbar slot asks for no credit.
  for step : 0..LANES - 1 do
    lane := (v0_priority + step) % LANES;
    if target[lane] != 0 then
      c := target[lane] - 1;
      events[lane].counter := c;
      if holder_before[c] = NO_LANE | holder_before[c] = lane then
        spendable := credits[c] >= 1;
      else
        spendable := credits[c] >= 2;
      end;
      if !has_slot[lane] then
        outcome[lane] := WITHDRAW;
        events[lane].kind := SLOT_MISS;
      elsif spendable then
        outcome[lane] := LAUNCH;
        events[lane].kind := SPEND;
        credits[c] := credits[c] - 1;
        counters[c].outstanding := counters[c].outstanding + 1;
        if lane = 0 then
          crossbar_slots := crossbar_slots - 1;
          grant_owed := grant_owed + 1;
        elsif credits[c] = 0 then
          if waiting[c] then
            lost_waiting[c] := lost_waiting[c] + 1;
          end;
          if missed_on[c] & FAIRNESS = 2 then
            lost_since_launch[c] := lost_since_launch[c] + 1;
          end;
        end;
      else
        outcome[lane] := WITHDRAW;
        events[lane].kind := MISS;
      end;
    end;
  end;

  -- free, drop or rewind lane 0's header
  withdrawn := 0;
  switch outcome[0]
  case LAUNCH, DROP:
    FreeEntry(header, CounterOf(header.sub_queue));
  case WITHDRAW:
    s := header.sub_queue;
    queue[s].read := 0;
    queue[s].backoff := BACKOFF;
    withdrawn := s + 1;
    c := head_counter;
    -- A lane barred after its own age does not wait until the bar ends.
    if events[0].kind = MISS & (counters[c].barred != 0 | !AGE_ENDS_WAIT) then
      missed_on[c] := true;
    end;
    if events[0].kind = MISS & counters[c].barred != 0 then
      waiting[c] := holder_before[c] != 0
        & (!REGISTERED_WAIT | counters[c].waiters[0] | FOLLOW_HEAD | reservation[SlotOf(s)] = NO_COUNTER);
    end;
  else
  end;

  -- swap in last check's events if they apply late
  order := v0_priority;
  if LATE_RESERVATION then
    order := (v0_priority + LANES - 1) % LANES;
    for l : Lane do
      late := late_events[l];
      late_events[l] := events[l];
      events[l] := late;
    end;
  end;

  -- pass reservations on spends
  for step : 0..LANES - 1 do
    lane := (order + step) % LANES;
    if events[lane].kind = SPEND then
      c := events[lane].counter;
      if counters[c].holder = lane then
        PassReservation(c);
      elsif counters[c].waiters[lane] then
        DropWait(lane, c);
      end;
    end;
  end;

  -- take, wait on or restart on credit misses
  for step : 0..LANES - 1 do
    lane := (order + step) % LANES;
    if events[lane].kind = MISS & lane = 0 then
      c := events[0].counter;
      own := SlotOf(events[0].sub_queue);

      -- let the head's own slot drop the counter that it named before
      if FOLLOW_HEAD & reservation[own] != NO_COUNTER & reservation[own] != c then
        ReleaseSlot(own);
      end;

      -- find the slot that the miss acts through
      acting := SUB_QUEUES;
      if LANE_MATCH then
        acting := SlotNaming(c);
      elsif reservation[own] = c then
        acting := own;
      end;

      -- restart a hold, keep a wait, or take a place in the own slot
      if acting != SUB_QUEUES then
        if counters[c].holder = 0 & TIMER_RESTART then
          counters[c].timer := 0;
          restarted[c] := true;
        end;
      elsif reservation[own] = NO_COUNTER then
        if counters[c].holder = NO_LANE then
          if counters[c].barred != 0 then
            counters[c].holder := 0;
            counters[c].timer := 0;
            counters[c].age := 0;
            reservation[own] := c;
          end;
        else
          counters[c].waiters[0] := true;
          reservation[own] := c;
        end;
      end;
    elsif events[lane].kind = MISS then
      c := events[lane].counter;
      if counters[c].holder = NO_LANE then
        if counters[c].barred != lane then
          counters[c].holder := lane;
          counters[c].timer := 0;
          counters[c].age := 0;
        end;
      elsif counters[c].holder = lane then
        if TIMER_RESTART then
          counters[c].timer := 0;
          restarted[c] := true;
        end;
      else
        counters[c].waiters[lane] := true;
      end;
    end;
  end;

  -- a holder without a slot passes the reservation on and waits behind it
  -- A lane that the pass has just made holder did not hold the counter at
  -- the check, so its own slot miss leaves the reservation alone.
  for step : 0..LANES - 1 do
    lane := (order + step) % LANES;
    if events[lane].kind = SLOT_MISS then
      c := events[lane].counter;
      if counters[c].holder = lane & !slot_passed[c] then
        if SLOT_MISS_PASS & AnyWaiter(c) then
          acting := SlotNaming(c);
          PassReservation(c);
          counters[c].waiters[lane] := true;
          slot_passed[c] := true;
          if lane = 0 then
            reservation[acting] := c;
            waiting[c] := true;
            lost_since_launch[c] := 0;
          end;
        elsif TIMER_RESTART then
          counters[c].timer := 0;
          restarted[c] := true;
        end;
      end;
    end;
  end;

  -- let the route-group head pick its member for the retry or the next header
  -- This comes after the slot miss, which may have made lane 0 wait on the
  -- counter that the head now leaves.
  if ROUTE_GROUP & !Empty(header) & header.sub_queue = X & outcome[0] != SQUASH & outcome[0] != IDLE then
    next_counter := member = 0 ? X : Z;
    if next_counter != route_member & outcome[0] = WITHDRAW then
      EndTurn(route_member);
    end;
    route_member := next_counter;
  end;

  -- step the timers and the age of reservations held since before this cycle
  if SCOPE = CREDIT then
    v0_priority := (v0_priority + 1) % LANES;
    step_phase := (step_phase + 1) % STEP_CYCLES;
    tick := false;
    if step_phase = 0 then
      tick := tick_phase = TIMEOUT_STEPS - 1;
      tick_phase := (tick_phase + 1) % TIMEOUT_STEPS;
    end;
    for k : Counter do
      if tick then
        counters[k].barred := NO_LANE;
      end;
      if step_phase = 0 & counters[k].holder != NO_LANE & counters[k].holder = holder_before[k] then
        if AGE & tick & counters[k].age = AGE_TICKS - 1 then
          -- lane 0 loses its place here and counts again from its next miss
          if counters[k].holder = 0 & AGE_ENDS_WAIT then
            missed_on[k] := false;
            lost_since_launch[k] := 0;
          end;
          if AGE_BAR & !AnyWaiter(k) then
            counters[k].barred := counters[k].holder;
          end;
          PassReservation(k);
        elsif !restarted[k] & counters[k].timer = TIMEOUT_STEPS - 1 then
          PassReservation(k);
        else
          if !restarted[k] then
            counters[k].timer := counters[k].timer + 1;
          end;
          if AGE & tick then
            counters[k].age := counters[k].age + 1;
          end;
        end;
      end;
    end;
  end;

  -- shift the lookup stages into V0
  v0 := lookup[LOOKUP_STAGES - 1];
  for i : Stage do
    if LOOKUP_STAGES - 1 - i > 0 then
      lookup[LOOKUP_STAGES - 1 - i] := lookup[LOOKUP_STAGES - 2 - i];
    end;
  end;
  undefine lookup[0];

  -- send the skid head to its bank unless another lane won it
  popped := skid_count > 0 & (SCOPE = CREDIT | bank_won);
  if popped then
    lookup[0] := skid[0];
  end;

  -- pick a sub-queue from registered state, since V0 has no bypass to it
  picked := false;
  for step : 0..SUB_QUEUES - 1 do
    s := (round_robin + step) % SUB_QUEUES;
    if !picked & skid_free > 0 & registered[s].backoff = 0 & registered[s].read < registered[s].count then
      picked := true;
      pick := s;
    end;
  end;
  if skid_pop then
    skid_free := skid_free + 1;
  end;
  skid_pop := popped;

  -- pop the granted head and push last cycle's queue read
  if popped then
    for i : SkidIndex do
      if i + 1 < SKID_PLACES then
        skid[i] := skid[i + 1];
      end;
    end;
    undefine skid[SKID_PLACES - 1];
    skid_count := skid_count - 1;
  end;
  if !Empty(read_out) then
    if skid_count = SKID_PLACES then
      error "skid overflow";
    end;
    skid[skid_count] := read_out;
    skid_count := skid_count + 1;
  end;

  -- issue the queue read
  undefine read_out;
  if picked then
    entry := (registered[pick].head + registered[pick].read) % ENTRIES;
    read_out.sub_queue := pick;
    read_out.entry := entry;
    read_out.drop := registered[pick].drop[entry];
    read_out.overwritten := false;
    round_robin := (pick + 1) % SUB_QUEUES;
    skid_free := skid_free - 1;
    -- a rewind in the same cycle wins over the read pointer step
    if withdrawn != pick + 1 then
      queue[pick].read := queue[pick].read + 1;
    end;
  end;

  -- count down the backoff
  for q : SubQueue do
    if queue[q].backoff > 0 & withdrawn != q + 1 then
      queue[q].backoff := queue[q].backoff - 1;
    end;
  end;

  -- add credit returns and grants in the same cycle as the spends
  if SCOPE = CREDIT then
    for k : Counter do
      if k = 0 then
        returned := returns0;
      elsif k = 1 then
        returned := returns1;
      else
        returned := returns2;
      end;
      credits[k] := credits[k] + returned;
      counters[k].outstanding := counters[k].outstanding - returned;
      counters[k].credits := credits[k];
    end;
    if granted then
      crossbar_slots := crossbar_slots + 1;
      grant_owed := grant_owed - 1;
    end;

    -- count how long a reserved credit idles under one holder
    for k : Counter do
      if !Idle(k) | counters[k].holder != holder_before[k] then
        counters[k].idle := 0;
      elsif step_phase = 0 & counters[k].idle <= TIMEOUT_STEPS then
        counters[k].idle := counters[k].idle + 1;
      end;

    end;
  end;

  -- write the arriving header at the sub-queue tail
  if arrival != 0 then
    Arrive(arrival);
  end;
end;

ruleset silent_req : 0..(LIVENESS_CHECK & REQ_QUEUE ? 1 : 0) do
  startstate "reset"
  begin
    undefine queue;
    for s : SubQueue do
      queue[s].head := 0;
      queue[s].count := 0;
      queue[s].read := 0;
      queue[s].backoff := 0;
      queue[s].expected := 0;
    end;
    round_robin := 0;
    undefine read_out;
    undefine skid;
    skid_count := 0;
    skid_free := SKID_PLACES;
    skid_pop := false;
    undefine lookup;
    undefine v0;

    crossbar_slots := 0;
    grant_owed := SLOTS;

    for c : Counter do
      counters[c].credits := 0;
      counters[c].outstanding := EGRESS_SPACE;
      counters[c].silent := SCOPE = CREDIT & (DEAD_QUEUE | ROUTE_GROUP & MEMBER_DOWN) & c = Z;
      counters[c].holder := NO_LANE;
      counters[c].timer := 0;
      counters[c].age := 0;
      counters[c].barred := NO_LANE;
      counters[c].idle := 0;
      for l : Lane do
        counters[c].waiters[l] := false;
      end;
      waiting[c] := false;
      missed_on[c] := false;
      lost_waiting[c] := 0;
      lost_since_launch[c] := 0;
    end;
    for r : SubQueue do
      reservation[r] := NO_COUNTER;
    end;
    route_member := X;
    if REQ_QUEUE then
      counters[Y].silent := SCOPE = CREDIT & (silent_req = 1 | !REQ_RETURNS);
    end;
    v0_priority := 0;
    step_phase := 0;
    tick_phase := 0;
    for l : Lane do
      late_events[l].kind := NO_EVENT;
      undefine late_events[l].counter;
      undefine late_events[l].sub_queue;
    end;
  end;
end;

ruleset arrival : Arrival; v0_launch : boolean; bank_won : boolean do
  rule "clock cycle"
    SCOPE = PIPELINE & ArrivalAllowed(arrival)
  ==>
  begin
    Cycle(arrival, 0, 0, 0, false, 0, 0, 0, v0_launch, bank_won, 0);
  end;
end;

ruleset arrival : Arrival; returns0 : Credits; returns1 : 0..SECOND_RETURNS; returns2 : 0..THIRD_RETURNS;
        granted : boolean; other1 : OtherChoice; other2 : 0..SECOND_OTHER_CHOICES - 1;
        other3 : 0..THIRD_OTHER_CHOICES - 1; member : Member do
  rule "clock cycle"
    SCOPE = CREDIT & ArrivalAllowed(arrival)
    & ReturnAllowed(0, returns0)
    & (COUNTERS < 2 | ReturnAllowed(1, returns1))
    & (COUNTERS < 3 | ReturnAllowed(2, returns2))
    & (!granted | grant_owed > 0)
  ==>
  begin
    Cycle(arrival, returns0, returns1, returns2, granted, other1, other2, other3, false, false, member);
  end;
end;

invariant "egress credits conserved"
  forall c : Counter do
    counters[c].credits + counters[c].outstanding = EGRESS_SPACE
  end;

invariant "skid free count matches the skid"
  skid_free + skid_count + (Empty(read_out) ? 0 : 1) + (skid_pop ? 1 : 0) = SKID_PLACES;

invariant "two slots of a lane never name one counter"
  forall r : SubQueue do
    forall t : SubQueue do
      r = t | reservation[r] = NO_COUNTER | reservation[r] != reservation[t]
    end
  end;

invariant "a holder is never its own waiter"
  forall c : Counter do
    counters[c].holder = NO_LANE | !counters[c].waiters[counters[c].holder]
  end;

invariant "lane 0's slots name what it holds or waits for"
  forall c : Counter do
    (counters[c].holder = 0 | counters[c].waiters[0])
    = exists r : SubQueue do reservation[r] = c end
  end;

invariant "a lane that keeps missing is not starved"
  forall c : Counter do
    lost_waiting[c] <= STARVATION_BOUND
  end;

invariant "a lane keeps its turn until it launches"
  FAIRNESS < 2
  | forall c : Counter do
      lost_since_launch[c] <= STARVATION_BOUND
    end;

invariant "a reserved credit idles at most the timeout"
  forall c : Counter do
    counters[c].idle <= TIMEOUT_STEPS
  end;

liveness "a sub-queue with credits drains"
  !LIVENESS_CHECK
  | forall s : SubQueue do
    counters[CounterOf(s)].silent | queue[s].count = 0
  end;
