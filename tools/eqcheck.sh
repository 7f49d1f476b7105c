#!/bin/bash
# Equivalence of a placed netlist with the RTL: gatesyn writes the reference, eqcheck proves.
# tools/eqcheck.sh TOP WORK_DIR NETLIST STAGES_DIR FILE_LIST
# EQ_LIBS names the Liberty files; EQ_CLOCKS the clock ports; EQ_THREADS the threads.
# Exit: 0 equivalent, 1 not equivalent, 2 no answer, 3 and up could not be judged.
set -euo pipefail
top=$1
work=$2
netlist=$3
stages=$4
file_list=$5

# A step that fails before the verdict is no answer of eqcheck
trap 'echo "eqcheck: $top could not run"; exit 5' ERR

# eqcheck refuses paths through a symbolic link and inputs in its working folder
mkdir -p "$work/in"
work=$(realpath "$work")
rm -f "$work/run.log" "$work/report.json" "$work/eqcheck.log"
cp "$netlist" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# Reference
lib_args=()
for lib in $EQ_LIBS; do
    lib_args+=(--lib "$lib")
done
mapfile -t files < "$file_list"
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --ignore-assertions \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${files[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "eqcheck: $top reference not written"; exit 5; }

# Values that the RTL leaves open
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/eqcheck: open in the RTL: /' || true

# Job
libs=""
for lib in $EQ_LIBS; do
    libs="$libs, '$lib'"
done
clocks=""
for clock in $EQ_CLOCKS; do
    clocks="$clocks, '$clock'"
done

# golden_x: dont_care, because synthesis takes every value that the RTL leaves open (x, undriven
# bits) as free to choose. Under golden_x: free the proof stays open on the undriven diagonal of
# the context unit's same-set matrix (u_ctx.same_set[i][i]).
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs#, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${clocks#, }]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQ_THREADS:-8}
budget_wall_s: ${EQ_WALL_S:-1500}
JOB

# Proof
cd "$work"
start=$SECONDS
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
{ grep -v "the search is at work" run.log || true; } | tail -4
echo "eqcheck: $top took $((SECONDS - start)) s"

# Only exit 0 with its verdict line passes
case $status in
    0)
        if grep -q "Verdict: EQUIVALENT (exit 0)" run.log; then
            echo "eqcheck: $top equivalent"
        else
            echo "eqcheck: $top exit 0 without a verdict of equivalence, which is no pass"
            exit 5
        fi;;
    1) echo "eqcheck: $top NOT equivalent";;
    2) echo "eqcheck: $top no answer, which is no pass";;
    *) echo "eqcheck: $top could not be judged (exit $status)";;
esac
exit $status
