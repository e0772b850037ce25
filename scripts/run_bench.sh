#!/bin/bash
# Build the testbench in two states and run its runs
#
# Usage: scripts/run_bench.sh [--stub] [RUN ...]
set -euo pipefail
cd "$(dirname "$0")/.."

stub=""
if [ "${1:-}" = "--stub" ]; then
  stub="--stub"
  shift
fi
runs="${*:-workload ppm latency contention saturate nack_storm stale lane_reset start_rate resets registers sessions}"
period_ns=0.91428
out=build/tb/verilator
mkdir -p "$out"

# Build
scripts/bench_files.sh $stub > "$out/files.f"
echo "building the bench ($(wc -l < "$out/files.f") files)"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --top rseq_tb \
  -Mdir "$out/obj" -o rseq_tb -f "$out/files.f" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

# Run each test and keep its log
failed=0
total=0
for run in $runs; do
  start=$(date +%s.%N)
  "$out/obj/rseq_tb" +test="$run" +period_ns="$period_ns" > "$out/$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$run.log" | tail -1 || true)
  last=$(grep -v "^- " "$out/$run.log" | tail -1)
  [ "$last" = "BENCH PASS" ] || failed=$((failed + 1))
  printf "%-12s %6.2f s  %s\n" "$run" "$seconds" "${verdict:-no verdict}"
  grep "^FIGURE" "$out/$run.log" | sed 's/^/             /' || true
done
printf "total %.2f s, %d of %d runs failed\n" "$total" "$failed" "$(echo $runs | wc -w)"
[ "$failed" -eq 0 ]
