#!/usr/bin/env python3
# ============================================================================
# views_check_ports.py
# Port timing of the Liberty models against the block
# ============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

CORNER_NAMES = {"ss": "SS", "ff": "FF"}
CLOCK_EDGES = {"^": "rise", "v": "fall", "rise": "rise", "fall": "fall"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty of the model
# ----------------------------------------------------------------------------

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.+?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def read_liberty(path):
    """Timing groups of every pin, {pin: [{attribute: value, tables: {...}}]},
    and the capacitance of every pin."""
    pins = {}
    capacitance = {}
    stack = []
    timing = None
    table = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            group = GROUP.match(line)
            simple = SIMPLE.match(line)
            complex_attribute = COMPLEX.match(line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "pin":
                    pin = name
                    pins.setdefault(pin, [])
                    capacitance[pin] = 0.0
                elif kind == "timing":
                    timing = {"tables": {}}
                    pins[pin].append(timing)
                elif timing is not None:
                    table = timing["tables"].setdefault(kind, {})
            elif line == "}":
                if not stack:
                    raise CheckError(f"{path}:{number}: unbalanced brace")
                kind = stack.pop()
                if kind == "timing":
                    timing = None
                elif timing is not None:
                    table = None
            elif simple:
                key, value = simple.groups()
                if timing is not None and table is None:
                    timing[key] = value.strip('"')
                elif stack and stack[-1] == "pin" and key == "capacitance":
                    capacitance[pin] = float(value)
            elif complex_attribute:
                key, value = complex_attribute.groups()
                if table is not None and key in ("index_1", "values"):
                    table[key] = numbers(value)
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if stack:
        raise CheckError(f"{path}: file ends inside group {stack[-1]}")
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins, capacitance


def lookup(table, load):
    """Linear interpolation along the load axis, as the timer does."""
    axis = table.get("index_1")
    values = table.get("values")
    if values is None:
        raise CheckError("table without values")
    if axis is None:
        return values[0]
    if len(axis) != len(values):
        raise CheckError("table axis and values differ in length")
    at = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    low, high = axis[at - 1], axis[at]
    share = (load - low) / (high - low)
    return values[at - 1] + share * (values[at] - values[at - 1])


def model_values(pins, capacitance):
    """{key: value} for setup and hold at inputs and clock to output, plus
    the ports with any timing group."""
    values = {}
    for pin, groups in pins.items():
        for timing in groups:
            kind = timing.get("timing_type", "combinational")
            clock = timing.get("related_pin")
            check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            launch = re.fullmatch(r"(rising|falling)_edge", kind)
            if check:
                clock_edge = "rise" if check.group(2) == "rising" else "fall"
                for edge in ("rise", "fall"):
                    table = timing["tables"].get(f"{edge}_constraint")
                    if table is not None:
                        key = ("input", pin, clock, clock_edge, check.group(1), edge)
                        values[key] = lookup(table, 0.0)
            elif launch:
                clock_edge = "rise" if launch.group(1) == "rising" else "fall"
                for edge in ("rise", "fall"):
                    table = timing["tables"].get(f"cell_{edge}")
                    if table is not None:
                        values[("output", pin, clock, clock_edge, edge)] = (table, capacitance[pin])
    return values


# ----------------------------------------------------------------------------
# Port timing of the block
# ----------------------------------------------------------------------------

def read_reference(path):
    values = {}
    loads = {}
    untimed = set()
    ended = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            fields = raw.rstrip("\n").split("\t")
            try:
                if ended:
                    raise ValueError("text after the end line")
                if fields[0] == "input" and len(fields) == 7:
                    _, port, clock, clock_edge, check, edge, value = fields
                    if check not in ("setup", "hold") or edge not in ("rise", "fall"):
                        raise ValueError("unknown check or edge")
                    values[("input", port, clock, CLOCK_EDGES[clock_edge], check, edge)] = float(value)
                elif fields[0] == "output" and len(fields) == 7:
                    _, port, clock, clock_edge, edge, value, load = fields
                    key = ("output", port, clock, CLOCK_EDGES[clock_edge], edge)
                    values[key] = float(value)
                    loads[key] = float(load)
                elif fields[0] == "untimed" and len(fields) == 3:
                    untimed.add(fields[1])
                elif fields == ["end"]:
                    ended = True
                else:
                    raise ValueError("unknown record")
            except (ValueError, KeyError) as error:
                raise CheckError(f"{path}:{number}: unparsed line ({error}): {raw.strip()}")
    if not ended:
        raise CheckError(f"{path}: no end line, so the timing session did not finish")
    if not values:
        raise CheckError(f"{path}: no port timing")
    return values, loads, untimed


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def same_parasitics(view, signoff):
    """Equal line by line, apart from the date of writing."""
    with open(view, "rb") as first, open(signoff, "rb") as second:
        for number, (line, other) in enumerate(zip(first, second), 1):
            if line != other and not (line.startswith(b"*DATE") and other.startswith(b"*DATE")):
                return f"line {number} differs"
        if first.read(1) or second.read(1):
            return "lengths differ"
    return ""


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def describe(key):
    if key[0] == "input":
        _, port, clock, clock_edge, check, edge = key
        return f"{port} {check} to {clock} {clock_edge}, data {edge}"
    _, port, clock, clock_edge, edge = key
    return f"{port} from {clock} {clock_edge}, data {edge}"


def check_corner(corner, views, signoff, reference, tolerances):
    failures = []
    view_spef = views / f"tulameen_lss_{corner}.spef"
    signoff_spef = signoff / "parasitics" / f"{CORNER_NAMES[corner]}.spef"
    for path in (view_spef, signoff_spef):
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"{path} is missing or empty")
    spef_difference = same_parasitics(view_spef, signoff_spef)
    if spef_difference:
        failures.append(f"{view_spef.name} differs from the sign-off's {signoff_spef} ({spef_difference})")

    library = views / f"tulameen_lss_{corner}.lib"
    if not library.is_file():
        raise CheckError(f"{library} is missing")
    model = model_values(*read_liberty(library))
    block, loads, untimed = read_reference(reference)

    # Ports that func mode holds or leaves without paths
    model_ports = {key[1] for key in model}
    skipped = sorted(model_ports & untimed)

    worst = {"input": (0.0, None), "output": (0.0, None)}
    compared = 0
    for key, expected in sorted(block.items()):
        if key not in model:
            failures.append(f"{describe(key)}: no arc in {library.name}")
            continue
        found = model[key]
        # The timer adds the model pin's own capacitance, the block's net
        # inside, to the load on the port.
        if key[0] == "output":
            table, pin_capacitance = found
            found = lookup(table, loads[key] + pin_capacitance)
        compared += 1
        difference = found - expected
        if abs(difference) > abs(worst[key[0]][0]):
            worst[key[0]] = (difference, key)
        if abs(difference) > tolerances[key[0]]:
            failures.append(f"{describe(key)}: model {found:.2f} ps, block {expected:.2f} ps, "
                            f"{difference:+.2f} ps, outside the tolerance of {tolerances[key[0]]} ps")
    extra = sorted(key for key in model if key not in block and key[1] not in untimed)
    for key in extra:
        failures.append(f"{describe(key)}: arc in {library.name} without a path in the block")

    for kind, label in (("input", "setup and hold"), ("output", "clock to output")):
        difference, key = worst[kind]
        where = describe(key) if key else "none"
        print(f"{corner}  {label:16s} worst difference {difference:+8.3f} ps  ({where})")
    print(f"{corner}  {compared} values compared, parasitics equal to sign-off's: {'no' if spef_difference else 'yes'}")
    if skipped:
        print(f"{corner}  not compared, no timed path in func mode: {' '.join(skipped)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the models' port timing with the block's")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps, setup and hold")
    parser.add_argument("--output-tolerance", type=float, required=True, help="ps, clock to output")
    parser.add_argument("--reference", action="append", required=True, help="CORNER=TSV")
    arguments = parser.parse_args()

    failures = []
    try:
        for item in arguments.reference:
            corner, _, path = item.partition("=")
            if corner not in CORNER_NAMES or not path:
                raise CheckError(f"--reference {item}: expected ss=FILE or ff=FILE")
            tolerances = {"input": arguments.tolerance, "output": arguments.output_tolerance}
            failures += check_corner(corner, arguments.views, arguments.signoff, Path(path), tolerances)
    except (CheckError, OSError) as error:
        print(f"views-check: {error}")
        return 1
    for failure in failures:
        print(f"views-check: {failure}")
    if failures:
        print(f"views-check: FAILED, {len(failures)} differences")
        return 1
    print("views-check: port timing of both models matches the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
