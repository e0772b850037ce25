#!/usr/bin/env bash
# Check run on a bad input
set -uo pipefail

# Run a check that must fail, and fail unless it exits non-zero with a
# failed item that matches the expected one
name=$1
report=$2
expected=$3
shift 3
log=${report%.txt}.log
mkdir -p "$(dirname "$report")"
echo "fault $name: running the check, log in $log"
if "$@" > "$log" 2>&1; then
  echo "fault $name: the check passed on a bad input"
  exit 1
fi
if [ ! -f "$report" ]; then
  echo "fault $name: the check failed without a report, last lines of $log:"
  tail -n 5 "$log"
  exit 1
fi
if ! grep -E "^FAIL  $expected" "$report"; then
  echo "fault $name: the check failed, but no failed item matches '$expected':"
  grep "^FAIL" "$report"
  exit 1
fi
echo "fault $name: failed as expected"
