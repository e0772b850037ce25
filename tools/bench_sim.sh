#!/bin/bash
# Testbench run in Poppy
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: tools/bench_sim.sh FILES.f [+ARG ...]" >&2
  exit 2
fi
files=$1
shift

# Build and run on SIM_THREADS threads, four-state
threads=${SIM_THREADS:-1}
exec poppy sim -f "$files" --top rseq_tb --build-threads "$threads" --threads "$threads" "$@"
