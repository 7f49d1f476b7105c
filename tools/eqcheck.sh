#!/bin/bash
# Equivalence of a placed netlist with the RTL: gatesyn writes the reference, eqcheck proves.
# tools/eqcheck.sh TOP WORK_DIR NETLIST STAGES_DIR FILE_LIST
# EQ_LIBS names the Liberty files; EQ_CLOCKS the clock ports; EQ_THREADS the threads.
set -euo pipefail
top=$1
work=$2
netlist=$3
stages=$4
file_list=$5

# eqcheck refuses paths through a symbolic link and inputs in its working folder
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$netlist" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

lib_args=()
for lib in $EQ_LIBS; do
    lib_args+=(--lib "$lib")
done
mapfile -t files < "$file_list"
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --ignore-assertions \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${files[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

libs=""
for lib in $EQ_LIBS; do
    libs="$libs, '$lib'"
done
clocks=""
for clock in $EQ_CLOCKS; do
    clocks="$clocks, '$clock'"
done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs#, }]
mode: replace
golden_x: free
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

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
    0) echo "eqcheck: $top equivalent";;
    1) echo "eqcheck: $top NOT equivalent"; exit 1;;
    2) echo "eqcheck: $top no answer, which is no pass"; exit 1;;
    *) echo "eqcheck: $top could not be judged (exit $status)"; exit 1;;
esac
