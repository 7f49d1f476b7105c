#!/bin/bash
# The equivalence proof on a copy of the netlist with one AND2 cell swapped for an OR2: passes only
# where eqcheck finds the difference (exit 1).
# tools/eqcheck_mutant.sh TOP WORK_DIR NETLIST STAGES_DIR FILE_LIST [NTH_AND2]
set -euo pipefail
top=$1
work=$2
netlist=$3
stages=$4
file_list=$5
nth=${6:-1}

mkdir -p "$work"
work=$(realpath "$work")

# Mutant netlist
mutant="$work/mutant.v"
awk -v nth="$nth" '
    /^ *AND2x2_ASAP7_75t_L / {
        count++
        if (count == nth) {
            sub(/AND2x2_ASAP7_75t_L/, "OR2x2_ASAP7_75t_L")
            print "swapped " $2 > "/dev/stderr"
        }
    }
    { print }
' "$netlist" > "$mutant" 2> "$work/mutant.txt"
if ! grep -q "^swapped " "$work/mutant.txt"; then
    echo "eqcheck_mutant: $netlist has fewer than $nth AND2x2 cells"
    exit 1
fi
if cmp -s "$netlist" "$mutant"; then
    echo "eqcheck_mutant: the mutant equals the netlist"
    exit 1
fi
echo "eqcheck_mutant: AND2x2 to OR2x2 at $(sed 's/^swapped //' "$work/mutant.txt")"

# Proof on the mutant
status=0
tools/eqcheck.sh "$top" "$work/proof" "$mutant" "$stages" "$file_list" || status=$?
if [ "$status" -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" "$work/proof/run.log"; then
    echo "eqcheck_mutant: $top mutant found (exit 1)"
    exit 0
fi
echo "eqcheck_mutant: $top mutant not found (exit $status)"
exit 1
