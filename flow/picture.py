import os
import struct
import sys
import zlib
import odb

out = os.environ["FLOW_DIR"]
stage = sys.argv[2] if len(sys.argv) > 2 else "3_place"
db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/{stage}.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = 4.0 / dbu
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\xff\xff\xff" * width * height)


def paint(box, colour):
    left = max(0, int((box.xMin() - die.xMin()) * scale))
    right = min(width, max(left + 1, int((box.xMax() - die.xMin()) * scale)))
    top = max(0, int((die.yMax() - box.yMax()) * scale))
    bottom = min(height, max(top + 1, int((die.yMax() - box.yMin()) * scale)))
    for row in range(top, bottom):
        start = (row * width + left) * 3
        pixels[start:start + (right - left) * 3] = colour * (right - left)


# core, standard cells, memories, pins
paint(block.getCoreArea(), b"\xe8\xe8\xe8")
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    colour = b"\x50\x70\xb0"
    paint(inst.getBBox(), colour)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), b"\xd0\x80\x30")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            box = odb.Rect(shape.xMin() - 100, shape.yMin() - 100, shape.xMax() + 100, shape.yMax() + 100)
            paint(box, b"\x00\x00\x00")

rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(sys.argv[1] if len(sys.argv) > 1 else f"{out}/place.png", "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    file.write(chunk(b"IEND", b""))
