# ============================================================================
# cut_scan_chain.py
# Deliberate test bug: one scan input tied low
# ============================================================================

# openroad -python tests/faults/cut_scan_chain.py --odb DB
# The scan input of one chain flop is moved from its chain onto a new tie-low
# cell, and the database is written back in place. The chain is then cut in
# two, and the flops before the cut no longer reach their scan output.

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--prefix", default="u_forward.")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

# Flop whose scan input comes from another flop


def linked(inst):
    pin = inst.findITerm("SI")
    net = pin.getNet() if pin is not None else None
    if net is None or net.getBTerms():
        return False
    return any(iterm.getMTerm().getName() == "QN" for iterm in net.getITerms())


flops = sorted((inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("SDF")
                and inst.getName().replace("\\", "").startswith(args.prefix) and linked(inst)),
               key=lambda inst: inst.getName())
if not flops:
    print(f"cut_scan_chain: no chained scan flop under {args.prefix} in {args.odb}")
    sys.exit(1)
flop = flops[len(flops) // 2]

# Tie-low cell beside it

tie = odb.dbInst.create(block, db.findMaster("TIELOx1_ASAP7_75t_L"), "fault_scan_tie")
x, y = flop.getLocation()
tie.setLocation(x, y)
tie.setPlacementStatus("PLACED")
tie.findITerm("VDD").connect(block.findNet("VDD"))
tie.findITerm("VSS").connect(block.findNet("VSS"))
low = odb.dbNet.create(block, "fault_scan_tie_net")
tie.findITerm("L").connect(low)

scan_input = flop.findITerm("SI")
scan_input.disconnect()
scan_input.connect(low)

odb.write_db(db, args.odb)
print(f"cut_scan_chain: SI of {flop.getName()} tied low, {args.odb} written")
