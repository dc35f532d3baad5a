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


gds = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("CHECK_GDS", "")
if not gds or not os.path.isfile(gds):
    fail("input", "give the GDS as the argument or in CHECK_GDS")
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

# layer numbers from the platform's layer map
layer_map = read_text(os.path.join(platform, "KLayout", "asap7.lyt"))
numbers = dict(re.findall(r"'([\w.]+) : (\d+)/\d+'", layer_map))
if "M7" not in numbers or "DIEAREA" not in numbers:
    fail("input", "the layer map names no M7 or DIEAREA layer")
m7_layer, die_layer = int(numbers["M7"]), int(numbers["DIEAREA"])

# frozen outline, the block's or the one that OUTLINE names
outline_path = os.environ.get("OUTLINE", "flow/outline.tcl")
outline = read_text(outline_path)
match = re.search(r"^set die_area \{([\d. ]+)\}", outline, re.M)
if not match:
    fail("input", f"{outline_path} sets no die_area")
frozen_die = [float(value) for value in match.group(1).split()]

layout = kdb.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail("input", f"cannot read {gds}: {error}")
if len(layout.top_cells()) != 1:
    fail("input", f"{gds} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    units = value / dbu
    if abs(units - round(units)) > 1e-6:
        fail("input", f"{value} um is off the GDS grid of {dbu} um")
    return int(round(units))


# The die's west edge comes from the DIEAREA boundary that the GDS writer
# keeps, and must be the frozen outline's.
die_shapes = kdb.Region()
m7 = kdb.Region()
m7.merged_semantics = False
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == die_layer:
        die_shapes.insert(top.begin_shapes_rec(index))
    elif info.layer == m7_layer:
        m7.insert(top.begin_shapes_rec(index))
if die_shapes.is_empty():
    fail("die", f"{gds} has no DIEAREA boundary on layer {die_layer}")
die = die_shapes.bbox()
die_um = [die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu]
if any(abs(have - want) > dbu / 2 for have, want in zip(die_um, frozen_die)):
    fail("die", f"DIEAREA {die_um} is not the frozen outline {frozen_die}")
print(f"pass  {'die':<16} {die_um[2] - die_um[0]:.3f} x {die_um[3] - die_um[1]:.3f} um, as frozen")

# Track k lies at offset + k * pitch from the west edge, and every third one
# from k = 0 is reserved. A shape must keep the M7 spacing to a wire of
# minimum width on the track.
offset, pitch = to_dbu(offset_um), to_dbu(pitch_um)
keep_out = to_dbu(width_um) // 2 + to_dbu(spacing_um)
zones = kdb.Region()
reserved = 0
center = die.left + offset
while center <= die.right:
    zones.insert(kdb.Box(center - keep_out, die.bottom, center + keep_out, die.top))
    reserved += 1
    center += 3 * pitch

intruders = m7.overlapping(zones)
count = intruders.count()
detail = (f"{reserved} tracks at {offset_um} + 3k x {pitch_um} um, {m7.count()} M7 shapes, "
          f"{count} within {keep_out * dbu:.3f} um of a reserved track")
if count:
    print(f"FAIL  {'reserved-m7':<16} {detail}")
    for polygon in list(intruders.each())[:10]:
        box = polygon.bbox()
        track = 3 * round((box.center().x - die.left - offset) / (3 * pitch))
        print(f"        x {box.left * dbu:.3f} to {box.right * dbu:.3f}, y {box.bottom * dbu:.3f} to {box.top * dbu:.3f} um, "
              f"on track {track}")
    sys.exit(1)
print(f"pass  {'reserved-m7':<16} {detail}")
