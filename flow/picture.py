import os
import struct
import zlib

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["PSE_PICTURE_DB"])
block = design.getBlock()
die = block.getDieArea()
scale = 1200 / die.dx()
width = 1200
height = int(die.dy() * scale) + 1
pixels = bytearray([255] * (width * height * 3))


def fill(box, color):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = int((box.yMax() - die.yMin()) * scale)
    for y in range(max(0, y0), min(height, y1 + 1)):
        row = (height - 1 - y) * width
        for x in range(max(0, x0), min(width, x1 + 1)):
            pixels[3 * (row + x):3 * (row + x) + 3] = bytes(color)


# blockages over the notch, core rows, cells, macros
for blockage in block.getBlockages():
    fill(blockage.getBBox(), (255, 220, 200))
for row in block.getRows():
    fill(row.getBBox(), (235, 235, 235))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        color = (150, 150, 150)
    else:
        color = (60, 120, 60)
    fill(inst.getBBox(), color)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (40, 60, 170))
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        box = pin.getBBox()
        grown = odb.Rect(box.xMin() - 300, box.yMin() - 300, box.xMax() + 300, box.yMax() + 300)
        fill(grown, (200, 0, 0))

raw = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(os.environ["PSE_PICTURE_PNG"], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
