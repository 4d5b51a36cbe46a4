#!/bin/bash
# Builds the top and bank testbenches with Verilator and runs every test there and in the four-state simulator.
# FOUR_STATE_SIM names the simulator's wrapper in tools/, called as: WRAPPER FILELIST TOP SEED PLUSARGS...
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-build/bench}
seed=${SEED:-1}
four_state=${FOUR_STATE_SIM:-tools/four_state_sim.sh}
tests="workload latency hazards coef correct correct_traffic abort excess refuse drain_apb reset_core reset_apb"
cd "$root"
mkdir -p "$build/logs"

# file list: the design's own files, then the memory models and the bench
files=$build/files.f
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$files"
cat tb/files.f >> "$files"

passed=0
failed=0

report() {
  local name=$1 log=$2 status=$3 seconds=$4
  local verdict=FAIL
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-32s %s %6.1f s %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
}

# Verilator
verilator_ok=1
verilator_seconds=0
if ! command -v verilator > /dev/null; then
  verilator_ok=0
  echo "verilator not found"
elif ! verilator --binary --timing -j 2 -Wno-fatal --top-module eca_tb -Mdir "$build/verilator" -f "$files" \
    > "$build/logs/verilator_build.log" 2>&1; then
  verilator_ok=0
  echo "verilator build failed, see $build/logs/verilator_build.log"
fi
for test in $tests; do
  log=$build/logs/verilator_$test.log
  start=$(date +%s.%N)
  if [ $verilator_ok -eq 1 ]; then
    timeout 300 "$build/verilator/Veca_tb" +test=$test +seed=$seed +period_ns=1 > "$log" 2>&1
    status=$?
  else
    echo "not built" > "$log"
    status=1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verilator_seconds=$(echo "$verilator_seconds + $seconds" | bc)
  report "verilator test=$test" "$log" $status "$seconds"
done
printf 'verilator runs together %.1f s\n' "$verilator_seconds"

# four-state simulator
for test in $tests; do
  log=$build/logs/four_state_$test.log
  start=$(date +%s.%N)
  if [ -x "$four_state" ]; then
    FOUR_STATE_CACHE=$build/four_state timeout 600 "$four_state" "$files" eca_tb "$seed" +test=$test +seed=$seed +period_ns=1 > "$log" 2>&1
    status=$?
  else
    echo "four-state simulator wrapper $four_state not found" > "$log"
    status=1
  fi
  report "four-state test=$test" "$log" $status "$(echo "$(date +%s.%N) - $start" | bc)"
done

# bank bench: the bank's own files, its memory and clock-gate models and the bench
bank_tests="workload reset traffic backpressure correct drain hazard forced report wait starve"
bank_files=$build/bank_files.f
python3 -c 'import json; print("\n".join(json.load(open("designs/eca_bank.json"))["files"]))' > "$bank_files"
printf '%s\n' sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv model/eca_ref_pkg.sv tb/eca_bank_tb.sv >> "$bank_files"

bank_ok=1
bank_seconds=0
if ! command -v verilator > /dev/null; then
  bank_ok=0
  echo "verilator not found"
elif ! verilator --binary --timing -j 2 -Wno-fatal --top-module eca_bank_tb -Mdir "$build/verilator_bank" -f "$bank_files" \
    > "$build/logs/verilator_bank_build.log" 2>&1; then
  bank_ok=0
  echo "verilator build failed, see $build/logs/verilator_bank_build.log"
fi
for test in $bank_tests; do
  log=$build/logs/verilator_bank_$test.log
  start=$(date +%s.%N)
  if [ $bank_ok -eq 1 ]; then
    timeout 60 "$build/verilator_bank/Veca_bank_tb" +test=$test +seed=$seed +period_ns=1 > "$log" 2>&1
    status=$?
  else
    echo "not built" > "$log"
    status=1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  bank_seconds=$(echo "$bank_seconds + $seconds" | bc)
  report "verilator bank test=$test" "$log" $status "$seconds"
done
printf 'verilator bank runs together %.1f s\n' "$bank_seconds"

for test in $bank_tests; do
  log=$build/logs/four_state_bank_$test.log
  start=$(date +%s.%N)
  if [ -x "$four_state" ]; then
    FOUR_STATE_CACHE=$build/four_state_bank timeout 300 "$four_state" "$bank_files" eca_bank_tb "$seed" +test=$test +seed=$seed +period_ns=1 > "$log" 2>&1
    status=$?
  else
    echo "four-state simulator wrapper $four_state not found" > "$log"
    status=1
  fi
  report "four-state bank test=$test" "$log" $status "$(echo "$(date +%s.%N) - $start" | bc)"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
