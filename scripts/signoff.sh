#!/usr/bin/env bash
# Sign-off of both levels and the own checks.
#
# Order: the partition is built first; its whole run then goes on while the
# top is built, and the top's whole run while the own checks run, since none
# of these reads what the other writes. The top's run starts only once the
# partition's has its verdict, which the top's levels check reads.
# SIGNOFF_JOBS sets the command's jobs (4), SIGNOFF_ARGS adds arguments to both
# whole runs (for example --record after a layout change).
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_logs
rm -rf "$out"
mkdir -p "$out"
jobs=${SIGNOFF_JOBS:-4}
read -r -a extra <<< "${SIGNOFF_ARGS:-}"

# Run one step, keep its log and its status, and go on
step() {
  local name=$1
  shift
  echo "signoff: $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "signoff: $name passed in $((SECONDS - start)) s"
    echo pass > "$out/$name.status"
  else
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log"
    echo fail > "$out/$name.status"
  fi
}

verdict() {
  grep -h "^SIGNOFF" "$out/$1.log" | tail -n 1
}

# A whole run passes only on SIGNOFF PASS, since OPEN also exits with 0
whole_run() {
  signoff run "signoff/$1.toml" -j "$jobs" "${extra[@]}" || return 1
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
      "build/signoff/$1/report.json"
}

# The partition to GDS and its hand-off views
step build-port make port-final port-views

# The partition's whole run beside the top's build and both hand-off folders
step rseq_port whole_run rseq_port &
port_run=$!
step build make handoff
wait "$port_run"
verdict rseq_port

# The top's whole run beside the own checks of what the command does not measure
step rseq_top whole_run rseq_top &
top_run=$!
for target in flat-timing gray-crossings model-accuracy clock-targets slvt-share floorplan-targets \
  scan-shift-port scan-shift-top reset-sim reset-sim-gates eb-measure power-top power-target checks-faults \
  gatesim-faults; do
  step "$target" make "$target"
done
wait "$top_run"
verdict rseq_top

# Every step must have left a status, and every status must be a pass
failures=()
for name in build-port rseq_port build rseq_top flat-timing gray-crossings model-accuracy clock-targets \
  slvt-share floorplan-targets scan-shift-port scan-shift-top reset-sim reset-sim-gates eb-measure \
  power-top power-target checks-faults gatesim-faults; do
  [ "$(cat "$out/$name.status" 2>/dev/null)" = pass ] || failures+=("$name")
done
echo "signoff: failed steps: ${failures[*]:-none}"
[ "${#failures[@]}" -eq 0 ]
