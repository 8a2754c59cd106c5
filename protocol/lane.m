-- Didim-PBR lane pipeline

const
  -- 0 checks the pipeline with V0 outcomes and bank results chosen freely,
  -- 1 adds the credit counters, the reservations and the other lanes
  SCOPE : 1;
  PIPELINE : 0;
  CREDIT : 1;

  -- Lane 0 carries the whole pipeline. The other lanes show only their V0
  -- headers, which they may present in any cycle. With three lanes the
  -- other two present DRS headers only, to keep the run short.
  LANES : 2;
  NO_LANE : LANES;

  -- sub-queue, class and egress counter share one index
  REQ : 0;
  DRS : 1;
  CLASSES : 2;

  SKID_PLACES : 4;
  SLOTS : 2;
  EGRESS_SPACE : 2;

  -- The credit scope keeps one entry per sub-queue and one lookup stage,
  -- because the pipeline scope covers the squash of later headers.
  ENTRIES : SCOPE = PIPELINE ? 2 : 1;
  LOOKUP_STAGES : SCOPE = PIPELINE ? 3 : 1;

  -- Scaled from 16 and 256 cycles. Reservation timers step once per turn
  -- of the V0 priority, that is every LANES cycles.
  BACKOFF : SCOPE = PIPELINE ? 4 : 2;
  TIMEOUT_CYCLES : 16;
  TIMEOUT_STEPS : (TIMEOUT_CYCLES + LANES - 1) / LANES;

  -- A reserved live counter returns a credit within RETURN_STEPS timer
  -- steps of the reservation, and the crossbar grants a used slot of
  -- lane 0 again within GRANT_DEADLINE cycles.
  RETURN_STEPS : 1;
  GRANT_DEADLINE : 1;

  -- Before its turn a waiting lane can see each other lane take the last
  -- credit of the counter once.
  STARVATION_BOUND : LANES - 1;

  -- Set to true to apply each check's misses and spends to the
  -- reservations one cycle later, after the next check.
  LATE_RESERVATION : false;

  -- Set to true to give each lane one reservation for all classes.
  -- The checker must then fail.
  ONE_RESERVATION_PER_LANE : false;

  ARRIVAL_CHOICES : 1 + CLASSES * 2;
  OTHER_CHOICES : LANES = 3 ? 2 : 1 + CLASSES;
  SECOND_OTHER_CHOICES : LANES = 3 ? OTHER_CHOICES : 1;

type
  Lane : 0..LANES - 1;
  LaneOrNone : 0..LANES;
  Class : 0..CLASSES - 1;
  Entry : 0..ENTRIES - 1;
  Arrival : 0..ARRIVAL_CHOICES - 1;
  OtherChoice : 0..OTHER_CHOICES - 1;
  SkidIndex : 0..SKID_PLACES - 1;
  Stage : 0..LOOKUP_STAGES - 1;

  Header : record
    sub_queue : Class;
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
    credits : 0..EGRESS_SPACE;
    outstanding : 0..EGRESS_SPACE;
    silent : boolean;
    holder : LaneOrNone;
    waiters : array [Lane] of boolean;
    timer : 0..TIMEOUT_STEPS;
  end;

  Outcome : enum {IDLE, SQUASH, LAUNCH, DROP, WITHDRAW};

  -- 0 none, 1 + class for a launch, 1 + CLASSES + class for a miss
  Event : 0..2 * CLASSES;

var
  -- lane 0 pipeline
  queue : array [Class] of SubQueueState;
  round_robin : Class;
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
  grant_wait : 0..GRANT_DEADLINE;

  -- egress counters and V0 priority
  counters : array [Class] of CounterState;
  v0_priority : Lane;
  late_events : array [Lane] of Event;

  -- lane 0 misses, and last credits that other lanes took since
  missed_on : array [Class] of boolean;
  taken_by_others : array [Class] of 0..STARVATION_BOUND + 1;

function Empty(header : Header) : boolean;
begin
  return isundefined(header.sub_queue);
end;

function ReservationSlot(class : Class) : Class;
begin
  if ONE_RESERVATION_PER_LANE then
    return 0;
  end;
  return class;
end;

-- a reservation slot is taken while its lane holds or waits on a counter
function ReservationSlotFree(lane : Lane; counter : Class) : boolean;
begin
  for c : Class do
    if ReservationSlot(c) = ReservationSlot(counter) & (counters[c].holder = lane | counters[c].waiters[lane]) then
      return false;
    end;
  end;
  return true;
end;

-- hand the reservation to the next waiting lane after the holder
procedure PassReservation(counter : Class);
var
  holder : Lane;
  candidate : Lane;
begin
  holder := counters[counter].holder;
  counters[counter].holder := NO_LANE;
  counters[counter].timer := 0;
  for step : 1..LANES - 1 do
    candidate := (holder + step) % LANES;
    if counters[counter].holder = NO_LANE & counters[counter].waiters[candidate] then
      counters[counter].holder := candidate;
      counters[counter].waiters[candidate] := false;
    end;
  end;
end;

