import os
import struct
import zlib

import odb

SCALE = 8
COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "sram": (120, 120, 130),
    "register": (40, 90, 190),
    "gate": (230, 120, 20),
    "buffer": (120, 190, 120),
    "logic": (150, 180, 230),
    "tap": (200, 200, 200),
    "pin": (210, 30, 30),
}

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PICTURE_DATABASE"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() * SCALE // units + 1
height = die.dy() * SCALE // units + 1
pixels = [bytearray(COLOURS["background"] * width) for _ in range(height)]


def fill(box, colour, grow=0):
    left = max(0, box.xMin() * SCALE // units - grow)
    right = min(width, box.xMax() * SCALE // units + 1 + grow)
    top = max(0, height - 1 - box.yMax() * SCALE // units - grow)
    bottom = min(height, height - box.yMin() * SCALE // units + grow)
    run = bytes(colour) * (right - left)
    for row in range(top, bottom):
        pixels[row][3 * left:3 * right] = run


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "sram"
    if name.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "register"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    return "logic"


fill(block.getCoreArea(), COLOURS["core"])
for inst in block.getInsts():
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        continue
    fill(inst.getBBox(), COLOURS[kind(inst.getMaster())])
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if term.getSigType() not in ("POWER", "GROUND"):
                fill(box, COLOURS["pin"], grow=2)

rows = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(os.environ["PICTURE_FILE"], "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    for tag, data in (
        (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
        (b"IDAT", zlib.compress(rows, 9)),
        (b"IEND", b""),
    ):
        output.write(struct.pack(">I", len(data)) + tag + data)
        output.write(struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))
