#!/usr/bin/env bash
# eqcheck of a layout netlist against the RTL, with scan held off
set -euo pipefail

work=$EQUIV_DIR
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that the chains rewire
includes=()
for dir in $SYNTH_INCLUDES; do includes+=(-I "$dir"); done
libs=()
for lib in $SYNTH_CELL_LIBS $SYNTH_MACRO_LIBS; do libs+=(--lib "$lib"); done
boxes=()
for box in $SYNTH_BLACKBOXES; do boxes+=(--blackbox "$box"); done
"$SYNTH" ref --top "$SYNTH_TOP" "${libs[@]}" "${boxes[@]}" "${includes[@]}" \
    --ignore-assertions --remove-port scan_out --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $SYNTH_FILES > "$work/ref.log" 2>&1

# The netlist with scan_out turned into an inner wire
python3 - "$NETLIST" "$work/in/net.v" "$SYNTH_TOP" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M).start()
end = text.index("endmodule", start)
body = text[start:end]
body = re.sub(r",\s*scan_out\b", "", body, count=1)
body = re.sub(r"^(\s*)output(\s*\[12:0\]\s*scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
open(target, "w").write(text[:start] + body + text[end:])
EOF

libraries=$(printf "'%s', " $SYNTH_CELL_LIBS $SYNTH_MACRO_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$SYNTH_TOP'
verilog_design2_top: '$SYNTH_TOP'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['$SYNTH_STAGES']
threads: $THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
"$EQUIV" --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
exit $status
