#!/usr/bin/env bash
# Verdict on one spare case

set -uo pipefail

# Check the arguments
if [ $# -lt 7 ] || [[ $1 != pass && $1 != fail ]]; then
  echo "expect: usage: expect.sh pass|fail CHECK CASE LOG SHOWN CAUSE COMMAND..."
  exit 2
fi
verdict=$1 check=$2 case=$3 log=$4 shown=$5 cause=$6
shift 6

# Run the command, which may start with variable settings
mkdir -p "$(dirname "$log")"
echo "self-test: $check on $case, log $log"
env "$@" > "$log" 2>&1
status=$?
grep -E "$shown" "$log"

# Judge the exit code and the cause
# A fail case passes only with a line that names the expected cause, so a crash does not pass.
if [ "$verdict" = pass ]; then
  if [ $status -eq 0 ]; then
    echo "self-test: $check passed on $case, as it must"
    exit 0
  fi
  tail -5 "$log"
  echo "self-test: $check failed on $case with exit $status, which it must pass"
  exit 1
fi
if [ $status -ne 0 ] && grep -qE "$cause" "$log"; then
  echo "self-test: $check failed on $case, as it must"
  exit 0
fi
echo "self-test: $check did not fail on $case with a line matching '$cause' (exit $status)"
exit 1
