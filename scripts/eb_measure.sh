#!/bin/bash
# Elastic-buffer measurement at +-100 ppm
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/eb_measure.sh --run CMD [--seeds \"N ...\"] [--args FILE] [--out DIR]" >&2
  exit 2
}

run=""
seeds="1 2 3 4"
args_file=""
out=build/tb/eb_measure
while [ $# -gt 0 ]; do
  case $1 in
    --run) run=$2; shift 2 ;;
    --seeds | --seed) seeds=$2; shift 2 ;;
    --args) args_file=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$run" ] || usage
[ -n "$seeds" ] || usage
mkdir -p "$out"
rm -f "$out"/seed*_pattern*.log

# Take extra plusargs from a file, one a line
extra=()
if [ -n "$args_file" ]; then
  mapfile -t extra < <(grep -v -e '^#' -e '^[[:space:]]*$' "$args_file")
  echo "eb_measure: extra plusargs from $args_file: ${extra[*]}"
fi

# List the bench with the fill-level probe
scripts/bench_files.sh > "$out/files.f"
echo tb/tb_eb_probe.sv >> "$out/files.f"

# Run both skew patterns of every seed side by side, each on one core. The
# seed draws each lane's start phase, so every seed brings other phases.
echo "eb_measure: seeds $seeds, skew patterns 0 and 1, logs in $out"
start=$SECONDS
pids=()
runs=()
for seed in $seeds; do
  for pattern in 0 1; do
    $run "$out/files.f" +test=eb_measure +seed="$seed" +skew_pattern="$pattern" +period_ns=0.91428 \
      ${extra[@]+"${extra[@]}"} 2>&1 | tee "$out/seed${seed}_pattern$pattern.log" \
      | grep --line-buffered -E "^\[|^ERROR|^BENCH" | sed -u "s/^/seed $seed pattern $pattern: /" &
    pids+=($!)
    runs+=("seed${seed}_pattern$pattern")
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done
seconds=$((SECONDS - start))

# Judge each run by its last line and its error lines
failed=0
for name in "${runs[@]}"; do
  log=$out/$name.log
  last=$(grep -v "^- " "$log" | tail -1)
  errors=$(grep -c "^ERROR" "$log" || true)
  if [ "$last" != "BENCH PASS" ] || [ "$errors" -ne 0 ]; then
    failed=$((failed + 1))
  fi
  echo "eb_measure: $name: ${last:-no verdict}, $errors error lines"
done

# Read one figure of one run, or fail on a missing one
figure() {
  local value
  value=$(grep -h "^FIGURE $2 " "$out/$1.log" | awk '{print $3}' | tail -1)
  if [ -z "$value" ]; then
    echo "eb_measure: FIGURE $2 missing from $1" >&2
    failed=$((failed + 1))
    value=missing
  fi
  echo "$value"
}

# Give each run's fill range and drift words
printf '%-20s %7s %9s %9s %10s %11s\n' run errors fill read_max write_max drift_min
for name in "${runs[@]}"; do
  printf '%-20s %7s %9s %9s %10s %11s\n' "$name" "$(figure "$name" eb_errors)" \
    "$(figure "$name" eb_level_min) to $(figure "$name" eb_level_max)" \
    "$(figure "$name" eb_read_level_max)" "$(figure "$name" eb_write_level_max)" \
    "$(figure "$name" eb_drift_words_min)"
done

# Combine the figures of every run: the sum, the highest or the lowest
combine() {
  local values
  values=$(grep -h "^FIGURE $1 " "$out"/seed*_pattern*.log | awk '{print $3}' | sort -n)
  if [ "$(echo "$values" | grep -c .)" -ne "${#runs[@]}" ]; then
    echo "FIGURE $1 missing from a run"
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
echo "eb_measure: $verdict, seeds $seeds, ${#runs[@]} runs, $seconds s"
[ "$failed" -eq 0 ]
