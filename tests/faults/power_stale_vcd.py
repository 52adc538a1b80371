# ============================================================================
# power_stale_vcd.py
# Deliberate test bug: activity of a stale netlist
# ============================================================================

# python3 tests/faults/power_stale_vcd.py VCD [--scope power_tb/bench/dut]
# Every second cell scope under the design's scope is renamed in place, as in
# a VCD recorded on an older netlist. About half the cell pins of the
# database then find no activity, far below the 95% that the check needs.

import argparse
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("--scope", default="power_tb/bench/dut")
args = parser.parse_args()

wanted = args.scope.split("/")
path, renamed, cells = [], 0, 0
temporary = args.vcd + ".part"
with open(args.vcd, "rb") as source, open(temporary, "wb") as target:

    # Declarations
    for line in source:
        words = line.split()
        if words[:2] == [b"$scope", b"module"]:
            if [part.decode() for part in path] == wanted:
                cells += 1
                if cells % 2 == 0:
                    line = line.replace(b" " + words[2] + b" ", b" stale_" + words[2] + b" ", 1)
                    renamed += 1
            path.append(words[2])
        elif words[:1] == [b"$upscope"]:
            path.pop()
        target.write(line)
        if words[:1] == [b"$enddefinitions"]:
            break

    # Values as they are
    shutil.copyfileobj(source, target, 1 << 24)

if renamed == 0:
    os.remove(temporary)
    print(f"power_stale_vcd: no scope under {args.scope} in {args.vcd}")
    sys.exit(1)
os.replace(temporary, args.vcd)
print(f"power_stale_vcd: {renamed} of {cells} scopes under {args.scope} renamed in {args.vcd}")
