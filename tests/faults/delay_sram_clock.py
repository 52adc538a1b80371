# ============================================================================
# delay_sram_clock.py
# Deliberate test bug: late clock at one SRAM
# ============================================================================

# openroad -python tests/faults/delay_sram_clock.py --odb DB
# A chain of buffers is put in front of the clock pin of the flux SRAM, and
# the database is written back in place. Its clock then arrives far later
# than at the registers around it, beyond the 50 ps of the clock report.

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--macro", default="u_flux_ram.u_macro")
parser.add_argument("--buffers", type=int, default=6)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

macro = block.findInst(args.macro)
clock_pin = macro.findITerm("clk") if macro is not None else None
if clock_pin is None or clock_pin.getNet() is None:
    print(f"delay_sram_clock: no connected clock pin on {args.macro} in {args.odb}")
    sys.exit(1)
master = db.findMaster("BUFx2_ASAP7_75t_L")
ground, power = block.findNet("VSS"), block.findNet("VDD")

# Buffer chain at the clock pin

found, x, y = clock_pin.getAvgXY()
if not found:
    box = macro.getBBox()
    x, y = box.xMin(), box.yMin()
net = clock_pin.getNet()
clock_pin.disconnect()
for index in range(args.buffers):
    buffer = odb.dbInst.create(block, master, f"fault_clock_delay_{index}")
    buffer.setLocation(x - (index + 1) * master.getWidth(), y)
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("VDD").connect(power)
    buffer.findITerm("VSS").connect(ground)
    net = odb.dbNet.create(block, f"fault_clock_delay_net_{index}")
    net.setSigType("CLOCK")
    buffer.findITerm("Y").connect(net)
clock_pin.connect(net)

odb.write_db(db, args.odb)
print(f"delay_sram_clock: {args.buffers} x {master.getName()} before {args.macro}/clk, {args.odb} written")
