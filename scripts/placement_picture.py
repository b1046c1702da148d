# Placement picture of one level, cells coloured by kind, macros grey
# openroad -python -exit scripts/placement_picture.py DB.odb OUT.png [PIXELS_PER_UM] [--gates]
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

arguments = [argument for argument in sys.argv[1:] if argument != "--gates"]
gate_view = "--gates" in sys.argv[1:]
database, out_path = arguments[0], arguments[1]
scale = float(arguments[2]) if len(arguments) > 2 else 2.0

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

# Flops behind each clock gate, through the tree buffers after it
def gated_sinks(gate):
    sinks = []
    pending = [gate.findITerm("GCLK").getNet()]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if kind_of(name) == "flop":
                sinks.append(inst)
            elif kind_of(name) == "buffer":
                pending.append(inst.findITerm("Y").getNet())
    return sinks


# Standard cells by kind, taps and fill left out. In the gate view every
# gate's flops take one colour of a cycle, ungated flops and other cells are
# pale, and each gate is a black box with a margin of 1 um.
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
if not gate_view:
    for inst in cells:
        kind = kind_of(inst.getMaster().getName())
        counts[kind] += 1
        paint(inst.getBBox(), colours[kind])
else:
    cycle = [(31, 119, 180), (214, 39, 40), (44, 160, 44), (148, 103, 189), (255, 127, 14),
             (140, 86, 75), (227, 119, 194), (23, 190, 207), (188, 189, 34)]
    gates = [inst for inst in cells if kind_of(inst.getMaster().getName()) == "clock gate"]
    owner = {}
    for index, gate in enumerate(gates):
        for sink in gated_sinks(gate):
            owner[sink.getName()] = cycle[index % len(cycle)]
    colours = {"gated flop": None, "ungated flop": (120, 120, 120), "clock gate": (0, 0, 0),
               "other cell": (225, 225, 225)}
    counts = {kind: 0 for kind in colours}
    for inst in cells:
        kind = kind_of(inst.getMaster().getName())
        if kind == "flop" and inst.getName() in owner:
            counts["gated flop"] += 1
            paint(inst.getBBox(), owner[inst.getName()])
        elif kind == "flop":
            counts["ungated flop"] += 1
            paint(inst.getBBox(), colours["ungated flop"])
        elif kind != "clock gate":
            counts["other cell"] += 1
            paint(inst.getBBox(), colours["other cell"])
    for gate in gates:
        counts["clock gate"] += 1
        box = gate.getBBox()
        paint(odb.Rect(box.xMin() - dbu, box.yMin() - dbu, box.xMax() + dbu, box.yMax() + dbu), (0, 0, 0))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(out_path, "wb") as handle:
    handle.write(png)
print(f"wrote {out_path}, {width} x {height} pixels; " +
      ", ".join(f"{kind} {colours[kind]}: {counts[kind]}" for kind in colours))