procedure FreeEntry(header : Header);
var
  s : Class;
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
  missed_on[s] := false;
  taken_by_others[s] := 0;
end;

procedure MarkOverwritten(var header : Header; s : Class; e : Entry);
begin
  if !Empty(header) & header.sub_queue = s & header.entry = e then
    header.overwritten := true;
  end;
end;

-- arrival is 0 for none, else 1 + 2 * sub-queue + drop
procedure Arrive(arrival : Arrival);
var
  s : Class;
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

function ReturnAllowed(counter : Class; returned : boolean) : boolean;
begin
  if returned then
    return !counters[counter].silent & counters[counter].outstanding > 0;
  end;
  return counters[counter].silent | counters[counter].outstanding = 0
    | counters[counter].credits > 0 | counters[counter].holder = NO_LANE
    | counters[counter].timer < RETURN_STEPS;
end;

function GrantAllowed(granted : boolean) : boolean;
begin
  if granted then
    return grant_owed > 0;
  end;
  return grant_owed = 0 | grant_wait < GRANT_DEADLINE;
end;

-- choice is 0 for no V0 header, else 1 + class
function OtherTarget(choice : OtherChoice) : 0..CLASSES;
begin
  if choice = 0 then
    return 0;
  end;
  if LANES = 3 then
    return 1 + DRS;
  end;
  return choice;
end;

procedure Cycle(arrival : Arrival; returns : 0..3; granted : boolean;
                other1 : OtherChoice; other2 : OtherChoice;
                v0_launch : boolean; bank_won : boolean);
var
  registered : array [Class] of SubQueueState;
  credits : array [Class] of 0..EGRESS_SPACE;
  holder_before : array [Class] of LaneOrNone;
  target : array [Lane] of 0..CLASSES;
  outcome : array [Lane] of Outcome;
  missed : array [Lane] of boolean;
  lane : Lane;
  header : Header;
  c : Class;
  s : Class;
  spendable : boolean;
  popped : boolean;
  picked : boolean;
  pick : Class;
  entry : Entry;
  withdrawn : 0..CLASSES;
  events : array [Lane] of Event;
  late : Event;
  order : Lane;
begin
  registered := queue;
  for k : Class do
    credits[k] := counters[k].credits;
    holder_before[k] := counters[k].holder;
  end;

  -- collect V0 targets, 0 for none or 1 + counter
  header := v0;
  for l : Lane do
    target[l] := 0;
    outcome[l] := IDLE;
    missed[l] := false;
  end;
  if !Empty(header) then
    if header.entry != queue[header.sub_queue].expected then
      outcome[0] := SQUASH;
    elsif header.drop then
      outcome[0] := DROP;
    elsif SCOPE = PIPELINE then
      outcome[0] := v0_launch ? LAUNCH : WITHDRAW;
    else
      target[0] := header.sub_queue + 1;
    end;
  end;
  if SCOPE = CREDIT then
    target[1] := OtherTarget(other1);
    if LANES = 3 then
      target[LANES - 1] := OtherTarget(other2);
    end;
  end;

  -- check and spend credits in rotating lane order
  for step : 0..LANES - 1 do
    lane := (v0_priority + step) % LANES;
    if target[lane] != 0 then
      c := target[lane] - 1;
      if holder_before[c] = NO_LANE | holder_before[c] = lane then
        spendable := credits[c] >= 1;
      else
        spendable := credits[c] >= 2;
      end;
      -- another lane without a slot is the same as one without a header
      if spendable & (lane != 0 | crossbar_slots > 0) then
        outcome[lane] := LAUNCH;
        credits[c] := credits[c] - 1;
        counters[c].outstanding := counters[c].outstanding + 1;
        if lane = 0 then
          crossbar_slots := crossbar_slots - 1;
          grant_owed := grant_owed + 1;
        elsif missed_on[c] & credits[c] = 0 then
          taken_by_others[c] := taken_by_others[c] + 1;
        end;
      else
        outcome[lane] := WITHDRAW;
        missed[lane] := !spendable;
      end;
    end;
  end;

  -- free, drop or rewind lane 0's header
  withdrawn := 0;
  switch outcome[0]
  case LAUNCH, DROP:
    FreeEntry(header);
  case WITHDRAW:
    s := header.sub_queue;
    queue[s].read := 0;
    queue[s].backoff := BACKOFF;
    withdrawn := s + 1;
    if missed[0] then
      missed_on[s] := true;
    end;
  else
  end;

  -- collect this check's events, and swap in last check's if they apply late
  for l : Lane do
    events[l] := 0;
    if outcome[l] = LAUNCH & target[l] != 0 then
      events[l] := target[l];
    elsif missed[l] then
      events[l] := CLASSES + target[l];
    end;
  end;
  order := v0_priority;
  if LATE_RESERVATION then
    order := (v0_priority + LANES - 1) % LANES;
    for l : Lane do
      late := late_events[l];
      late_events[l] := events[l];
      events[l] := late;
    end;
  end;

  -- pass reservations on spends, then take or wait on misses
  for step : 0..LANES - 1 do
    lane := (order + step) % LANES;
    if events[lane] != 0 & events[lane] <= CLASSES then
      c := events[lane] - 1;
      if counters[c].holder = lane then
        PassReservation(c);
      elsif counters[c].waiters[lane] then
        counters[c].waiters[lane] := false;
      end;
    end;
  end;
  for step : 0..LANES - 1 do
    lane := (order + step) % LANES;
    if events[lane] > CLASSES then
      c := events[lane] - CLASSES - 1;
      if counters[c].holder = NO_LANE then
        if ReservationSlotFree(lane, c) then
          counters[c].holder := lane;
          counters[c].timer := 0;
        end;
      elsif counters[c].holder != lane & !counters[c].waiters[lane] then
        if ReservationSlotFree(lane, c) then
          counters[c].waiters[lane] := true;
        end;
      end;
    end;
  end;

  -- step the timers of reservations held since before this cycle
  if SCOPE = CREDIT then
    v0_priority := (v0_priority + 1) % LANES;
    for k : Class do
      if v0_priority = 0 & counters[k].holder != NO_LANE & counters[k].holder = holder_before[k] then
        if counters[k].timer = TIMEOUT_STEPS - 1 then
          PassReservation(k);
        else
          counters[k].timer := counters[k].timer + 1;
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
  for step : 0..CLASSES - 1 do
    s := (round_robin + step) % CLASSES;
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
    round_robin := (pick + 1) % CLASSES;
    skid_free := skid_free - 1;
    -- a rewind in the same cycle wins over the read pointer step
    if withdrawn != pick + 1 then
      queue[pick].read := queue[pick].read + 1;
    end;
  end;

  -- count down the backoff
  for q : Class do
    if queue[q].backoff > 0 & withdrawn != q + 1 then
      queue[q].backoff := queue[q].backoff - 1;
    end;
  end;

  -- add credit returns and grants in the same cycle as the spends
  if SCOPE = CREDIT then
    for k : Class do
      if (k = 0 & returns % 2 = 1) | (k = 1 & returns / 2 = 1) then
        credits[k] := credits[k] + 1;
        counters[k].outstanding := counters[k].outstanding - 1;
      end;
      counters[k].credits := credits[k];
    end;
    if granted then
      crossbar_slots := crossbar_slots + 1;
      grant_owed := grant_owed - 1;
      grant_wait := 0;
    elsif grant_owed > 0 then
      grant_wait := grant_wait + 1;
    end;
  end;

  -- write the arriving header at the sub-queue tail
  if arrival != 0 then
    Arrive(arrival);
  end;
