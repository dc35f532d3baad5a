import os
import re
import sys

import klayout.db as kdb


def fail(name, detail):
    print(f"FAIL  {name:<16} {detail}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("input", f"cannot read {path}: {error.strerror}")


lef = sys.argv[1] if len(sys.argv) > 1 else ""
if not lef or not os.path.isfile(lef):
    fail("input", "give the abstract LEF as the argument")
platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

# track definition
tracks = read_text(os.path.join(platform, "openRoad", "make_tracks.tcl"))
match = re.search(r"^make_tracks M7 .*-x_offset ([\d.]+) -x_pitch ([\d.]+)", tracks, re.M)
if not match:
    fail("input", "make_tracks.tcl has no vertical M7 tracks")
offset_um, pitch_um = float(match.group(1)), float(match.group(2))

# width and spacing of M7
tech = read_text(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
match = re.search(r"^LAYER M7\b(.*?)^END M7", tech, re.M | re.S)
width = match and re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(1), re.M)
spacing = match and re.search(r"^\s*SPACING ([\d.]+) ;", match.group(1), re.M)
if not (width and spacing):
    fail("input", "the technology LEF gives no width and spacing for M7")
width_um, spacing_um = float(width.group(1)), float(spacing.group(1))

# The abstract may obstruct the routing layers M1 to M9 and the cut layers V1
# to V9 only. V0 lies inside the cells, and the implant and well layers mean
# nothing to the top's router.
layer_types = dict(re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (\w+) ;", tech, re.M))
obstruction_layers = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 10)]
misnamed = [name for name in obstruction_layers if layer_types.get(name) != ("ROUTING" if name[0] == "M" else "CUT")]
if misnamed:
    fail("input", f"the technology LEF does not define {' '.join(misnamed)} as routing and cut layers")

# frozen outline, the block's or the one that OUTLINE names
outline_path = os.environ.get("OUTLINE", "flow/outline.tcl")
outline = read_text(outline_path)
match = re.search(r"^set die_area \{([\d. ]+)\}", outline, re.M)
if not match:
    fail("input", f"{outline_path} sets no die_area")
frozen_die = [float(value) for value in match.group(1).split()]

# The abstract's M7 shapes, each with the pin or OBS that holds it. Any line
# inside a PORT or OBS other than a layer, a rectangle or a polygon is not
# understood, and the check stops on it.
text = read_text(lef)
units = re.search(r"^\s*DATABASE MICRONS (\d+) ;", text, re.M)
if not units:
    fail("input", f"{lef} gives no database units")
dbu = 1.0 / int(units.group(1))
macros = re.findall(r"^MACRO (\S+)$", text, re.M)
if macros != ["peace_lpe"]:
    fail("input", f"{lef} holds the macros {macros}, not peace_lpe alone")


def to_dbu(value):
    scaled = value / dbu
    if abs(scaled - round(scaled)) > 1e-6:
        fail("input", f"{value} um is off the LEF's grid of {dbu} um")
    return int(round(scaled))


