#!/usr/bin/env bash
# Continuous-integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

# Thread shares, 13 in all
# The order copy's mutants and its faults are the longest runs, so they go side by side and
# take most. Its five faults each build the bench on one thread, so five threads build them in
# one round. The mutants wait on proofs more than on cores, and the flow and the lane's
# function run fit beside them in 2.
ORDER_CORES=6
FAULT_CORES=5
FLOW_CORES=2

# Every check, in the order of the summary
CHECKS=(eco-source-order signoff-order-function signoff-order-faults place-lane signoff-lane-early floorplan-lane equivalence-lane
  abstract-lane synth-top return-latency async-reset model reset-x walk-proof signoff-top-early signoff-lane-function)

RESULTS=build/ci/results
PRINT_LOCK=build/ci/print.lock
rm -rf "$RESULTS"
mkdir -p "$RESULTS"

# Print whole lines under a lock so that reports from side-by-side checks do not mix
say() {
  flock "$PRINT_LOCK" printf '%s\n' "$@"
}

# Read the verdict of a check
result() {
  cut -d' ' -f1 "$RESULTS/$1" 2>/dev/null
}

# Run one check, report it and keep its result
check() {
  local name=$1
  shift
  local log="build/ci/${name}.log"
  local start seconds
  start=$(date +%s)
  say "check: ${name} started at $(date +%T)"
  if "$@" > "$log" 2>&1; then
    seconds=$(( $(date +%s) - start ))
    echo "pass ${seconds}" > "$RESULTS/$name"
    say "check: ${name} PASS after ${seconds} s ($(tail -1 "$log"))"
  else
    seconds=$(( $(date +%s) - start ))
    echo "fail ${seconds}" > "$RESULTS/$name"
    say "check: ${name} FAIL after ${seconds} s, last lines of ${log}:" "$(tail -25 "$log")"
  fi
}

# Run a check only once the checks it needs have passed
# A failed stage is not built again by each later make call, and its dependants fail at once.
check_after() {
  local needed=$1 name=$2 other
  shift 2
  for other in ${needed//,/ }; do
    if [ "$(result "$other")" != pass ]; then
      echo "fail 0" > "$RESULTS/$name"
      say "check: ${name} FAIL, not run because ${other} did not pass"
      return
    fi
  done
  check "$name" "$@"
}

# Bench, mutants, coverage and faults of the latest ECO copy
order_copy() {
  # Hold the make calls in the faults' builds to one thread, the least that signoff counts for a fault
  export THREADS=1

  check eco-source-order make eco-source-order

  # Run the faults beside the mutants, since each takes about ten minutes alone
  check_after eco-source-order signoff-order-faults signoff run signoff/tsu_order.toml \
    --only lock,design,bench,faults -j "$FAULT_CORES" --out build/ci/signoff-order-faults &
  local faults=$!
  check_after eco-source-order signoff-order-function signoff run signoff/tsu_order.toml \
    --only lock,design,bench,mutants,coverage -j "$ORDER_CORES" --out build/ci/signoff-order-function
  wait "$faults"
}

# Lane flow to global placement, then the top on the placed lane's views, then the lane's function
# Each make call builds on the stamps of the one before, so the make calls run one at a time.
# The lane's early run goes beside them on its own thread.
flow_and_lane() {
  check place-lane make THREADS="$FLOW_CORES" place-lane
  check_after place-lane signoff-lane-early signoff run signoff/tsu_lane.toml \
    --early build/tsu_lane/layout/5_place.def -j 1 --out build/ci/signoff-lane-early &
  local lane_early=$!

  # Check the placed lane and prove it
  check_after place-lane floorplan-lane make THREADS=1 check-floorplan-lane
  check_after place-lane equivalence-lane make THREADS=1 eq-lane

  # Synthesize the top on the placed lane's views and check its netlist
  check_after place-lane abstract-lane make THREADS=1 abstract-lane
  check_after abstract-lane synth-top make THREADS=1 synth-top
  check_after synth-top return-latency make THREADS=1 check-return-latency
  check_after synth-top async-reset make THREADS=1 check-async-reset

  # Run the model tests, the reset check of the RTL and the walk proof
  check model python3 -m pytest -q model
  check reset-x make THREADS=1 check-reset
  check walk-proof make THREADS=1 walk-proof walk-proof-self-test

  check_after abstract-lane,synth-top signoff-top-early signoff run signoff/tsu.toml \
    --early build/tsu/synth/tsu.v -D lane_views=build/tsu_lane/layout -j 1 --out build/ci/signoff-top-early
  wait "$lane_early"

  check signoff-lane-function signoff run signoff/tsu_lane.toml --only lock,design,bench,mutants,coverage \
    -j "$FLOW_CORES" --out build/ci/signoff-lane-function
}

# Start both groups side by side
started=$(date +%s)
echo "ci: order copy on ${ORDER_CORES} threads and its faults on ${FAULT_CORES}, lane flow and lane function on ${FLOW_CORES}"
order_copy &
order_group=$!
flow_and_lane &
flow_group=$!
wait "$order_group" "$flow_group"

# Count the results, with a missing one as a failure
passed=0
failed=0
failures=()
echo "ci: checks took $(( $(date +%s) - started )) s"
for name in "${CHECKS[@]}"; do
  verdict=none
  seconds=0
  [ -f "$RESULTS/$name" ] && read -r verdict seconds < "$RESULTS/$name"
  case $verdict in
    pass) passed=$((passed + 1)) ;;
    fail) failed=$((failed + 1)); failures+=("$name") ;;
    *) failed=$((failed + 1)); failures+=("${name} (no result)") ;;
  esac
  printf 'ci: %-26s %-4s %5s s\n' "$name" "${verdict^^}" "$seconds"
done

if [ "$failed" -gt 0 ]; then
  echo "failed checks: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
