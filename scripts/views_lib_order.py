#!/usr/bin/env python3
# ============================================================================
# views_lib_order.py
# Timing groups of each pin in a fixed order
# ============================================================================

# write_timing_model lists the timing groups of a pin with arcs to both
# clocks in memory order, which changes from run to run. They are sorted by
# related pin and timing type, so that a rebuilt model equals the released one.

import re
import sys


def block_end(lines, start):
    depth = 0
    for number in range(start, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return number + 1
    sys.exit(f"views_lib_order: group at line {start + 1} never closes")


def sort_key(block):
    text = "".join(block)
    related = re.search(r'related_pin\s*:\s*"([^"]*)"', text)
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    return (related.group(1) if related else "", kind.group(1) if kind else "")


def main(path):
    with open(path) as handle:
        lines = handle.readlines()

    output = []
    number = 0
    while number < len(lines):
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[number]):
            blocks = []
            while number < len(lines) and re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[number]):
                end = block_end(lines, number)
                blocks.append(lines[number:end])
                number = end
            for block in sorted(blocks, key=sort_key):
                output.extend(block)
        else:
            output.append(lines[number])
            number += 1

    with open(path, "w") as handle:
        handle.writelines(output)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: views_lib_order.py LIBERTY")
    main(sys.argv[1])
