#!/usr/bin/env bash
# ============================================================================
# bound_recode_equiv.sh
# Lane update against an earlier commit, by equiv
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

before="${1:-5c3bfc7}"
out="${2:-build/bound_equiv}"
mkdir -p "$out"
git show "$before:rtl/lss_lane_update.sv" > "$out/gold.sv"

# The earlier RTL registers hi + 1 beside hi. Two steps of unrolling reach
# the column and row inputs that both copies register.
cat > "$out/proof.ys" <<SCRIPT
read_slang --top lss_lane_update $out/gold.sv
hierarchy -top lss_lane_update
proc; flatten; opt_clean
rename lss_lane_update gold
design -stash gold
read_slang --top lss_lane_update rtl/lss_lane_update.sv
hierarchy -top lss_lane_update
proc; flatten; opt_clean
rename lss_lane_update gate
design -copy-from gold -as gold gold
equiv_make gold gate equiv
hierarchy -top equiv
opt_merge
equiv_simple -seq 2
equiv_induct -seq 1
equiv_status -assert
SCRIPT
yosys -q -l "$out/proof.log" "$out/proof.ys"
grep 'Equivalence successfully proven' "$out/proof.log"
