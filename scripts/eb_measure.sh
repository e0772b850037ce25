#!/bin/bash
# Elastic-buffer measurement at +-100 ppm
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/eb_measure.sh --run CMD [--seed N] [--args FILE] [--out DIR]" >&2
  exit 2
}

run=""
seed=1
args_file=""
out=build/tb/eb_measure
while [ $# -gt 0 ]; do
  case $1 in
    --run) run=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --args) args_file=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$run" ] || usage
mkdir -p "$out"
rm -f "$out"/pattern*.log

# Take extra plusargs from a file, one a line
extra=()
if [ -n "$args_file" ]; then
  mapfile -t extra < <(grep -v -e '^#' -e '^[[:space:]]*$' "$args_file")
  echo "eb_measure: extra plusargs from $args_file: ${extra[*]}"
fi

# List the bench with the fill-level probe
scripts/bench_files.sh > "$out/files.f"
echo tb/tb_eb_probe.sv >> "$out/files.f"

# Run both skew patterns side by side, each on one core
echo "eb_measure: seed $seed, skew patterns 0 and 1, logs in $out"
start=$SECONDS
pids=()
for pattern in 0 1; do
  $run "$out/files.f" +test=eb_measure +seed="$seed" +skew_pattern="$pattern" +period_ns=0.91428 \
    ${extra[@]+"${extra[@]}"} 2>&1 | tee "$out/pattern$pattern.log" \
    | grep --line-buffered -E "^\[|^ERROR|^BENCH" | sed -u "s/^/pattern $pattern: /" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done
seconds=$((SECONDS - start))

# Judge each pattern by its last line and its error lines
failed=0
for pattern in 0 1; do
  log=$out/pattern$pattern.log
  last=$(grep -v "^- " "$log" | tail -1)
  errors=$(grep -c "^ERROR" "$log" || true)
  if [ "$last" != "BENCH PASS" ] || [ "$errors" -ne 0 ]; then
    failed=$((failed + 1))
  fi
  echo "eb_measure: pattern $pattern: ${last:-no verdict}, $errors error lines"
done

# Combine the figures of both patterns: the sum, the highest or the lowest
combine() {
  local values
  values=$(grep -h "^FIGURE $1 " "$out"/pattern*.log | awk '{print $3}' | sort -n)
  if [ "$(echo "$values" | grep -c .)" -ne 2 ]; then
    echo "FIGURE $1 missing from a pattern"
    failed=$((failed + 1))
    return
  fi
  case $2 in
    sum) echo "FIGURE $1 $(echo "$values" | awk '{sum += $1} END {print sum}')" ;;
    high) echo "FIGURE $1 $(echo "$values" | tail -1)" ;;
    low) echo "FIGURE $1 $(echo "$values" | head -1)" ;;
  esac
}
combine eb_errors sum
combine eb_level_max high
combine eb_level_min low
combine eb_read_level_max high
combine eb_write_level_max high
combine eb_drift_words_min low
verdict=PASS
[ "$failed" -eq 0 ] || verdict=FAIL
echo "eb_measure: $verdict, seed $seed, $seconds s"
[ "$failed" -eq 0 ]
