#!/bin/bash
# Run the testbench in Poppy, four-state
#
# Usage: tools/poppy_bench.sh [--stub] [RUN ...]
# With START=N the design starts from random state N in two states instead of X.
set -euo pipefail
cd "$(dirname "$0")/.."

stub=""
if [ "${1:-}" = "--stub" ]; then
  stub="--stub"
  shift
fi
runs="${*:-workload ppm latency contention saturate nack_storm stale lane_reset start_rate resets registers sessions}"
out=build/tb/poppy
mkdir -p "$out"
scripts/bench_files.sh $stub > "$out/files.f"

failed=0
for run in $runs; do
  start=$(date +%s.%N)
  start_state=()
  if [ -n "${START:-}" ]; then
    start_state=(--two-state=random:"$START" --two-state-module rseq_top)
  fi
  poppy sim -f "$out/files.f" --top rseq_tb --build-threads 8 "${start_state[@]}" +test="$run" \
    +period_ns=0.91428 > "$out/$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -1 "$out/$run.log")
  errors=$(grep -c "^ERROR" "$out/$run.log" || true)
  if [ "$last" != "BENCH PASS" ] || [ "$errors" -ne 0 ]; then
    failed=$((failed + 1))
  fi
  printf "%-12s %7.2f s  %s, %s simulator errors\n" "$run" "$seconds" \
    "$(grep -E '^BENCH (PASS|FAIL)' "$out/$run.log" | tail -1 || echo 'no verdict')" "$errors"
done
echo "$failed runs failed"
[ "$failed" -eq 0 ]
