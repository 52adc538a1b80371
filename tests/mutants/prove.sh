#!/bin/sh
# ============================================================================
# prove.sh
# Slice proofs of the surviving mutants
# ============================================================================

# prove.sh OUT        every slice proof must end PASS
# prove.sh OUT fault  every damaged copy must end FAIL
set -u
out=${1:?usage: prove.sh OUT [fault]}
mode=${2:-prove}
here=$(cd "$(dirname "$0")" && pwd)
status=0

# One sby run in a folder of its own. A time-out, an error or an unknown
# result counts as neither PASS nor FAIL.
run_sby() {
    name=$1
    folder=$2
    cat > "$folder/$name.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang $name.sv
prep -top $name

[files]
$name.sv
SBY
    (cd "$folder" && timeout 600 sby -f "$name.sby" > sby.log 2>&1)
    if grep -q "DONE (PASS" "$folder/sby.log"; then
        echo PASS
    elif grep -q "DONE (FAIL" "$folder/sby.log"; then
        echo FAIL
    else
        echo ERROR
    fi
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

if [ "$mode" = prove ]; then
    for name in rmw_slice column_slice window_slice window_read_slice lane_slice owner_slice; do
        folder=$out/$name
        rm -rf "$folder"
        mkdir -p "$folder"
        cp "$here/$name.sv" "$folder/"
        result=$(run_sby $name "$folder")
        echo "$result  $name"
        [ "$result" = PASS ] || status=1
    done
    exit $status
fi

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

# Each line: fault name, slice, text, and the text that replaces it
faults=$(cat <<'TABLE'
last_holds_plain|rmw_slice|mutant_write_last_q <= mutant_write_last;|mutant_write_last_q <= mutant_write_last_q;
start_in_flight|column_slice|assume (!mesh_rd_en|assume (1'b1 || !mesh_rd_en
last_rows_checked|window_slice|if (!edge_last_row && !edge_next_last_row)|if (!edge_last_row)
first_word_checked|window_slice|if (!blur_phase && !edge_first_word)|if (!blur_phase)
extra_read_used|window_read_slice|even_rdata_m <= read_even ? even_data : even_extra;|even_rdata_m <= even_extra;
write_on_read_cycle|window_read_slice|assign write_even  = pipe_valid[1] && pipe_half[1]|assign write_even  = pipe_valid[1] && !pipe_half[1]
column_zero_checked|lane_slice|if (stage[11].column != 5'd0) begin|if (1) begin
link_never_taken|lane_slice|assign first_pass_link = stage[10].run && stage[10].row == '0;|assign first_pass_link = 1'b0;
done_before_blur|owner_slice|mode <= MODE_BLUR;|begin mode <= MODE_BLUR; fwd_done <= 1'b1; end
divide_without_done|owner_slice|(state == STATE_FORWARD) && fwd_done;|(state == STATE_FORWARD);
TABLE
)

echo "$faults" | while IFS='|' read -r fault name text replacement; do
    folder=$out/fault_$fault
    rm -rf "$folder"
    mkdir -p "$folder"
    if ! python3 - "$here/$name.sv" "$folder/$name.sv" "$text" "$replacement" <<'PY'
import sys
source, target, text, replacement = sys.argv[1:]
content = open(source).read()
if content.count(text) != 1:
    sys.exit(f"{text!r} occurs {content.count(text)} times in {source}")
open(target, "w").write(content.replace(text, replacement))
PY
    then
        echo "ERROR  $fault: cannot damage $name"
        echo 1 > "$out/fault.status"
        continue
    fi
    result=$(run_sby $name "$folder")
    echo "$result  $fault ($name)"
    [ "$result" = FAIL ] || echo 1 > "$out/fault.status"
done
if [ -f "$out/fault.status" ]; then
    rm -f "$out/fault.status"
    exit 1
fi
exit 0
