#!/bin/sh
# ============================================================================
# cut_clock_period.sh
# Deliberate test bug: clk period cut by 200 ps
# ============================================================================

# sh tests/faults/cut_clock_period.sh [SDC]
# The functional SDC is changed in place. Every lane loop path then misses
# its setup time by far more than the margin it has at 941 ps.

sdc=${1:-constraints/func.sdc}
sed -i -E 's/^(create_clock +-name +clk +-period +)941( |$)/\1741\2/' "$sdc"
if ! grep -Eq '^create_clock +-name +clk +-period +741( |$)' "$sdc"; then
    echo "cut_clock_period: no create_clock of clk at 941 ps in $sdc"
    exit 1
fi
echo "cut_clock_period: clk period 741 ps in $sdc"
