#!/bin/bash
# Protocol model runs

set -u

build=${1:-build/protocol}
jobs=${2:-4}
pattern=${3:-}
limit_seconds=300
source_dir=$(dirname "$0")
passed=0
failed=0
names=()

if ! command -v rumur > /dev/null; then
  echo "model: rumur not found, install the Debian package rumur"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build"

# record one result
report() {
  local name=$1 verdict=$2 detail=$3
  printf 'model: %-30s %-5s %s\n' "$name" "$verdict" "$detail"
  echo "$verdict" > "$build/$name.verdict"
}

# run NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", "deadlock" or the error that the checker must report.
# Each run checks with one thread, and up to $jobs runs go at once.
run() {
  local name=$1
  if [ -n "$pattern" ] && ! [[ $name =~ $pattern ]]; then
    return
  fi
  names+=("$name")
  rm -f "$build/$name.verdict"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  check "$@" &
}

check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source="$build/$name.m"
  local log="$build/$name.log"

  # set the constants of this run
  cp "$source_dir/$model.m" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $constant : " "$source"; then
      report "$name" FAIL "no constant $constant in $model.m"
      return
    fi
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
  done

  # generate and compile the verifier
  echo "model: $name: generating and compiling ($*)"
  if ! rumur --threads 1 --pack-state off --colour off \
       --output "$build/$name.c" "$source" > "$build/$name.rumur.txt" 2>&1; then
    report "$name" FAIL "rumur rejected the model, see $build/$name.rumur.txt"
    return
  fi
  if ! cc -O3 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    report "$name" FAIL "verifier did not compile"
    return
  fi

  # check
  local start=$SECONDS
  timeout "$limit_seconds" "$build/$name" > "$log" 2>&1
  local status=$?
  local elapsed=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)
  local found
  found=$(grep -A 2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
  if [ -z "$found" ]; then
    found=$(grep -o 'liveness property ".*" violated' "$log" | head -1)
  fi

  # compare with the expected outcome
  local outcome
  if [ $status -eq 124 ]; then
    outcome="no result after $limit_seconds s"
  elif [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    outcome=pass
  else
    outcome=${found:-exit $status}
  fi
  local detail="expected $expect, got $outcome ($states in $elapsed s)"
  if [ "$outcome" = "$expect" ]; then
    report "$name" pass "$detail"
  else
    report "$name" FAIL "$detail, see $log"
  fi
}

older="request answered with an older operation's result"
address="core captures the address while it changes"
lost="acknowledged write not in effect as mgmt_ack falls"
unseen="mgmt_ack falls before the port sees a core reset in its handshake"

run messages_port            messages pass SCOPE=0
run messages_crossbar        messages pass SCOPE=1
run messages_register        messages pass SCOPE=2
run messages_address         messages pass SCOPE=2 ADDRESS_CHECK=true
run messages_no_drop         messages pass SCOPE=2 ADDRESS_CHECK=true POWER_UP_DROP=false
run messages_quiet_3         messages pass SCOPE=2 QUIET_EDGES=3

# replay rule cut down
run messages_quiet_1         messages "$lost" SCOPE=2 QUIET_EDGES=1
run messages_quiet_2         messages "$unseen" SCOPE=2 QUIET_EDGES=2
run messages_no_ready        messages "$lost" SCOPE=2 READY_SYNC=false
run messages_replay_margin_2 messages deadlock SCOPE=2 CLEAR_MGMT_EDGES=2

# broken variants of the core
run messages_broken          messages "$older" SCOPE=2 BROKEN_DONE=true
run messages_result_reset    messages "request answered with a cleared result" \
    SCOPE=2 RESET_CLEARS_RESULT=true

# release 2.1's rule and the first draft of the abandon rule
release_2_1="SCOPE=2 RESET_RULE=2"
run messages_register_2_1    messages pass $release_2_1 WRITE_CHECK=false
run messages_write_2_1       messages "$lost" $release_2_1
run messages_first_draft     messages "$older" SCOPE=2 ADDRESS_CHECK=true RESET_RULE=1 WRITE_CHECK=false
run messages_clear_margin_2  messages "$older" $release_2_1 WRITE_CHECK=false CLEAR_MGMT_EDGES=2

# older releases, whose core does not hold its request synchronizer clear
run messages_1_0_stall       messages deadlock \
    SCOPE=2 REQUEST_SYNC_CLEAR=false RELEASE_1_0_ACK=true MGMT_RESETS=false CORE_RESETS=false
run messages_1_0_mgmt_reset  messages "$older" \
    SCOPE=2 REQUEST_SYNC_CLEAR=false RELEASE_1_0_ACK=true CORE_RESETS=false RESETS_STOP=false
run messages_1_0_core_reset  messages "$older" \
    SCOPE=2 REQUEST_SYNC_CLEAR=false RELEASE_1_0_ACK=true MGMT_RESETS=false RESETS_STOP=false \
    WRITE_CHECK=false
run messages_address_1_2     messages "$address" \
    SCOPE=2 REQUEST_SYNC_CLEAR=false ADDRESS_CHECK=true RESET_RULE=0
run messages_register_1_2    messages "$older" SCOPE=2 REQUEST_SYNC_CLEAR=false RESET_RULE=0
run messages_register_1_3    messages "$older" \
    SCOPE=2 REQUEST_SYNC_CLEAR=false RESET_RULE=2 WRITE_CHECK=false
run messages_address_1_3     messages "$address" \
    SCOPE=2 REQUEST_SYNC_CLEAR=false ADDRESS_CHECK=true RESET_RULE=2

run lane_pipeline            lane pass SCOPE=0

# credit runs without liveness
credit="SCOPE=1 LIVENESS_CHECK=false"
release_2_0="SLOT_PER_SUB_QUEUE=false FOLLOW_HEAD=false AGE=true"
starved='invariant "a lane that keeps missing is not starved" failed'
turn='invariant "a lane keeps its turn until it launches" failed'
idle='invariant "a reserved credit idles at most the timeout" failed'
shared='invariant "two slots of a lane never name one counter" failed'

run lane_credit              lane pass $credit REQ_RETURNS=false
run lane_two_classes         lane pass $credit SLOTS=1 OTHER_SLOT_MISS=false
run lane_three_lanes         lane pass $credit LANES=3 REQ_QUEUE=false
run lane_four_lanes          lane pass $credit LANES=4 REQ_QUEUE=false OTHER_SLOT_MISS=false
run lane_stalled_neighbour   lane pass $credit REQ_QUEUE=false DEAD_QUEUE=true
run lane_slow_egress_age     lane pass $credit REQ_QUEUE=false
run lane_shared_counter      lane pass $credit REQ_QUEUE=false SHARED_COUNTER=true
run lane_route_group         lane pass $credit REQ_QUEUE=false ROUTE_GROUP=true
run lane_route_group_returns lane pass $credit REQ_QUEUE=false ROUTE_GROUP=true MEMBER_DOWN=false

# wrong variants, the last one on release 2.0's rule
run lane_own_slot_match      lane "$shared" $credit REQ_QUEUE=false SHARED_COUNTER=true LANE_MATCH=false
run lane_slot_stays          lane "$starved" $credit REQ_QUEUE=false ROUTE_GROUP=true FOLLOW_HEAD=false
run lane_broken              lane "$starved" $credit REQ_RETURNS=false ONE_RESERVATION_PER_LANE=true $release_2_0

# release 2.0's reservation rules
run lane_stalled_sub_queue   lane "$starved" $credit REQ_QUEUE=false DEAD_QUEUE=true $release_2_0
run lane_slow_egress_2_0     lane "$turn" $credit REQ_QUEUE=false AGE_ENDS_WAIT=false $release_2_0
run lane_registered_wait     lane pass $credit REQ_QUEUE=false DEAD_QUEUE=true OTHER_SLOT_MISS=false REGISTERED_WAIT=true FAIRNESS=1 $release_2_0
run lane_shared_counter_2_0  lane pass $credit REQ_QUEUE=false SHARED_COUNTER=true $release_2_0
run lane_route_group_2_0     lane "$starved" $credit REQ_QUEUE=false ROUTE_GROUP=true $release_2_0

# release 1.3's reservation rules
run lane_late_1_3            lane "$starved" $credit REQ_RETURNS=false LATE_RESERVATION=true FAIRNESS=1 $release_2_0
run lane_timer_1_3           lane "$turn" $credit REQ_RETURNS=false TIMER_RESTART=false $release_2_0
run lane_slot_miss_1_3       lane "$idle" $credit REQ_RETURNS=false SLOT_MISS_PASS=false $release_2_0

# count the verdicts once every run has ended
wait
for name in "${names[@]}"; do
  if [ "$(cat "$build/$name.verdict" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
