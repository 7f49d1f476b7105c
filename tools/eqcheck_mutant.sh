#!/bin/bash
# The equivalence proof on a copy of the netlist with one AND2x2 cell made an OR2x2: passes only
# where eqcheck finds the difference (exit 1 with its NOT-EQUIVALENT verdict line). Every other
# outcome fails: EQUIVALENT (exit 0), no answer (exit 2), a proof that could not run (exit 3 and up),
# a netlist with no cell that fits the rule, and a copy that equals the netlist.
# tools/eqcheck_mutant.sh TOP WORK_DIR NETLIST STAGES_DIR FILE_LIST
# EQ_MUTANT_RULE    rule of mutant_netlist.py that picks the cell in NETLIST
# EQ_MUTANT_LIBS    Liberty files that the rule reads the cell kinds from
# EQ_MUTANT_IGNORE  output ports that the rule leaves out (globs), as the proof leaves them out
# EQ_MUTANT_PORTS   output ports that the rule starts from (globs); all when empty
# EQ_MUTANT_TO      cell that the picked AND2x2 becomes (OR2x2_ASAP7_75t_L). A cell of the same
#                   function (AND2x4_ASAP7_75t_L) is the step's bad input: the proof then finds no
#                   difference and the step fails.
# EQ_LIBS, EQ_CLOCKS, EQ_THREADS and EQ_WALL_S as for eqcheck.sh.
set -euo pipefail
top=$1
work=$2
netlist=$3
stages=$4
file_list=$5

for name in EQ_MUTANT_RULE EQ_MUTANT_LIBS; do
    if [ -z "${!name:-}" ]; then
        echo "eqcheck_mutant: $name is not set"
        exit 1
    fi
done

mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work/mutant.v" "$work/mutant.txt"

# Mutant netlist: the cell that the rule picks in this netlist, whatever its name
mutant="$work/mutant.v"
args=(--rule "$EQ_MUTANT_RULE" --netlist "$netlist" --out "$mutant" --to "${EQ_MUTANT_TO:-OR2x2_ASAP7_75t_L}")
for lib in $EQ_MUTANT_LIBS; do
    args+=(--lib "$lib")
done
for glob in ${EQ_MUTANT_IGNORE:-}; do
    args+=(--ignore-port "$glob")
done
for glob in ${EQ_MUTANT_PORTS:-}; do
    args+=(--port "$glob")
done
status=0
python3 tools/mutant_netlist.py "${args[@]}" > "$work/mutant.txt" 2>&1 || status=$?
sed 's/^mutant_netlist: /eqcheck_mutant: /' "$work/mutant.txt"
if [ "$status" -ne 0 ] || [ ! -f "$mutant" ]; then
    echo "eqcheck_mutant: $top no mutant netlist written (exit $status)"
    exit 1
fi
if cmp -s "$netlist" "$mutant"; then
    echo "eqcheck_mutant: $top the mutant equals the netlist"
    exit 1
fi

# Proof on the mutant
status=0
tools/eqcheck.sh "$top" "$work/proof" "$mutant" "$stages" "$file_list" || status=$?
if [ "$status" -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" "$work/proof/run.log"; then
    echo "eqcheck_mutant: $top mutant found (exit 1)"
    exit 0
fi
echo "eqcheck_mutant: $top mutant not found (exit $status)"
exit 1
