import struct
import sys
import zlib

from openroad import Design, Tech

database, picture = sys.argv[1:3]
width = 880

# the technology must outlive the design, or reading the database crashes
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1

# SLVT is drawn last, so that the few cells left on it stay visible
colors = {
    "RVT": (190, 190, 190),
    "LVT": (120, 170, 220),
    "SLVT": (214, 39, 40),
}
suffixes = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}

pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def fill(x1, y1, x2, y2, color):
    for y in range(max(y1, 0), min(y2, height - 1) + 1):
        row = pixels[y]
        for x in range(max(x1, 0), min(x2, width - 1) + 1):
            row[3 * x:3 * x + 3] = bytes(color)


def to_pixels(box):
    return (int((box.xMin() - die.xMin()) * scale), height - 1 - int((box.yMax() - die.yMin()) * scale),
            int((box.xMax() - die.xMin()) * scale), height - 1 - int((box.yMin() - die.yMin()) * scale))


flavours = {flavour: [] for flavour in colors}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(*to_pixels(inst.getBBox()), (90, 90, 90))
        continue
    if master.getType() != "CORE":
        continue
    name = master.getName()
    for suffix, flavour in suffixes.items():
        if name.endswith("_ASAP7_75t" + suffix):
            flavours[flavour].append(inst)
            break
    else:
        sys.exit(f"{inst.getName()}: no threshold flavour in {name}")

for flavour, insts in flavours.items():
    for inst in insts:
        x1, y1, x2, y2 = to_pixels(inst.getBBox())
        size = 1 if flavour == "SLVT" else 0
        fill(x1, y1, x1 + size, y1 + size, colors[flavour])

# outline
fill(0, 0, width - 1, 0, (0, 0, 0))
fill(0, height - 1, width - 1, height - 1, (0, 0, 0))
fill(0, 0, 0, height - 1, (0, 0, 0))
fill(width - 1, 0, width - 1, height - 1, (0, 0, 0))

raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"cells drawn into {picture}: " + ", ".join(f"{flavour} {len(insts)}" for flavour, insts in flavours.items()))
