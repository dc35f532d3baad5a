# Draws the patch of an ECO into a small PNG for the run records: the routed
# GDS around the cells that the ECO added, with those cells outlined in red.
import sys

import klayout.db as kdb
import klayout.lay as lay

gds, report, png = sys.argv[1:4]

# new cells and their places, as the edit stage reports them
cells = []
with open(report) as lines:
    for line in lines:
        words = line.split()
        if words and words[0] == "placed":
            cells.append((words[1], float(words[4].strip("(,")), float(words[5].strip(")"))))
if not cells:
    sys.exit(f"{report}: no placed cells")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell

colors = {(19, 0): 0xb0b0b0, (20, 0): 0x4060c0, (30, 0): 0x40a060, (40, 0): 0xc08030}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colors
    if key in colors:
        node.fill_color = colors[key]
        node.frame_color = colors[key]
        node.dither_pattern = 1
    view.set_layer_properties(iterator, node)
    iterator.next()

# The outline takes the cell's row height and a width of 1 um, since the
# report gives the lower left corner only.
marker = layout.layer(900, 0)
for name, x, y in cells:
    top.shapes(marker).insert(kdb.DBox(x, y, x + 1.0, y + 0.27))
properties = lay.LayerPropertiesNode()
properties.source = "900/0"
properties.frame_color = 0xe02020
properties.fill_color = 0xe02020
properties.dither_pattern = 1
properties.width = 2
view.insert_layer(view.end_layers(), properties)

xs = [x for _, x, _ in cells]
ys = [y for _, _, y in cells]
margin = 3.0
view.zoom_box(kdb.DBox(min(xs) - margin, min(ys) - margin, max(xs) + 1.0 + margin, max(ys) + 0.27 + margin))
view.save_image(png, 800, 800)
