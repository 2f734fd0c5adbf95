#!/usr/bin/env bash
# Continuous-integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one check, report it, and count it
check() {
  local name=$1
  shift
  local log="build/ci/${name}.log"
  mkdir -p build/ci
  echo "check: ${name} started at $(date +%T)"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "check: ${name} PASS ($(tail -1 "$log"))"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "check: ${name} FAIL, last lines of ${log}:"
    tail -25 "$log"
  fi
}


# Model, bench, mutants and coverage
check model python3 -m pytest -q model
check signoff-lane-function signoff run signoff/tsu_lane.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff-lane-function
check signoff-top-function signoff run signoff/tsu.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff-top-function

# Release 1.2 ECO: the patched copy, its bench, mutants, coverage and the faults on its new lines
check eco-source make eco-source
check signoff-errors-function signoff run signoff/tsu_errors.toml --only lock,design,bench,mutants,coverage,faults \
  --out build/ci/signoff-errors-function

# Lane flow to global placement, floorplan check and RTL equivalence
check place-lane make place-lane
check floorplan-lane make check-floorplan-lane
check signoff-lane-early signoff run signoff/tsu_lane.toml --early build/tsu_lane/layout/5_place.def \
  --out build/ci/signoff-lane-early
check equivalence-lane make eq-lane

# Project reset and node-return checks
check reset-x make check-reset
check return-latency make check-return-latency

# Top constraints on the synthesized netlist with placed lane views
check abstract-lane make abstract-lane
check synth-top make synth-top
check signoff-top-early signoff run signoff/tsu.toml --early build/tsu/synth/tsu.v -D lane_views=build/tsu_lane/layout \
  --out build/ci/signoff-top-early
check async-reset make check-async-reset

if [ "$failed" -gt 0 ]; then
  echo "failed checks: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