end;

ruleset silent_req : boolean do
  startstate "reset"
  begin
    undefine queue;
    for s : Class do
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
    grant_wait := 0;

    for c : Class do
      counters[c].credits := 0;
      counters[c].outstanding := EGRESS_SPACE;
      counters[c].silent := false;
      counters[c].holder := NO_LANE;
      counters[c].timer := 0;
      for l : Lane do
        counters[c].waiters[l] := false;
      end;
      missed_on[c] := false;
      taken_by_others[c] := 0;
    end;
    counters[REQ].silent := SCOPE = CREDIT & silent_req;
    v0_priority := 0;
    for l : Lane do
      late_events[l] := 0;
    end;
  end;
end;

ruleset arrival : Arrival; v0_launch : boolean; bank_won : boolean do
  rule "clock cycle"
    SCOPE = PIPELINE & ArrivalAllowed(arrival)
  ==>
  begin
    Cycle(arrival, 0, false, 0, 0, v0_launch, bank_won);
  end;
end;

ruleset arrival : Arrival; returns : 0..3; granted : boolean;
        other1 : OtherChoice; other2 : 0..SECOND_OTHER_CHOICES - 1 do
  rule "clock cycle"
    SCOPE = CREDIT & ArrivalAllowed(arrival)
    & ReturnAllowed(0, returns % 2 = 1) & ReturnAllowed(1, returns / 2 = 1)
    & GrantAllowed(granted)
  ==>
  begin
    Cycle(arrival, returns, granted, other1, other2, false, false);
  end;
end;

invariant "egress credits conserved"
  forall c : Class do
    counters[c].credits + counters[c].outstanding = EGRESS_SPACE
  end;

invariant "skid free count matches the skid"
  skid_free + skid_count + (Empty(read_out) ? 0 : 1) + (skid_pop ? 1 : 0) = SKID_PLACES;

invariant "a holder is never its own waiter"
  forall c : Class do
    counters[c].holder = NO_LANE | !counters[c].waiters[counters[c].holder]
  end;

invariant "a reservation slot serves one counter"
  forall l : Lane do
    forall c : Class do
      forall d : Class do
        c = d | ReservationSlot(c) != ReservationSlot(d)
        | !((counters[c].holder = l | counters[c].waiters[l])
            & (counters[d].holder = l | counters[d].waiters[l]))
      end
    end
  end;

invariant "a lane that keeps missing is not starved"
  forall c : Class do
    taken_by_others[c] <= STARVATION_BOUND
  end;

liveness "a class with credits drains"
  forall s : Class do
    counters[s].silent | queue[s].count = 0
  end;
