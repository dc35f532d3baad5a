# Adds a 10 um M7 wire of minimum width on the reserved track nearest the die
# centre in a copy of a GDS, so that check_reserved_tracks.py must fail.
import os
import re
import sys

import klayout.db as kdb

source, target = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
with open(os.path.join(platform, "openRoad", "make_tracks.tcl")) as handle:
    offset, pitch = map(float, re.search(r"^make_tracks M7 .*-x_offset ([\d.]+) -x_pitch ([\d.]+)", handle.read(), re.M).groups())

layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
die = kdb.Region(top.begin_shapes_rec(layout.layer(235, 0))).bbox()
dbu = layout.dbu
track = 3 * round((die.center().x - die.left - offset / dbu) / (3 * pitch / dbu))
x = die.left + round((offset + track * pitch) / dbu)
y = die.center().y
half_width = round(0.016 / dbu)
top.shapes(layout.layer(70, 0)).insert(kdb.Box(x - half_width, y, x + half_width, y + round(10.0 / dbu)))
print(f"added an M7 wire on reserved track {track} at x {x * dbu:.3f} um")

os.makedirs(os.path.dirname(target), exist_ok=True)
layout.write(target)
