#!/bin/sh
# ============================================================================
# forward_equiv.sh
# Forward model checked against release 1.0
# ============================================================================

# forward_equiv.sh OUT        every check must end PASS
# forward_equiv.sh OUT fault  every damaged copy must end FAIL
# JOBS sets how many one-thread ABC proofs run side by side (default 4).
set -u
out=${1:?usage: forward_equiv.sh OUT [fault]}
mode=${2:-prove}
jobs=${JOBS:-4}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
status=0

# Release 1.0 registers that release 1.1 took out: the splat stages between
# the cell FIFO and the shares and between the carry-save products and the
# read-modify-write, and the blur sum and output stages. The carry-save
# registers of both copies (weighted, part) hold different redundant forms
# of the same sums, so they are taken out of both.
GOLD_STAGES="popped_valid popped_x0 popped_y0 popped_fx popped_fy popped_flux
             fy_valid fy_x0 fy_y0 fy_fx fy_flux fy_part_low fy_part_high
             weighted_valid weighted_x0 weighted_y0 weighted weighted_lsb
             product_valid product_x0 product_y0 product_00 product_01 product_10 product_11
             part_valid part_tag part sum_valid sum_tag sum_total out_valid out_tag out_pixels"
GATE_STAGES="weighted_valid weighted_x0 weighted_y0 weighted part_valid part_tag part"

# Each line: check name, the registers and ports compared, registers taken
# out of both copies for this check alone, registers held at a value, and
# the name of a case list (below) or nothing. The blur check holds
# pair_valid, because release 1.0 rounds inside its enabled branch and
# leaves its output stage undefined without it. The share_limits check is
# not a miter. It proves on release 1.1 alone the limits that splat_products
# assumes of the share registers.
SHARES="share_valid share_x0 share_y0 share_fx share_gx share_upper share_lower"
CHECKS=$(cat <<TABLE
blur_pixels|out_first_half field_even_wdata field_odd_wdata||pair_valid=1'b1|
splat_shares|$SHARES|||fy_cases
rest|rest|||
share_limits|limits|||
splat_products|rmw_even_left rmw_even_right rmw_odd_left rmw_odd_right|||fx_cases
TABLE
)
ARITHMETIC="out_first_half field_even_wdata field_odd_wdata $SHARES rmw_even_left rmw_even_right rmw_odd_left rmw_odd_right"

# Each case holds one multiplier operand constant, which leaves shifted
# copies of the other. ABC proves a share case in under 25 s and a product
# case in under 3 s, where the share miter with fy free was not decided in
# 60 s.

# The share check takes each value of fy in all four FIFO entries in turn,
# from 255 down.
fy_cases() {
    value=255
    while [ $value -ge 0 ]; do
        echo "in_fifo_entry.q[23:16]=$value in_fifo_entry.q[69:62]=$value in_fifo_entry.q[115:108]=$value in_fifo_entry.q[161:154]=$value"
        value=$((value - 1))
    done
}

# The product check starts from the share registers and holds them to what
# the share stage can produce: 256 - fx in share_gx, both shares of the same
# parity (release 1.0 adds the low bit of the first product to all four),
# share_upper at most 0xFFFF00 and share_lower below 0xFF0000. The bounds
# matter only at fx = 0, where a larger share would carry out of 32 bits.
# share_limits proves that every load of the share registers meets these
# limits. Without share_valid the registers may hold anything, so the first
# case takes share_valid low with every share free.
fx_cases() {
    echo "in_share_valid.q=0"
    for parity in 0 1; do
        value=1
        while [ $value -lt 256 ]; do
            echo "in_share_fx.q=$value in_share_gx.q=$((256 - value)) in_share_upper.q[0]=$parity in_share_lower.q[0]=$parity"
            value=$((value + 1))
        done
        for upper in 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 exact; do
            if [ $upper = exact ]; then
                bound="in_share_upper.q=16776960"
                [ $parity = 1 ] && continue
            else
                bound="in_share_upper.q[$upper]=0 in_share_upper.q[0]=$parity"
            fi
            for lower in 16 17 18 19 20 21 22 23; do
                echo "in_share_fx.q=0 in_share_gx.q=256 $bound in_share_lower.q[$lower]=0 in_share_lower.q[0]=$parity"
            done
        done
    done
}

