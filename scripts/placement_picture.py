# Placement picture of one level, cells coloured by kind, macros grey
# openroad -python -exit scripts/placement_picture.py DB.odb OUT.png [PIXELS_PER_UM]
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

database, out_path = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu * scale) + 1
height = int(die.dy() / dbu * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

colours = {"flop": (31, 119, 180), "clock gate": (214, 39, 40), "buffer": (44, 160, 44),
           "logic": (255, 127, 14)}
counts = {kind: 0 for kind in colours}


def kind_of(master_name):
    if master_name.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flop"
    if master_name.startswith("ICG"):
        return "clock gate"
    if master_name.startswith(("BUF", "INV", "HB", "CKINV")):
        return "buffer"
    return "logic"


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) / dbu * scale)
    x1 = int((box.xMax() - die.xMin()) / dbu * scale)
    y0 = int((box.yMin() - die.yMin()) / dbu * scale)
    y1 = int((box.yMax() - die.yMin()) / dbu * scale)
    for y in range(max(0, y0), min(height, y1 + 1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1 + 1)):
            row[3 * x:3 * x + 3] = bytes(colour)


# Macros and partitions first, as grey blocks with a dark edge
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        paint(box, (90, 90, 90))
        inner = odb.Rect(box.xMin() + dbu, box.yMin() + dbu, box.xMax() - dbu, box.yMax() - dbu)
        paint(inner, (200, 200, 200))

# Standard cells by kind, taps and fill left out
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    kind = kind_of(master.getName())
    counts[kind] += 1
    paint(inst.getBBox(), colours[kind])


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(out_path, "wb") as handle:
    handle.write(png)
print(f"wrote {out_path}, {width} x {height} pixels; " +
      ", ".join(f"{kind} {colours[kind]}: {counts[kind]}" for kind in colours))
