# Placement picture of the placed database: macros with their pin edges, cells, taps and pins

import os
import struct
import zlib

from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_place.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

scale = 4.0
width = int(die.dx() / dbu * scale) + 1
height = int(die.dy() / dbu * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))

colours = {
    "core": (235, 235, 235), "macro": (150, 150, 160), "pin_edge": (200, 40, 40),
    "cell": (70, 110, 200), "flop": (40, 150, 70), "buffer": (230, 140, 30),
    "tap": (190, 190, 190), "port": (200, 0, 0),
}


def fill(box, colour):
    x0 = max(0, int(box[0] / dbu * scale))
    x1 = min(width - 1, max(x0, int(box[2] / dbu * scale) - 1))
    y0 = max(0, int(box[1] / dbu * scale))
    y1 = min(height - 1, max(y0, int(box[3] / dbu * scale) - 1))
    for y in range(y0, y1 + 1):
        row = (height - 1 - y) * width
        for x in range(x0, x1 + 1):
            pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)


core = block.getCoreArea()
fill((core.xMin(), core.yMin(), core.xMax(), core.yMax()), colours["core"])

edge = int(0.6 * dbu)
for inst in block.getInsts():
    box = inst.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        fill(rect, colours["macro"])
        if inst.getOrient() in ("R0", "MX"):
            fill((rect[0], rect[1], rect[0] + edge, rect[3]), colours["pin_edge"])
        else:
            fill((rect[2] - edge, rect[1], rect[2], rect[3]), colours["pin_edge"])
    elif name.startswith("TAPCELL"):
        fill(rect, colours["tap"])
    elif name.startswith(("SDFH", "DFF")):
        fill(rect, colours["flop"])
    elif name.startswith(("BUF", "HB")):
        fill(rect, colours["buffer"])
    else:
        fill(rect, colours["cell"])

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        grow = int(0.4 * dbu)
        fill((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow), colours["port"])

raw = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(f"{build}/3_place.png", "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"[picture] {build}/3_place.png, {width} x {height} pixels")
