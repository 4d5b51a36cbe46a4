#!/bin/bash
# Builds the top and bank testbenches with Verilator and runs every test there and in the four-state simulator.
# FOUR_STATE_SIM names the simulator's wrapper in tools/, called as: WRAPPER FILELIST TOP SEED PLUSARGS...
# BENCH_JOBS runs go side by side (default 4); each run is single-threaded, so results do not
# depend on the job count. A run that times out, crashes or ends without BENCH PASS fails.
# BENCH_SIMULATORS names the simulators to run, verilator, four-state or both (the default).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-build/bench}
seed=${SEED:-1}
jobs=${BENCH_JOBS:-4}
four_state=${FOUR_STATE_SIM:-tools/four_state_sim.sh}
simulators=${BENCH_SIMULATORS:-verilator four-state}
tests="workload latency hazards coef correct correct_traffic abort excess refuse drain_apb reset_core reset_apb"
bank_tests="workload reset traffic backpressure correct drain hazard forced report wait starve"
cd "$root"
mkdir -p "$build/logs" "$build/results"
rm -f "$build"/results/*

# file lists: the design's own files, then the memory models and the bench
# (BENCH_DESIGN names another design file)
files=$build/files.f
design=${BENCH_DESIGN:-design.json}
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$files"
grep '^sim/' tb/files.f >> "$files"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design" >> "$files"
bank_files=$build/bank_files.f
python3 -c 'import json; print("\n".join(json.load(open("designs/eca_bank.json"))["files"]))' > "$bank_files"
printf '%s\n' sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv model/eca_ref_pkg.sv tb/eca_bank_tb.sv >> "$bank_files"

uses() {
  [[ " $simulators " == *" $1 "* ]]
}
for simulator in $simulators; do
  case $simulator in
    verilator|four-state) ;;
    *) echo "unknown simulator $simulator in BENCH_SIMULATORS"; exit 1 ;;
  esac
done

# judge one finished run and write its line to the results folder
# judge INDEX NAME LOG STATUS SECONDS
judge() {
  local index=$1 name=$2 log=$3 status=$4 seconds=$5
  local verdict=FAIL last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    verdict=PASS
  fi
  printf '%-32s %s %6.1f s %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')" \
    > "$build/results/$(printf '%03d' "$index")"
}

# run one test: INDEX NAME LOG TIMEOUT COMMAND...
run_one() {
  local index=$1 name=$2 log=$3 limit=$4
  shift 4
  local start status
  start=$(date +%s.%N)
  timeout "$limit" "$@" > "$log" 2>&1
  status=$?
  judge "$index" "$name" "$log" "$status" "$(echo "$(date +%s.%N) - $start" | bc)"
}

# a run that could not start
not_run() {
  local index=$1 name=$2 log=$3 why=$4
  echo "$why" > "$log"
  judge "$index" "$name" "$log" 1 0
}

# keep at most $jobs runs going
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

# Verilator compiles its C++ without optimization, which builds quickest, and each run stays
# within seconds
VERILATOR_MAKE="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# builds: Verilator's top and bank benches, and the first four-state run of each bench, which
# fills that bench's cache before its other runs start, all side by side
top_ok=1
bank_ok=1
index=0
four_state_first() {
  local cache=$1 list=$2 top=$3 test=$4 name=$5 log=$6 limit=$7
  if [ -x "$four_state" ]; then
    FOUR_STATE_CACHE=$cache run_one $index "$name" "$log" "$limit" \
      "$four_state" "$list" "$top" "$seed" +test=$test +seed=$seed +period_ns=1
  else
    not_run $index "$name" "$log" "four-state simulator wrapper $four_state not found"
  fi
}
first_top=${tests%% *}
first_bank=${bank_tests%% *}
first_jobs=""
if uses four-state; then
  four_state_first "$build/four_state" "$files" eca_tb "$first_top" "four-state test=$first_top" \
    "$build/logs/four_state_$first_top.log" 900 &
  first_jobs="$first_jobs $!"
  index=1
  four_state_first "$build/four_state_bank" "$bank_files" eca_bank_tb "$first_bank" "four-state bank test=$first_bank" \
    "$build/logs/four_state_bank_$first_bank.log" 600 &
  first_jobs="$first_jobs $!"
fi

if ! uses verilator; then
  top_ok=0
  bank_ok=0
elif ! command -v verilator > /dev/null; then
  top_ok=0
  bank_ok=0
  echo "verilator not found"
else
  verilator --binary --timing -j 2 -Wno-fatal -MAKEFLAGS "$VERILATOR_MAKE" --top-module eca_tb -Mdir "$build/verilator" -f "$files" \
    > "$build/logs/verilator_build.log" 2>&1 &
  top_build=$!
  verilator --binary --timing -j 2 -Wno-fatal -MAKEFLAGS "$VERILATOR_MAKE" --top-module eca_bank_tb -Mdir "$build/verilator_bank" -f "$bank_files" \
    > "$build/logs/verilator_bank_build.log" 2>&1 &
  bank_build=$!
  wait $top_build || { top_ok=0; echo "verilator build failed, see $build/logs/verilator_build.log"; }
  wait $bank_build || { bank_ok=0; echo "verilator build failed, see $build/logs/verilator_bank_build.log"; }
fi
[ -z "$first_jobs" ] || wait $first_jobs

# every other run, side by side, of the simulators asked for
verilator_tests=""
verilator_bank_tests=""
four_state_tests=""
four_state_bank_tests=""
if uses verilator; then
  verilator_tests=$tests
  verilator_bank_tests=$bank_tests
fi
if uses four-state; then
  four_state_tests=${tests#* }
  four_state_bank_tests=${bank_tests#* }
fi
index=10
for test in $verilator_tests; do
  index=$((index + 1))
  throttle
  if [ $top_ok -eq 1 ]; then
    run_one $index "verilator test=$test" "$build/logs/verilator_$test.log" 300 \
      "$build/verilator/Veca_tb" +test=$test +seed=$seed +period_ns=1 &
  else
    not_run $index "verilator test=$test" "$build/logs/verilator_$test.log" "not built"
  fi
done
for test in $verilator_bank_tests; do
  index=$((index + 1))
  throttle
  if [ $bank_ok -eq 1 ]; then
    run_one $index "verilator bank test=$test" "$build/logs/verilator_bank_$test.log" 60 \
      "$build/verilator_bank/Veca_bank_tb" +test=$test +seed=$seed +period_ns=1 &
  else
    not_run $index "verilator bank test=$test" "$build/logs/verilator_bank_$test.log" "not built"
  fi
done
for test in $four_state_tests; do
  index=$((index + 1))
  throttle
  if [ -x "$four_state" ]; then
    FOUR_STATE_CACHE=$build/four_state run_one $index "four-state test=$test" "$build/logs/four_state_$test.log" 900 \
      "$four_state" "$files" eca_tb "$seed" +test=$test +seed=$seed +period_ns=1 &
  else
    not_run $index "four-state test=$test" "$build/logs/four_state_$test.log" "four-state simulator wrapper $four_state not found"
  fi
done
for test in $four_state_bank_tests; do
  index=$((index + 1))
  throttle
  if [ -x "$four_state" ]; then
    FOUR_STATE_CACHE=$build/four_state_bank run_one $index "four-state bank test=$test" "$build/logs/four_state_bank_$test.log" 600 \
      "$four_state" "$bank_files" eca_bank_tb "$seed" +test=$test +seed=$seed +period_ns=1 &
  else
    not_run $index "four-state bank test=$test" "$build/logs/four_state_bank_$test.log" "four-state simulator wrapper $four_state not found"
  fi
done
wait

# every expected run must have left a result line
runs=$(echo $tests | wc -w)
bank_runs=$(echo $bank_tests | wc -w)
expected=0
for simulator in $simulators; do
  expected=$((expected + runs + bank_runs))
done
cat "$build"/results/*
passed=$(cat "$build"/results/* | grep -c ' PASS ')
failed=$(cat "$build"/results/* | grep -c ' FAIL ')
missing=$((expected - passed - failed))
if [ $missing -ne 0 ]; then
  echo "$missing runs left no result"
  failed=$((failed + missing))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
