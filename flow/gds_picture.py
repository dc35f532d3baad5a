# Draws the routed GDS into a small PNG for the run records: metal 4 to 7 and the
# macros, without fill, so the lane-select bus and the engine columns show.
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()

colors = {"M4": 0x4060c0, "M5": 0x40a060, "M6": 0xc08030, "M7": 0xa040a0}
layers = {"M4": 40, "M5": 50, "M6": 60, "M7": 70}
layout = view.cellview(index).layout()
keep = {(number, 0) for number in layers.values()}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in keep
    for name, number in layers.items():
        if key == (number, 0):
            node.fill_color = colors[name]
            node.frame_color = colors[name]
            node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.save_image(png, 1000, 500)
