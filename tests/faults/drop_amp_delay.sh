#!/bin/sh
# ============================================================================
# drop_amp_delay.sh
# Deliberate test bug: amplitude outputs left unconstrained
# ============================================================================

# sh tests/faults/drop_amp_delay.sh [SDC]
# The output delays of the amplitude stream are removed from the functional
# SDC in place, so every amp_* output becomes an unconstrained endpoint.

sdc=${1:-constraints/func.sdc}
before=$(grep -c 'set_output_delay.*\$amp_out' "$sdc")
sed -i '/set_output_delay.*\$amp_out/d' "$sdc"
if [ "$before" -eq 0 ] || grep -q 'set_output_delay.*\$amp_out' "$sdc"; then
    echo "drop_amp_delay: no output delay of \$amp_out removed from $sdc"
    exit 1
fi
echo "drop_amp_delay: $before output delays of \$amp_out removed from $sdc"
