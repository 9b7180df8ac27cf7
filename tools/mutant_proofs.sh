#!/usr/bin/env bash
# eqcheck proofs that mutants of the sign-off draw change nothing at the ports
set -euo pipefail

synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
threads=${THREADS:-4}
wall=${EQUIV_WALL_S:-3600}
work=${MUTANT_PROOF_DIR:?set MUTANT_PROOF_DIR to a real folder}
root=$(pwd)

# Each proof: its patch and the instances that get a module of their own, so
# that the mutation stays in the one instance that sign-off mutated
declare -A patch copies
patch[10]=tests/mutants/mutant10_prep_reset.patch
copies[10]="u_group0:tle_lane_group"
patch[15]=tests/mutants/mutant15_ring_idle.patch
copies[15]="u_gate1:tle_group_gate u_group1:tle_lane_group"
patch[24]=tests/mutants/mutant24_position_block.patch
copies[24]=""

unit=duranta_tle
names=()
while [ $# -gt 0 ]; do
    case $1 in
        --unit) unit=$2; shift 2 ;;
        *) names+=("$1"); shift ;;
    esac
done
[ ${#names[@]} -gt 0 ] || names=(10 15 24)

libs=()
for lib in $SYNTH_CELL_LIBS $SYNTH_MACRO_LIBS; do libs+=(--lib "$lib"); done
libraries=$(printf "'%s', " $SYNTH_CELL_LIBS $SYNTH_MACRO_LIBS)

# Golden and mutated trees of the RTL
make_tree() {
    local tree=$1 name=$2 copy instance module renamed
    rm -rf "$tree"
    mkdir -p "$tree"
    cp "$root"/rtl/*.v "$root"/rtl/*.vh "$tree"/
    for copy in ${copies[$name]}; do
        instance=${copy%%:*}
        module=${copy#*:}
        renamed=${module}_${instance#u_}
        sed "s/^module $module (/module $renamed (/" "$root/rtl/$module.v" > "$tree/$renamed.v"
        sed -i "s/^\( *\)$module $instance (/\1$renamed $instance (/" "$tree/duranta_tle.v"
        grep -q "^module $renamed (" "$tree/$renamed.v" && grep -q "$renamed $instance (" "$tree/duranta_tle.v" \
            || { echo "mutant $name: no instance $instance of $module"; return 1; }
    done
}

# One eqcheck job; its verdict line is printed and its exit status returned
run_job() {
    local dir=$1 job=$2 golden=$3 mode=$4
    local resets="{rst_n: 0}" clocks="['clk']" constants="{test_mode: 0}"
    if grep -q "input ring_rst_n;" "$dir/in/golden.v"; then
        resets="{rst_n: 0, ring_rst_n: 0}"
        clocks="['clk', 'ring_clk']"
        constants="{test_mode: 0, scan_en: 0}"
    fi
    cat > "$dir/$job.yaml" <<EOF
input_paths:
  - ['in/$golden.v', 'in/golden.v.boxes']
  - ['in/net.v', 'in/golden.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${libraries%, }]
mode: $mode
reset: $resets
reset_cycles: 16
golden_x: free
coarse_cells: true
clock: $clocks
control_rule: off
constants: $constants
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: '$job.json'
log_file: '$job.log'
EOF
    local status=0
    (cd "$dir" && "$equiv" --config "$job.yaml" > "$job.out" 2>&1) || status=$?
    local verdict
    verdict=$(grep -h "Verdict:" "$dir/$job.out" | tail -1 | sed 's/.*Verdict: //' || true)
    echo "mutant $name $job: ${verdict:-no verdict, exit $status}"
    return $status
}

failed=0
for name in "${names[@]}"; do
    [ -n "${patch[$name]+set}" ] || { echo "mutant $name: no such proof"; failed=1; continue; }
    dir=$work/mutant$name
    rm -rf "$dir"
    mkdir -p "$dir/in"
    status=0

    # The mutated copy from its patch
    make_tree "$dir/golden" "$name" && make_tree "$dir/mutant" "$name" \
        && patch -p1 --forward --batch -d "$dir/mutant" < "$root/${patch[$name]}" > "$dir/patch.log" 2>&1 || status=1

    # References of both trees, and the mutated tree synthesized as the candidate
    if [ $status -eq 0 ]; then
        for tree in golden mutant; do
            "$synth" ref --top "$unit" "${libs[@]}" --blackbox tle_lane_group -I "$dir/$tree" --ignore-assertions \
                --findings "$dir/in/$tree.findings" -o "$dir/in/$tree.v" "$dir/$tree"/*.v > "$dir/$tree.ref.log" 2>&1 \
                || status=1
        done
        "$synth" --top "$unit" "${libs[@]}" --blackbox tle_lane_group -I "$dir/mutant" --ignore-assertions \
            --registers keep --same-polarity --provable --effort 0 --period 1000 --threads "$threads" \
            --stages "$dir/in/stages" -o "$dir/in/net.v" "$dir/mutant"/*.v > "$dir/synth.log" 2>&1 || status=1
        [ $status -eq 0 ] || echo "mutant $name: the copies could not be built, see $dir"
    fi

    # The netlist is the mutated RTL, and from reset it acts as the original
    if [ $status -eq 0 ]; then
        run_job "$dir" netlist mutant replace || status=1
    fi
    if [ $status -eq 0 ]; then
        run_job "$dir" proof golden reset || status=1
    fi
    if [ $status -eq 0 ]; then
        echo "mutant $name: proved equal to the design at the ports of $unit"
    else
        echo "mutant $name: FAIL, not proved"
        failed=1
    fi
done
exit $failed
