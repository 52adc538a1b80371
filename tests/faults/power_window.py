# ============================================================================
# power_window.py
# Short activity window cut from the workload VCD
# ============================================================================

# python3 tests/faults/power_window.py IN.vcd OUT.vcd [--steps N]
# Every declaration and the first value of every signal are kept, with the
# first N time steps after it. The power and drop check then annotates the
# same pins as on the whole workload, in a fraction of its time.

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--steps", type=int, default=64)
args = parser.parse_args()

steps, header = -1, True
with open(args.source, "rb") as source, open(args.target, "wb") as target:
    for line in source:
        if header:
            header = not line.startswith(b"$enddefinitions")
        elif line.startswith(b"#"):
            steps += 1
            if steps > args.steps:
                break
        target.write(line)

if header or steps < 1:
    print(f"power_window: {args.source} has no definitions or no time steps")
    sys.exit(1)
print(f"power_window: {min(steps, args.steps)} time steps after the first values, {args.target} written")
