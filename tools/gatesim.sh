#!/bin/bash
# Run a scan or reset bench in Poppy, four-state
#
# Usage: tools/gatesim.sh rtl|gates BENCH MODE OUT [+ARG ...] -- SOURCE ...
# Gate runs read the kit's cell models from CELL_MODELS and the LVT and SLVT
# wrappers from CELL_WRAPPERS, with specify blocks off.
set -euo pipefail
cd "$(dirname "$0")/.."

kind=$1
bench=$2
mode=$3
out=$4
shift 4
plusargs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  plusargs+=("$1")
  shift
done
shift
cells=${CELL_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
mkdir -p "$out"

# List the design, the cell models and the bench
files=$out/$mode.f
{
  printf '%s\n' "$@"
  options=()
  if [ "$kind" = gates ]; then
    for model in "$cells"/asap7sc7p5t_*.v "$cells/empty.v" ${CELL_WRAPPERS:-}; do
      echo "-v $model"
    done
    options=(-nospecify)
  else
    echo "-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    echo "-v $cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    echo tb/models/ICGx1_ASAP7_75t_R.sv
  fi
  for model in tb/models/fake*.sv; do
    echo "-v $model"
  done
  echo tb/tb_clock.sv
  echo tb/gate/gate_pkg.sv
  echo tb/gate/scan_shifter.sv
  echo "tb/gate/$bench.sv"
} > "$files"

# Run and judge by the exit, the verdict line and the error lines
log=$out/$mode.log
echo "gatesim: $kind $bench +mode=$mode, log in $log"
start=$(date +%s.%N)
set +e
poppy sim -f "$files" --top "$bench" --build-threads 8 --threads 8 ${options[@]+"${options[@]}"} \
  +mode="$mode" ${plusargs[@]+"${plusargs[@]}"} 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e
seconds=$(echo "$(date +%s.%N) - $start" | bc)
verdict=$(grep -oE '(SCAN|RESET) (PASS|FAIL).*' "$log" | tail -1 || true)
errors=$(grep -cE '^(ERROR|FATAL)|: error:' "$log" || true)
printf "gatesim: %s %s %s in %.1f s, exit %s, %s simulator errors\n" "$kind" "$bench" "$mode" "$seconds" \
  "$status" "$errors"
if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || [[ "$verdict" != *PASS* ]]; then
  echo "gatesim: FAIL ${verdict:-no verdict}"
  exit 1
fi
echo "gatesim: $verdict"
