#!/bin/bash
# Power of one level's own cells on the workload's activity
#
# Usage: scripts/power_report.sh LEVEL place|final
# POWER_SIM_RUN runs the simulator and PNR_RUN the timer; the partition's
# final netlist stands in the top's copies.
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
stage=$2
case $stage in
  place) odb=4_place.odb; netlist=build/$level/4_place.v ;;
  final) odb=final.odb; netlist=build/$level/final.v ;;
  *) echo "usage: scripts/power_report.sh rseq_port|rseq_top place|final" >&2; exit 2 ;;
esac
out=build/power/${level}_$stage
mkdir -p "$out"
sdc=constraints/$level.func.sdc
start=$SECONDS

# Simulate the workload on the netlist and take each net's activity
port=()
if [ "$level" = rseq_top ]; then
  port=(--port-netlist build/rseq_port/final.v)
fi
echo "power_report: $level at $stage, workload run on $netlist"
python3 scripts/power_activity.py --level "$level" --netlist "$netlist" ${port[@]+"${port[@]}"} \
  --out "$out/sim" --run "$POWER_SIM_RUN"
mkdir -p build/tools
g++ -O2 -std=c++17 -o build/tools/vcd_activity scripts/vcd_activity.cpp
build/tools/vcd_activity "$out/sim/activity.vcd" "$out/activity.tcl"
rm -f "$out/sim/activity.vcd"

# Report every instance on that activity, then group the cells
echo "power_report: timing $odb with the activity"
env LEVEL=$level BUILD_DIR=build/$level SDC_FILES=$sdc PORT_VIEWS=build/rseq_port/handoff \
  POWER_SOURCE=$odb POWER_ACTIVITY=$out/activity.tcl POWER_DIR=$out \
  $PNR_RUN flow/power_report.tcl > "$out/report.log" 2>&1 || {
  echo "power_report: FAIL, the timer stopped, see $out/report.log"
  exit 1
}
python3 scripts/power_breakdown.py --level "$level" --netlist "$netlist" \
  --synth "build/$level/synth/$level.v" --instances "$out/instances.txt" \
  --clock-pins "$out/clock_pins.txt" --out "$out/breakdown.txt"
sed -n '2,10p' "$out/total.txt"
sed -n '2,3p' "$out/breakdown.txt"
echo "power_report: PASS, $level at $stage in $((SECONDS - start)) s, breakdown in $out/breakdown.txt"
