#!/bin/bash
# Workload run in Poppy with an activity dump
#
# Usage: tools/power_sim.sh FILES.f LOG [+ARG ...]
# Gate-level files come with their cell models, so specify blocks are off.
set -euo pipefail

files=$1
log=$2
shift 2
threads=${SIM_THREADS:-4}
set +e
poppy sim -f "$files" --top rseq_tb --top power_dump --build-threads "$threads" --threads "$threads" \
  -nospecify "$@" > "$log" 2>&1
status=$?
set -e
echo "power_sim: exit $status, log in $log"
exit $status
