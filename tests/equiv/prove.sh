#!/bin/sh
# ============================================================================
# prove.sh
# Equivalence proofs of the divider and integrator
# ============================================================================

# prove.sh UNIT OUT          every proof of UNIT must end PASS
# prove.sh UNIT OUT fault    every damaged copy of UNIT must end FAIL
set -u
unit=${1:?usage: prove.sh UNIT OUT [fault]}
out=${2:?usage: prove.sh UNIT OUT [fault]}
mode=${3:-prove}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
status=0

command -v sby >/dev/null || { echo "ERROR  sby not found"; exit 1; }

# One sby task in a folder of its own, on a copy of the unit. A time-out, an
# error or an unknown result counts as neither PASS nor FAIL. The number of
# assertions in the model is printed beside the result, since an assertion
# that elaboration drops would otherwise go unseen.
setup() {
    folder=$1
    rm -rf "$folder"
    mkdir -p "$folder"
    cp "$here/lss_${unit}_r10.sv" "$here/${unit}_miter.sv" "$here/$unit.sby" "$folder/"
    if [ -f "$here/share_$unit.tcl" ]; then
        cp "$here/share_$unit.tcl" "$folder/"
    fi
    cp "$root/rtl/lss_$unit.sv" "$folder/"
}

run_sby() {
    folder=$1
    task=$2
    start=$(date +%s)
    (cd "$folder" && timeout 900 sby -f "$unit.sby" "$task" > "$task.log" 2>&1)
    seconds=$(($(date +%s) - start))
    model="$folder/${unit}_$task/model/design_smt2.smt2"
    asserts=$(grep -c "yosys-smt2-assert" "$model" 2>/dev/null)
    if grep -q "DONE (PASS" "$folder/$task.log"; then
        result=PASS
    elif grep -q "DONE (FAIL" "$folder/$task.log"; then
        result=FAIL
    else
        result=ERROR
    fi
    echo "$result  $unit $task  ${seconds} s  ${asserts:-0} assertions"
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Each line: task, and the assertions that its model must hold
case $unit in
    divider)    proofs="steps 97
unit 302" ;;
    integrator) proofs="unit 23" ;;
    *)          echo "ERROR  unknown unit $unit"; exit 1 ;;
esac

if [ "$mode" = prove ]; then
    while read -r task expected; do
        setup "$out/$task"
        line=$(run_sby "$out/$task" "$task")
        echo "$line"
        case $line in
            "PASS "*" $expected assertions") ;;
            PASS*) echo "ERROR  $unit $task: expected $expected assertions"; status=1 ;;
            *) status=1 ;;
        esac
    done <<EOF_PROOFS
$proofs
EOF_PROOFS
    exit $status
fi

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

# Each line: fault name, unit, task, text, and the text that replaces it
faults=$(cat <<'TABLE'
second_trial|divider|steps|minus_two   = shifted - {2'b00, denominator, 1'b0};|minus_two   = shifted - {3'b000, denominator};
saturated_triple|divider|unit_bmc|saturate[i] ? 17'd0 : triple_full[i][17:1];|triple_full[i][17:1];
ties_to_odd|divider|unit_bmc|shift[STAGES][i][0])|~shift[STAGES][i][0])
head_held|integrator|unit_bmc|assign next_head  = queue_head ^ taken;|assign next_head  = queue_head;
TABLE
)

echo "$faults" | while IFS='|' read -r fault name task text replacement; do
    [ "$name" = "$unit" ] || continue
    folder=$out/fault_$fault
    setup "$folder"
    if ! python3 - "$root/rtl/lss_$unit.sv" "$folder/lss_$unit.sv" "$text" "$replacement" <<'PY'
import sys
source, target, text, replacement = sys.argv[1:]
content = open(source).read()
if content.count(text) != 1:
    sys.exit(f"{text!r} occurs {content.count(text)} times in {source}")
open(target, "w").write(content.replace(text, replacement))
PY
    then
        echo "ERROR  $fault: cannot damage lss_$unit.sv"
        echo 1 > "$out/fault.status"
        continue
    fi
    line=$(run_sby "$folder" "$task")
    echo "$line  ($fault)"
    case $line in
        FAIL*) ;;
        *) echo 1 > "$out/fault.status" ;;
    esac
done
if [ -f "$out/fault.status" ]; then
    rm -f "$out/fault.status"
    exit 1
fi
exit 0
