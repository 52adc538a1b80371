#!/usr/bin/env python3
# ============================================================================
# array_recode_equiv.py
# Packed stage arrays proved against committed RTL
# ============================================================================

import argparse
import json
import pathlib
import re
import subprocess
import sys

# Words per memory word of the committed two-dimensional arrays. Yosys packs
# the inner unpacked index with element 0 at the top of the word, so these
# elements are swapped into packed order.
INNER_ELEMENTS = {
    "lss_divider": {"remainder": 4, "shift": 4, "divisor": 4, "triple": 4, "saturate": 4},
    "lss_loader":  {"even_pairs": 4, "odd_pairs": 4},
}

# Submodules flattened into the module under proof
SUBMODULES = {"lss_lane": ["lss_lane_update"]}

# Parameter sets instantiated by the top level at LANES = 2
PARAMETERS = {
    "lss_loader": [{"LANES": 2}],
    "lss_lane":   [{"LANE": 0, "LANES": 2}, {"LANE": 1, "LANES": 2}],
}


# Duplicate registers removed from the committed RTL. Each old register is
# compared with the expression of its twin. Old bits that nothing reads
# (flux_hold[15:0]) are left out of the comparison.
def divider_twins(gold):
    for stage in range(6):
        for lane in range(4):
            element = 4 * stage + lane
            low = 18 * (3 - lane)
            yield ([(f"triple[{17 * element + 16}:{17 * element}]", 17), (f"divisor[{16 * element}]", 1)],
                   f"triple[{stage}][{low + 17}:{low}]")


def forward_twins(gold):
    yield [("token_row[19:15]", 5), ("token_col[19:17]", 3)], "flux_rd_addr"
    yield [("flux_hold", 48)], "flux_hold[63:16]"
    yield [("write_even_pair", 5), ("write_word", 3)], "write_even_addr"
    yield [("write_odd_pair", 5), ("write_word", 3)], "write_odd_addr"
    for index in range(4):
        yield [(f"weighted[{63 * index + 62}:{63 * index}]", 63), ("weighted_lsb", 1)], f"weighted[{index}]"


# The last stage's prologue, drain and first_iteration flags are never read.
# Packed, they lose their flip-flops in opt_clean, so they are left out.
def lane_twins(gold):
    width = gold["stage[1]"]
    for stage in range(1, 13):
        yield [(f"stage[{width * stage - 1}:{width * (stage - 1)}]", width)], f"stage[{stage}]"
    base = width * 12
    yield [(f"stage[{base + width - 2}]", 1)], f"stage[13][{width - 2}]"
    yield [(f"stage[{base + width - 5}:{base}]", width - 4)], f"stage[13][{width - 5}:0]"


# Per module: twin pairs, gate registers they cover, old bits removed
TWINS = {
    "lss_divider": (divider_twins, {"triple"}, 24),
    "lss_forward": (forward_twins, {"flux_hold", "weighted", "weighted_lsb", "write_even_pair",
                                    "write_odd_pair", "write_word"}, 30),
    "lss_lane":    (lane_twins, {"stage"}, 3),
}


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script])
    if result.returncode != 0:
        sys.exit(f"yosys failed, see {log}")


