# ============================================================================
# crowd_lane_strip.py
# Deliberate test bug: lane 0 strip overfilled
# ============================================================================

# openroad -python tests/faults/crowd_lane_strip.py --odb DB
# Buffers with no connection are placed in the lane 0 strip, from its north
# end, until they cover a quarter of its box, and the database is written
# back in place. The strip then lies well above the 70% cell density that the
# floorplan check allows. Filling from the north keeps them clear of the mesh
# bank's keep-out at the south end, so that only the density is at fault.

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--region", default="lane_0")
parser.add_argument("--cover", type=float, default=0.25)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

# Strip box

boxes = []
for region in block.getRegions():
    if region.getName() == args.region:
        boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in region.getBoundaries()]
if not boxes:
    found = odb.dbStringProperty.find(block, f"region {args.region}")
    if found is not None:
        values = [int(value) for value in found.getValue().split()]
        boxes = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
if not boxes:
    print(f"crowd_lane_strip: no region {args.region} in {args.odb}")
    sys.exit(1)
x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)

# Added buffers

master = db.findMaster("BUFx16f_ASAP7_75t_L")
if master is None:
    print("crowd_lane_strip: no master BUFx16f_ASAP7_75t_L")
    sys.exit(1)
width, height = master.getWidth(), master.getHeight()
wanted = args.cover * (x1 - x0) * (y1 - y0)
added, x, y = 0, x0, y1 - height
while added * width * height < wanted:
    if x + width > x1:
        x, y = x0, y - height
    if y < y0:
        print("crowd_lane_strip: the strip is full before the cover is reached")
        sys.exit(1)
    inst = odb.dbInst.create(block, master, f"fault_crowd_{added}")
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    added += 1
    x += width

odb.write_db(db, args.odb)
micron = block.getDbUnitsPerMicron()
print(f"crowd_lane_strip: {added} x {master.getName()} placed in {args.region} "
      f"({(x1 - x0) / micron:.1f} x {(y1 - y0) / micron:.1f} um), {args.odb} written")
