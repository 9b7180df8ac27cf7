#!/usr/bin/env bash
# eqcheck of a netlist against a copy of it whose chain inputs drive nothing,
# with scan_en held at 0 (PROOF_CONSTANTS), register by register. A pass shows
# that those inputs change no register and no output in that mode.
set -euo pipefail

work=$PROOF_DIR
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"
cp $PROOF_GOLDEN_FILES "$work/in/"
cp $PROOF_CANDIDATE "$work/in/candidate.v"

golden=$(for file in $PROOF_GOLDEN_FILES; do printf "'in/%s', " "$(basename "$file")"; done)
candidate="'in/candidate.v', "
for file in $PROOF_SHARED_FILES; do
    cp "$file" "$work/in/shared_$(basename "$file")"
    golden+="'in/shared_$(basename "$file")', "
    candidate+="'in/shared_$(basename "$file")', "
done
libraries=$(printf "'%s', " $PROOF_LIBS)

cat > "$work/job.yaml" <<JOB
input_paths:
  - [${golden%, }]
  - [${candidate%, }]
verilog_design1_top: '$PROOF_TOP'
verilog_design2_top: '$PROOF_TOP'
liberty_files: [${libraries%, }]
registers: paired
clock: ['clk', 'ring_clk']
control_rule: off
constants: {$PROOF_CONSTANTS}
threads: $THREADS
budget_wall_s: $PROOF_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
"$EQUIV" --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -3 eqcheck.out
exit $status
