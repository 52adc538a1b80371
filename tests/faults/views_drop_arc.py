# ============================================================================
# views_drop_arc.py
# Deliberate test bug: SS model loses one pin's arcs
# ============================================================================

# python3 tests/faults/views_drop_arc.py [--lib LIB] [--pin PIN]
# Every timing group of one output pin is removed from the SS Liberty view in
# place. The pin is then untimed at SS and timed at FF, and the two models
# differ in their arc count, which the views check must report.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", default="build/views/tulameen_lss_ss.lib")
parser.add_argument("--pin", default="irq")
args = parser.parse_args()

BRACE = re.compile(r"[{}]")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{", re.M)

text = open(args.lib).read()
start = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*\{{', text, re.M)
if start is None:
    print(f"views_drop_arc: no pin {args.pin} in {args.lib}")
    sys.exit(1)


def group_end(position):
    """Index just past the brace that closes the group opened before position."""
    depth = 1
    while depth:
        brace = BRACE.search(text, position)
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return position


pin_end = group_end(start.end())
pieces, removed, position = [text[:start.end()]], 0, start.end()
while True:
    timing = TIMING.search(text, position, pin_end)
    if timing is None:
        break
    pieces.append(text[position:timing.start()])
    position = group_end(timing.end())
    removed += 1
pieces.append(text[position:])
if removed == 0:
    print(f"views_drop_arc: pin {args.pin} has no timing group in {args.lib}")
    sys.exit(1)

with open(args.lib, "w") as file:
    file.write("".join(pieces))
print(f"views_drop_arc: {removed} timing groups of {args.pin} removed from {args.lib}")
