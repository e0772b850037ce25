#!/usr/bin/env bash
# Sign-off of both levels and the own checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_logs
mkdir -p "$out"
failures=()

# Run one step, keep its log and go on
step() {
  local name=$1
  shift
  echo "signoff: $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log"
  fi
}

# Build both levels to GDS with their hand-off folders
step build make handoff

# The partition's whole run, then the top's, one at a time
step rseq_port signoff run signoff/rseq_port.toml -j "${SIGNOFF_JOBS:-4}"
grep -h "^SIGNOFF" "$out/rseq_port.log" | tail -n 1
step rseq_top signoff run signoff/rseq_top.toml -j "${SIGNOFF_JOBS:-4}"
grep -h "^SIGNOFF" "$out/rseq_top.log" | tail -n 1

# Own checks of what the command does not measure
for target in flat-timing gray-crossings model-accuracy clock-targets slvt-share floorplan-targets \
  scan-shift-port scan-shift-top reset-sim reset-sim-gates eb-measure checks-faults gatesim-faults; do
  step "$target" make "$target"
done

echo "signoff: failed steps: ${failures[*]:-none}"
[ "${#failures[@]}" -eq 0 ]
