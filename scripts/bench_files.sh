#!/bin/bash
# List the RTL and testbench sources in compile order
#
# With --stub the top is replaced by a port stub, for building the bench before the RTL
# exists. The clock gate cell model is added because only sign-off brings the kit's cells.
set -euo pipefail
cd "$(dirname "$0")/.."

echo rtl/rseq_pkg.sv
if [ "${1:-}" = "--stub" ]; then
  echo build/tb/stub/rseq_top.sv
else
  ls rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv
fi
echo tb/models/ICGx1_ASAP7_75t_R.sv
cat tb/bench.f
