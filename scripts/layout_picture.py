# ============================================================================
# layout_picture.py
# PNG of a placed or routed database by unit
# ============================================================================

# openroad -exit -python scripts/layout_picture.py --odb DB --png FILE [--width PIXELS]

import argparse
import re
import struct
import sys
import zlib

import odb

# ----------------------------------------------------------------------------
# Colours by unit
# ----------------------------------------------------------------------------

UNITS = [
    (r"g_lane\[0\]", (66, 133, 244)),
    (r"g_lane\[1\]", (52, 168, 83)),
    (r"g_lane\[2\]", (0, 172, 193)),
    (r"g_lane\[3\]", (124, 179, 66)),
    (r"u_forward", (251, 140, 0)),
    (r"u_divider", (229, 57, 53)),
    (r"u_integrator", (142, 36, 170)),
    (r"u_loader", (121, 85, 72)),
    (r"u_(sequencer|axil_regs|rst_sync|axil_rst_sync)", (255, 214, 0)),
]
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
MACRO_EDGE = (0, 0, 0)
BACKGROUND = (255, 255, 255)


def colour_of(name):
    for pattern, colour in UNITS:
        if re.match(pattern, name):
            return colour
    return OTHER


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                   + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    width = args.width
    height = max(1, round(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, edge=None):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                border = edge is not None and (x in (x0, x1) or y in (y0, y1))
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(edge if border else colour)

    # Cells first, macros on top
    placed = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        fill(inst.getBBox(), colour_of(inst.getName().replace("\\", "")))
        placed += 1
    macros = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO, MACRO_EDGE)
            macros += 1

    if placed == 0:
        sys.exit("layout_picture: no placed cell")
    write_png(args.png, pixels, width, height)
    print(f"layout_picture: {placed} cells, {macros} macros, {width} x {height} pixels")


main()
