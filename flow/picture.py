import argparse
import struct
import zlib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("image")
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = args.width / die.dx()
width = args.width
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))

# one colour for each unit, the rest grey
colours = {
    "u_update_sequencer": (70, 150, 70),
    "u_accumulate": (200, 120, 40),
    "u_gradient_port": (230, 180, 60),
    "u_drain_port": (150, 90, 170),
    "u_fill_port": (190, 130, 210),
    "u_weight_port": (110, 170, 210),
    "u_register_file": (200, 60, 60),
    "u_mode_control": (230, 110, 110),
    "u_gradient_banks": (90, 110, 140),
    "u_weight_banks": (90, 110, 140),
    "u_moment_banks": (90, 110, 140),
}
other = (160, 160, 160)
macro = (40, 60, 120)
pin = (220, 0, 0)


def fill(box, colour, outline=False):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if outline and y0 < y < y1 and x0 < x < x1:
                continue
            offset = 3 * (y * width + x)
            pixels[offset:offset + 3] = bytes(colour)


for inst in block.getInsts():
    if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "FIXED"):
        continue
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), macro)
        fill(inst.getBBox(), (255, 255, 255), outline=True)
    else:
        unit = inst.getName().split("/")[0]
        fill(inst.getBBox(), colours.get(unit, other))

# spare groups as black frames
groups = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_g"):
        box = inst.getBBox()
        group = name.split("_")[1]
        x0, y0, x1, y1 = groups.get(group, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        groups[group] = (min(x0, box.xMin()), min(y0, box.yMin()), max(x1, box.xMax()), max(y1, box.yMax()))
margin = int(1 / scale)
for x0, y0, x1, y1 in groups.values():
    fill(odb.Rect(x0 - margin, y0 - margin, x1 + margin, y1 + margin), (0, 0, 0), outline=True)

fill(block.getCoreArea(), (0, 0, 0), outline=True)
fill(die, (0, 0, 0), outline=True)
# pins as ticks a few pixels long, so that they show at this scale
tick = int(4 / scale)
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() not in ("M4", "M5", "M6", "M7"):
                continue
            if box.yMax() == die.yMax():
                fill(odb.Rect(box.xMin(), die.yMax() - tick, box.xMax(), die.yMax()), pin)
            else:
                fill(odb.Rect(die.xMin(), box.yMin(), die.xMin() + tick, box.yMax()), pin)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


rows = b"".join(b"\x00" + bytes(pixels[3 * y * width:3 * (y + 1) * width]) for y in range(height))
with open(args.image, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    image.write(chunk(b"IEND", b""))