# Names whose bits are flip-flop outputs. A packed register can keep its
# name with some bits left undriven after opt_clean removed their flip-flops.
def registers(netlist_json, module):
    design = json.loads(netlist_json.read_text())["modules"][module]
    driven = set()
    flops = set()
    for cell in design["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                driven.update(bits)
                if "dff" in cell["type"].lower():
                    flops.update(bits)
    for port in design["ports"].values():
        if port["direction"] == "input":
            driven.update(port["bits"])
    found = {}
    widths = {}
    for name, net in design["netnames"].items():
        bits = net["bits"]
        if name.startswith("$") or not any(bit in flops for bit in bits):
            continue
        if all(bit in flops or (isinstance(bit, int) and bit not in driven) for bit in bits):
            found[name] = [bit for bit in bits if bit in flops]
            widths[name] = len(bits)
    if not found:
        sys.exit(f"no registers found in {netlist_json}")
    return found, widths, flops


def gold_slices(name, width, gold, inner):
    count = inner.get(name, 1)
    if name in gold:
        if gold[name] != width:
            sys.exit(f"{name}: {gold[name]} bits in the committed RTL, {width} now")
        element = width // count
        return [(element, f"\\{name}[{element * (index + 1) - 1}:{element * index}]")
                for index in reversed(range(count))]
    words = sorted((int(match.group(1)), key) for key in gold
                   for match in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", key)] if match)
    if not words or sum(gold[key] for _, key in words) != width:
        sys.exit(f"{name}: no matching words in the committed RTL")
    slices = []
    for _, key in words:
        element = gold[key] // count
        for index in reversed(range(count)):
            slices.append((element, f"\\{key}[{element * (index + 1) - 1}:{element * index}]"))
    return slices


def prove(module, parameters, before, out):
    out.mkdir(parents=True, exist_ok=True)
    gold_file = out / f"{module}_gold.sv"
    gold_file.write_text(subprocess.run(["git", "show", f"{before}:rtl/{module}.sv"], check=True,
                                        capture_output=True, text=True).stdout)

    # Read both versions
    extra = " ".join(f"rtl/{name}.sv" for name in SUBMODULES.get(module, []))
    overrides = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    for role, source in (("gold", gold_file), ("gate", pathlib.Path("rtl") / f"{module}.sv")):
        yosys(f"read_slang {overrides} --top {module} {source} {extra}; hierarchy -top {module}; "
              f"proc; flatten; memory_collect; memory_map; opt_clean; rename {module} {role}; "
              f"write_rtlil {out}/{role}.il; write_json {out}/{role}.json", out / f"{role}.log")
    gold_bits, gold, gold_driven = registers(out / "gold.json", "gold")
    gate_bits, gate_widths, gate_driven = registers(out / "gate.json", "gate")
    twins, covered_names, removed = TWINS.get(module, (lambda gold: [], set(), 0))
    if len(gold_driven) - len(gate_driven) != removed:
        sys.exit(f"{module}: {len(gold_driven)} register bits before, {len(gate_driven)} now")

    # Aliases such as a stage flag under a second name are skipped
    gate = {}
    covered = set()
    for name, bits in sorted(gate_bits.items(), key=lambda item: -len(item[1])):
        if not set(bits) <= covered:
            gate[name] = gate_widths[name]
            covered.update(bits)
            if len(bits) != gate_widths[name] and name not in covered_names:
                sys.exit(f"{module}: {name} has bits without a flip-flop")
    if covered != gate_driven:
        sys.exit(f"{module}: {len(gate_driven - covered)} register bits have no name")

    # Every register becomes an output
    commands = [f"read_rtlil {out}/gold.il", f"read_rtlil {out}/gate.il"]
    inner = INNER_ELEMENTS.get(module, {})
    pairs = [([(name, width)], None) for name, width in sorted(gate.items())
             if name not in covered_names]
    pairs += list(twins(gold))
    for name in covered_names:
        if not any(re.match(re.escape(name) + r"(\[|$)", signal) for pieces, _ in pairs for signal, _ in pieces):
            sys.exit(f"{module}: {name} is not compared")
    for index, (pieces, gold_side) in enumerate(pairs):
        port = f"register_{index}"
        width = sum(piece for _, piece in pieces)
        commands += [f"cd gold; add -output {port} {width}; cd ..",
                     f"cd gate; add -output {port} {width}; cd .."]
        high = width
        for signal, piece in pieces:
            commands.append(f"cd gate; connect -set {port}[{high - 1}:{high - piece}] \\{signal}; cd ..")
            high -= piece
        if gold_side:
            commands.append(f"cd gold; connect -set {port} \\{gold_side}; cd ..")
            continue
        low = 0
        for element, signal in gold_slices(pieces[0][0], width, gold, inner):
            commands.append(f"cd gold; connect -set {port}[{low + element - 1}:{low}] {signal}; cd ..")
            low += element

    # Only the ports are matched by name. Each register bit is proved from
    # the shared cone of the others. The constant-address read muxes of the
    # old arrays are folded, so that cells of both copies read the same nets
    # and opt_merge joins them. A miter over two copies of a multiplier does
    # not finish.
    commands += ["cd gold; opt_expr; opt_clean; cd ..",
                 "cd gate; opt_expr; opt_clean; cd ..",
                 "rename -hide gold/w:* gold/x:* %d",
                 "rename -hide gate/w:* gate/x:* %d",
                 "equiv_make gold gate equiv",
                 "hierarchy -top equiv",
                 "opt_merge",
                 "equiv_simple -seq 2",
                 "equiv_induct -seq 1",
                 "equiv_status -assert"]
    (out / "proof.ys").write_text("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-l", str(out / "proof.log"), "-s", str(out / "proof.ys")],
                            capture_output=True, text=True)
    passed = result.returncode == 0 and "Equivalence successfully proven!" in result.stdout
    label = " ".join([module] + [f"{name}={value}" for name, value in parameters.items()])
    print(f"{label}: {len(pairs)} registers, {'proved equal' if passed else 'NOT proved'}")
    return passed


parser = argparse.ArgumentParser()
parser.add_argument("modules", nargs="+")
parser.add_argument("--before", default="dc84daa", help="revision of the RTL before the recoding")
parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/array_recode_equiv"))
arguments = parser.parse_args()
results = []
for module in arguments.modules:
    for parameters in PARAMETERS.get(module, [{}]):
        folder = "_".join([module] + [f"{name}{value}" for name, value in parameters.items()])
        results.append(prove(module, parameters, arguments.before, arguments.out / folder))
sys.exit(0 if all(results) else 1)