# One check in a folder of its own: the miter (or the share limits) as an
# AIGER file from yosys, then one ABC proof (iprove) for each case, with the
# case's inputs turned into constants. A time-out, an error or an undecided
# proof counts as neither PASS nor FAIL.
run_check() {
    name=$1
    compare=$2
    both=$3
    tie=$4
    cases=$5
    gate=$6
    folder=$7
    if [ "$compare" = rest ]; then
        skip=$ARITHMETIC
    else
        skip=""
    fi
    if [ "$compare" = limits ]; then
        script=forward_share_limits.tcl
    else
        script=forward_miter.tcl
    fi
    start=$(date +%s)
    if ! GOLD="$here/forward_release10.sv" GATE="$gate" COMPARE="$compare" SKIP="$skip" \
            GOLD_STAGES="$GOLD_STAGES $both" GATE_STAGES="$GATE_STAGES $both" TIE="$tie" \
            OUT="$folder/miter.aag" \
            timeout 1800 yosys -q -l "$folder/yosys.log" -c "$here/$script" > /dev/null 2>&1; then
        echo "ERROR" > "$folder/result"
        echo "yosys failed" > "$folder/summary"
        return
    fi

    # One case with every input free when there is no case list
    if [ -n "$cases" ]; then
        $cases > "$folder/cases.txt"
        limit=300
    else
        echo > "$folder/cases.txt"
        limit=900
    fi
    timeout 14400 python3 "$here/forward_cases.py" "$folder/miter.aag" "$folder/cases.txt" \
        "$folder/results.txt" "$jobs" "$limit" > "$folder/cases.log" 2>&1
    total=$(wc -l < "$folder/cases.txt")
    proved=$(grep -c "^PASS" "$folder/results.txt" 2>/dev/null)
    echo "$total cases, $proved proved, $(( $(date +%s) - start )) s" > "$folder/summary"
    if grep -q "^FAIL" "$folder/results.txt" 2>/dev/null; then
        echo "FAIL" > "$folder/result"
    elif [ "$proved" = "$total" ]; then
        echo "PASS" > "$folder/result"
    else
        echo "ERROR" > "$folder/result"
    fi
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if [ "$mode" = prove ]; then
    echo "$CHECKS" | while IFS='|' read -r name compare both tie cases; do
        folder=$out/$name
        rm -rf "$folder"
        mkdir -p "$folder"
        run_check "$name" "$compare" "$both" "$tie" "$cases" "$root/rtl/lss_forward.sv" "$folder"
        result=$(cat "$folder/result")
        echo "$result  $name ($(cat "$folder/summary"))"
        [ "$result" = PASS ] || echo 1 > "$out/prove.status"
    done
    if [ -f "$out/prove.status" ]; then
        rm -f "$out/prove.status"
        exit 1
    fi
    exit 0
fi

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

# Each line: fault name, check, text of rtl/lss_forward.sv, and the text
# that replaces it
faults=$(cat <<'TABLE'
blur_row_dropped|blur_pixels|rows[12 + bit_index] = blur_c1[bit_index] ?|rows[12 + bit_index] = (blur_c1[bit_index] && bit_index != 5) ?
share_upper_row_dropped|splat_shares|upper_rows[bit_index] = head_fy[bit_index] ? 32'd0 :|upper_rows[bit_index] = (head_fy[bit_index] || bit_index == 7) ? 32'd0 :
share_row_dropped|splat_shares|lower_rows[bit_index] = head_fy[bit_index] ?|lower_rows[bit_index] = (head_fy[bit_index] && bit_index != 7) ?
share_upper_high|share_limits|upper_rows[8] = 32'(head_flux);|upper_rows[8] = 32'(head_flux) + 32'd2;
splat_ties_up|splat_products|kept[0] = kept[0] && (value[13:0] != 14'd0);|kept[0] = kept[0];
blur_ties_up|blur_pixels|kept[0] = kept[0] && (total[11:0] != 12'd0);|kept[0] = kept[0];
forward_enable_dropped|rest|assign forward_even = write_now && write_even_enable &&|assign forward_even = write_now &&
TABLE
)

mkdir -p "$out"
rm -f "$out/fault.status"
echo "$faults" | while IFS='|' read -r fault check text replacement; do
    folder=$out/fault_$fault
    rm -rf "$folder"
    mkdir -p "$folder"
    if ! python3 - "$root/rtl/lss_forward.sv" "$folder/lss_forward.sv" "$text" "$replacement" <<'PY'
import sys
source, target, text, replacement = sys.argv[1:]
content = open(source).read()
if content.count(text) != 1:
    sys.exit(f"{text!r} occurs {content.count(text)} times in {source}")
open(target, "w").write(content.replace(text, replacement))
PY
    then
        echo "ERROR  $fault: cannot damage lss_forward.sv"
        echo 1 > "$out/fault.status"
        continue
    fi
    compare=$(echo "$CHECKS" | grep "^$check|" | cut -d'|' -f2)
    both=$(echo "$CHECKS" | grep "^$check|" | cut -d'|' -f3)
    tie=$(echo "$CHECKS" | grep "^$check|" | cut -d'|' -f4)
    cases=$(echo "$CHECKS" | grep "^$check|" | cut -d'|' -f5)
    run_check "$check" "$compare" "$both" "$tie" "$cases" "$folder/lss_forward.sv" "$folder"
    result=$(cat "$folder/result")
    echo "$result  $fault ($check, $(cat "$folder/summary"))"
    [ "$result" = FAIL ] || echo 1 > "$out/fault.status"
done
if [ -f "$out/fault.status" ]; then
    rm -f "$out/fault.status"
    exit 1
fi
exit 0
