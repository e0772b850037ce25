#!/bin/bash
# Equivalence of a placed netlist with the RTL, by gatesyn's reference and eqcheck
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with its inputs one folder below
work=$(realpath -m "$BUILD_DIR/equiv")
rm -rf "$work"
mkdir -p "$work/in"
lib_dir=$PLATFORM_DIR/lib/NLDM

# Collect the slow-corner cells of every threshold the netlist may use
libs=()
for vt in LVT RVT SLVT; do
  for family in INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
    OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libs+=("$lib_dir/asap7sc7p5t_$family")
  done
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# Write the reference without the scan outputs, which the RTL ties low
echo "Writing the reference of $LEVEL"
gatesyn ref --top "$LEVEL" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# Take the scan outputs off a copy of the netlist too
echo "Copying $NETLIST without its scan outputs"
python3 - "$NETLIST" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(";")
head = re.sub(r"\s*\bscan_out,", "", text[:head_end])
head = re.sub(r",\s*scan_out\)", ")", head)
body = re.sub(r"^(\s*)output(\s+\[\d+:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text[head_end:], flags=re.M)
open(sys.argv[2], "w").write(head + body)
EOF
cp -r "$STAGES_DIR" "$work/in/stages"

# An x, an undriven net or a full case in the RTL lets any value pass there
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

clocks=$(printf "'%s', " $CLOCKS)
liberty=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$LEVEL'
verilog_design2_top: '$LEVEL'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3000
report_json: 'report.json'
log_file: 'equiv.log'
EOF

echo "Proving $NETLIST equal to the RTL (golden_x $golden_x)"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
if [ $status -eq 0 ]; then
  echo "Equivalence: proved"
else
  echo "Equivalence: not proved (eqcheck exit $status)"
fi
exit $status
