#!/bin/bash
# List the RTL and testbench sources in compile order
#
# With --stub the top is replaced by a port stub, for building the bench before the RTL
# exists. Sign-off brings the kit cells that the wrappers instantiate, so for runs of our own
# the kit's combinational cell files are read as libraries and the clock gate comes from
# tb/models, because the kit's sequential models need their timing checks to work.
set -euo pipefail
cd "$(dirname "$0")/.."

echo rtl/rseq_pkg.sv
if [ "${1:-}" = "--stub" ]; then
  echo build/tb/stub/rseq_top.sv
else
  ls rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv
fi
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
echo "-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
echo "-v $cells/asap7sc7p5t_AO_RVT_TT_201020.v"
echo tb/models/ICGx1_ASAP7_75t_R.sv
cat tb/bench.f
