#!/bin/bash
# Register-port runs with the synchronizer model's extra edge

set -u
out=$1
sync_file=$2
threads=${3:-8}
mkdir -p "$out"

# Build the bench with the synchronizer model, from the design's file list
sources=()
while read -r file; do
  [ -z "$file" ] && continue
  if [ "$file" = rtl/pbr_sync.v ]; then
    sources+=("$sync_file")
  else
    sources+=("$file")
  fi
done < sim/didim_pbr.f
echo "bench-late: building with the synchronizer model from $sync_file"
if ! verilator --binary --timing -DPBR_SYNC_MODEL -Wno-fatal -j "$threads" "${sources[@]}" \
    model/pbr_model_pkg.sv tb/pbr_tb_pkg.sv tb/didim_pbr_tb.sv --top-module didim_pbr_tb \
    -Mdir "$out/obj" -o didim_pbr_tb > "$out/build.log" 2>&1; then
  tail -5 "$out/build.log"
  echo "bench-late: FAIL the bench did not build"
  exit 1
fi

# Run each register-port case with the extra edge on, several seeds each, in parallel
runs=()
for seed in 1 2 3 4; do runs+=("mgmt_reset $seed"); done
for seed in $(seq 1 16); do runs+=("core_reset $seed"); done
run_one() {
  local log="$out/$1_seed$2.log"
  timeout 600 "$out/obj/didim_pbr_tb" +test=$1 +seed=$2 +sync_extra_edge +verilator+seed+$2 +period_ns=0.888 > "$log" 2>&1
  if [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS')" -eq 1 ] && ! grep -q "BENCH FAIL\|ERROR" "$log"; then
    echo "bench-late: $1 seed $2 passed"
  else
    echo "bench-late: $1 seed $2 FAILED, see $log"
    grep -m 3 "ERROR" "$log"
  fi
}
for run in "${runs[@]}"; do
  while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do wait -n; done
  run_one $run > "$out/$(echo $run | tr ' ' _).result" &
done
wait
status=0
for run in "${runs[@]}"; do
  result="$out/$(echo $run | tr ' ' _).result"
  cat "$result"
  grep -q "passed$" "$result" || status=1
done
if [ $status -eq 0 ]; then echo "bench-late: PASS"; else echo "bench-late: FAIL"; fi
exit $status
