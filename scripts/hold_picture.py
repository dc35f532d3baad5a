import struct
import sys
import zlib

from openroad import Design, Tech

database, classes_path, picture = sys.argv[1:4]
width = 880

# the technology must outlive the design, or reading the database crashes
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1

colors = {
    "register file": (214, 39, 40),
    "scan": (31, 119, 180),
    "port": (44, 160, 44),
    "other": (255, 127, 14),
}


def group_of(hold_class):
    if hold_class.startswith("fakeregfile"):
        return "register file"
    if hold_class == "scan SI":
        return "scan"
    if hold_class == "D from input port":
        return "port"
    return "other"


groups = {}
with open(classes_path) as handle:
    for line in handle:
        if line.startswith("#") or line.startswith("name\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 5:
            sys.exit(f"{classes_path}: unreadable line: {line.strip()}")
        groups[fields[0]] = group_of(fields[4])
if not groups:
    sys.exit(f"{classes_path} lists no hold buffer")

pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def fill(x1, y1, x2, y2, color):
    for y in range(max(y1, 0), min(y2, height - 1) + 1):
        row = pixels[y]
        for x in range(max(x1, 0), min(x2, width - 1) + 1):
            row[3 * x:3 * x + 3] = bytes(color)


def to_pixels(box):
    return (int((box.xMin() - die.xMin()) * scale), height - 1 - int((box.yMax() - die.yMin()) * scale),
            int((box.xMax() - die.xMin()) * scale), height - 1 - int((box.yMin() - die.yMin()) * scale))


for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(*to_pixels(inst.getBBox()), (215, 215, 215))

found = 0
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    if name not in groups:
        continue
    found += 1
    x1, y1, x2, y2 = to_pixels(inst.getBBox())
    fill(x1, y1, x1 + 1, y1 + 1, colors[groups[name]])
if found != len(groups):
    sys.exit(f"{len(groups) - found} of {len(groups)} listed hold buffers are not in {database}")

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
print(f"{found} hold buffers drawn into {picture}: " +
      ", ".join(f"{group} {sum(1 for g in groups.values() if g == group)}" for group in colors))