size = None
m7 = kdb.Region()
m7.merged_semantics = False
owners = []
counts = {"pin": 0, "OBS": 0}
obstructed = {}
owner = None
layer = None
in_macro = False
for number, line in enumerate(text.splitlines(), 1):
    words = line.replace(";", " ; ").split()
    if not words:
        continue
    if words[0] == "MACRO":
        in_macro = True
        continue
    if not in_macro:
        continue
    if words[0] == "SIZE":
        if len(words) != 5 or words[2] != "BY":
            fail("input", f"line {number} is an unparsed SIZE: {line.strip()}")
        size = (float(words[1]), float(words[3]))
    elif words[0] == "ORIGIN" and [float(value) for value in words[1:3]] != [0.0, 0.0]:
        fail("input", f"line {number} moves the origin, which this check does not handle: {line.strip()}")
    elif words[0] == "PIN" and owner is None:
        pin = words[1]
    elif words[0] == "PORT":
        owner, layer = f"pin {pin}", None
    elif words[0] == "OBS":
        owner, layer = "OBS", None
    elif words[0] == "END" and owner is not None and len(words) == 1:
        owner = None
    elif owner is not None:
        if words[0] == "LAYER" and len(words) == 3:
            layer = words[1]
            if owner == "OBS":
                obstructed.setdefault(layer, 0)
        elif words[0] in ("RECT", "POLYGON") and words[-1] == ";" and layer is not None:
            try:
                values = [to_dbu(float(value)) for value in words[1:-1]]
            except ValueError:
                fail("input", f"line {number} is not understood: {line.strip()}")
            if len(values) < 4 or len(values) % 2 or (words[0] == "RECT" and len(values) != 4):
                fail("input", f"line {number} is not understood: {line.strip()}")
            if owner == "OBS":
                obstructed[layer] += 1
            if layer != "M7":
                continue
            if words[0] == "RECT":
                shape = kdb.Polygon(kdb.Box(*values))
            else:
                shape = kdb.Polygon([kdb.Point(x, y) for x, y in zip(values[0::2], values[1::2])])
            m7.insert(shape)
            owners.append((shape.bbox(), owner))
            counts["OBS" if owner == "OBS" else "pin"] += 1
        else:
            fail("input", f"line {number} is not understood inside {owner}: {line.strip()}")
    elif words[0] == "END" and len(words) == 2 and words[1] == "peace_lpe":
        in_macro = False

if size is None:
    fail("input", f"{lef} gives peace_lpe no SIZE")
frozen_size = (frozen_die[2] - frozen_die[0], frozen_die[3] - frozen_die[1])
if any(abs(have - want) > dbu / 2 for have, want in zip(size, frozen_size)):
    fail("outline", f"SIZE {size[0]} BY {size[1]} is not the frozen outline's {frozen_size[0]:.3f} by {frozen_size[1]:.3f} um")
print(f"pass  {'outline':<16} {size[0]:.3f} x {size[1]:.3f} um, as frozen")

# The block's M7 straps always reach the abstract, so an abstract without M7
# shapes was written from something else.
if not counts["OBS"]:
    fail("input", f"{lef} has no M7 obstruction, although the block's straps are on M7")

# Track k lies at offset + k * pitch from the west edge, and every third one
# from k = 0 is reserved. A shape must keep the M7 spacing to a wire of
# minimum width on the track.
offset, pitch = to_dbu(offset_um), to_dbu(pitch_um)
keep_out = to_dbu(width_um) // 2 + to_dbu(spacing_um)
width_dbu, height_dbu = to_dbu(size[0]), to_dbu(size[1])
zones = kdb.Region()
reserved = 0
center = offset
while center <= width_dbu:
    zones.insert(kdb.Box(center - keep_out, 0, center + keep_out, height_dbu))
    reserved += 1
    center += 3 * pitch

intruders = m7.overlapping(zones)
count = intruders.count()
detail = (f"{reserved} tracks at {offset_um} + 3k x {pitch_um} um, {counts['OBS']} M7 OBS and {counts['pin']} M7 pin shapes, "
          f"{count} within {keep_out * dbu:.3f} um of a reserved track")
if count:
    print(f"FAIL  {'reserved-m7':<16} {detail}")
    for polygon in list(intruders.each())[:10]:
        box = polygon.bbox()
        track = 3 * round((box.center().x - offset) / (3 * pitch))
        holder = next((name for shape, name in owners if shape == box), "a merged shape")
        print(f"        {holder}: x {box.left * dbu:.3f} to {box.right * dbu:.3f}, y {box.bottom * dbu:.3f} to {box.top * dbu:.3f} um, "
              f"on track {track}")
    sys.exit(1)
print(f"pass  {'reserved-m7':<16} {detail}")

foreign = {name: count for name, count in obstructed.items() if name not in obstruction_layers}
shown = ", ".join(f"{name} ({count})" for name, count in obstructed.items())
if foreign:
    fail("obs-layers", f"obstructions on {', '.join(f'{name} ({count})' for name, count in foreign.items())}, "
         f"which are neither routing layers M1 to M9 nor cut layers V1 to V9")
print(f"pass  {'obs-layers':<16} obstructions on {shown}")
