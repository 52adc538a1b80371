# ============================================================================
# layout_picture.py
# PNG of a placed or routed database by unit
# ============================================================================

# openroad -exit -python scripts/layout_picture.py --odb DB --png FILE [--width PIXELS]

import argparse
import collections
import os
import struct
import sys
import zlib

import klayout.db as kdb
import odb

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_attribution import UNITS, attribute  # noqa: E402

UNATTRIBUTED = (150, 150, 150)
MACRO = (60, 60, 60)
MACRO_EDGE = (0, 0, 0)
BACKGROUND = (255, 255, 255)
TEXT = (0, 0, 0)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                   + chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

# ----------------------------------------------------------------------------
# Cells and their units
# ----------------------------------------------------------------------------

# Fill, decap and tap cells are left out, so they show as background.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells, label, named, passes = attribute(block)
if not cells:
    sys.exit("layout_picture: no placed cell")
if named == 0:
    sys.exit("layout_picture: no cell carries a unit name")

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

total = len(cells)
count = collections.Counter(label)
legend = [(UNITS[unit][0], UNITS[unit][2], count[unit]) for unit in range(len(UNITS)) if count[unit]]
legend.append(("unattributed", UNATTRIBUTED, count[None]))

print(f"layout_picture: {total} cells, {named} named, attributed in {passes} passes")
for name, _, number in legend:
    print(f"  {name:<14} {number:>7} {100.0 * number / total:6.2f}%")

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

die = block.getDieArea()
scale = args.width / die.dx()
legend_width = 260
width = args.width + legend_width
height = max(1, round(die.dy() * scale))
pixels = bytearray(BACKGROUND * (width * height))


def fill(x0, y0, x1, y1, colour, edge=None):
    for y in range(max(0, y0), min(height - 1, y1) + 1):
        for x in range(max(0, x0), min(width - 1, x1) + 1):
            border = edge is not None and (x in (x0, x1) or y in (y0, y1))
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(edge if border else colour)


def fill_box(box, colour, edge=None):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = min(args.width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = int((die.yMax() - box.yMin()) * scale)
    fill(x0, y0, x1, y1, colour, edge)


# The KLayout default font has capitals only. A larger pixel gives smaller text.
def write_text(x, y, text, pixel=600):
    region = kdb.TextGenerator.default_generator().text(text, 0.001, 10.0)
    box = region.bbox()
    columns = box.right // pixel + 1
    rows = box.height() // pixel + 1
    coverage = region.rasterize(kdb.Point(0, box.bottom), kdb.Vector(pixel, pixel), columns, rows)
    for row, values in enumerate(reversed(coverage)):
        for column, value in enumerate(values):
            share = min(1.0, value / pixel ** 2)
            offset = ((y + row) * width + x + column) * 3
            if share > 0 and x + column < width and y + row < height:
                for channel in range(3):
                    pixels[offset + channel] = round(pixels[offset + channel] * (1 - share) + TEXT[channel] * share)


for inst, unit in zip(cells, label):
    fill_box(inst.getBBox(), UNATTRIBUTED if unit is None else UNITS[unit][2])
for inst in macros:
    fill_box(inst.getBBox(), MACRO, MACRO_EDGE)

# Legend right of the die
x = args.width + 16
y = 16
for name, colour, number in legend:
    fill(x, y, x + 15, y + 15, colour)
    write_text(x + 24, y + 2, f"{name:<13}{100.0 * number / total:6.2f}%")
    y += 26
fill(x, y, x + 15, y + 15, MACRO, MACRO_EDGE)
write_text(x + 24, y + 2, "SRAM macro")
y += 36
write_text(x, y, "Clock tree: unit of its loads", 900)
write_text(x, y + 14, "Fill, decap, taps: not drawn", 900)

write_png(args.png, pixels, width, height)
print(f"layout_picture: {len(macros)} macros, {width} x {height} pixels, {args.png}")
