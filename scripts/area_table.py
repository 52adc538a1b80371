# ============================================================================
# area_table.py
# Cell area of a database by unit and kind
# ============================================================================

# openroad -exit -python scripts/area_table.py --odb DB [--all] [--tsv FILE]

import argparse
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_attribution import UNITS, attribute  # noqa: E402

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

KINDS = ["flip-flops", "adder cells", "other logic", "repair buffers", "hold buffers", "clock tree", "taps"]

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
ADDER = re.compile(r"^(XOR|XNOR|MAJ|FA|HA)")
BUFFER = re.compile(r"^(BUF|HB)")
TAP = ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST")


def drives_clock(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


# Clock gates and every buffer or inverter on a clock net count as the tree,
# including the tree builder's dummy loads (clkload). Hold buffers carry the
# repair's "hold" prefix. Buffers that ABC maps keep its "_N_" names and
# count as logic, and every other buffer came from design or timing repair.
def kind_of(inst):
    master = inst.getMaster().getName()
    name = inst.getName()
    if inst.getMaster().getType() in TAP:
        return "taps"
    if master.startswith("ICG") or name.startswith(("clkbuf", "clkload")) or drives_clock(inst):
        return "clock tree"
    if SEQUENTIAL.match(master):
        return "flip-flops"
    if BUFFER.match(master) and not name.startswith("_"):
        return "hold buffers" if name.startswith("hold") else "repair buffers"
    if ADDER.match(master):
        return "adder cells"
    return "other logic"


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--all", action="store_true", help="count unplaced cells too (synthesised database)")
parser.add_argument("--tsv", help="also write unit, kind, cells and area as tab-separated rows")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

cells, label, named, passes = attribute(block, placed_only=not args.all)
if not cells:
    sys.exit("area_table: no cell")

names = [unit[0] for unit in UNITS] + ["no unit"]
area = collections.defaultdict(float)
count = collections.Counter()


def add(inst, unit_name):
    master = inst.getMaster()
    key = (unit_name, kind_of(inst))
    area[key] += master.getWidth() * master.getHeight() / dbu / dbu
    count[key] += 1


for inst, unit in zip(cells, label):
    add(inst, "no unit" if unit is None else UNITS[unit][0])
for inst in block.getInsts():
    if inst.getMaster().getType() in TAP and (args.all or inst.isPlaced()):
        add(inst, "no unit")

used = [name for name in names if any(count[(name, kind)] for kind in KINDS)]
width = 16
print(f"area_table: {sum(count.values())} cells, {named} named, attributed in {passes} passes, um2")
print(f"{'unit':<14}" + "".join(f"{kind:>{width}}" for kind in KINDS) + f"{'total':>{width}}{'cells':>{width}}")
for name in used + ["total"]:
    members = used if name == "total" else [name]
    row = [sum(area[(unit, kind)] for unit in members) for kind in KINDS]
    cells_in = sum(count[(unit, kind)] for unit in members for kind in KINDS)
    print(f"{name:<14}" + "".join(f"{value:>{width}.1f}" for value in row) + f"{sum(row):>{width}.1f}{cells_in:>{width}}")
total_count = [sum(count[(unit, kind)] for unit in used) for kind in KINDS]
print(f"{'cells':<14}" + "".join(f"{value:>{width}}" for value in total_count))

if args.tsv:
    with open(args.tsv, "w") as file:
        file.write("unit\tkind\tcells\tarea_um2\n")
        for name in used:
            for kind in KINDS:
                if count[(name, kind)]:
                    file.write(f"{name}\t{kind}\t{count[(name, kind)]}\t{area[(name, kind)]:.3f}\n")
