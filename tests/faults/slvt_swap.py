# ============================================================================
# slvt_swap.py
# Deliberate test bug: half the logic on SLVT
# ============================================================================

# openroad -python tests/faults/slvt_swap.py --odb DB
# Every second LVT logic cell, in database order, takes its SLVT twin, and
# the database is written back in place. About half the logic cells are then
# SLVT, twice the share that the specification allows.

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--every", type=int, default=2)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

swapped, seen = 0, 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE" or not master.getName().endswith("_ASAP7_75t_L") or inst.isDoNotTouch():
        continue
    seen += 1
    twin = db.findMaster(master.getName()[:-1] + "SL")
    if seen % args.every == 0 and twin is not None and inst.swapMaster(twin):
        swapped += 1

if swapped == 0:
    print(f"slvt_swap: no LVT cell swapped in {args.odb}")
    sys.exit(1)
odb.write_db(db, args.odb)
print(f"slvt_swap: {swapped} of {seen} LVT cells swapped to SLVT, {args.odb} written")
