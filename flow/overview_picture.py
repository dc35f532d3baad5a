import collections
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
from openroad import Design, Tech

database, picture = sys.argv[1:3]

# the technology must outlive the design, or reading the database crashes
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die_width = block.getDieArea().xMax() / micron
die_height = block.getDieArea().yMax() / micron


def box_um(box):
    return kdb.DBox(box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)


# units of the plan, as the instance names keep them
unit_patterns = [
    ("ingress", re.compile(r"lane\[(\d+)\]\.u_ingress[./]")),
    ("history", re.compile(r"lane\[(\d+)\]\.u_history[./]")),
    ("aligner", re.compile(r"lane\[(\d+)\]\.u_aligner[./]")),
    ("engine", re.compile(r"engine\[(\d+)\]\.u_engine[./]")),
    ("sequencer", re.compile(r"u_sequencer\.()")),
    ("command", re.compile(r"u_command\.()")),
    ("registers", re.compile(r"u_(?:registers|apb_reset|apb_reset_at_once|clk_reset|clk_reset_seen|clk_reset_seen_at_once)\.()")),
]


def unit_of(inst):
    name = inst.getName().replace("\\", "")
    for unit, pattern in unit_patterns:
        match = pattern.match(name)
        if match:
            return unit, int(match.group(1) or 0)
    return None


units = {}
boxes = {}
macros = []
for inst in block.getInsts():
    if inst.isBlock():
        macros.append(inst)
        units[inst.getName()] = unit_of(inst)
    elif inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        units[inst.getName()] = unit_of(inst)
        boxes[inst.getName()] = box_um(inst.getBBox())


def neighbours(inst, downstream):
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if (iterm.isOutputSignal() if downstream else iterm.isInputSignal()):
            for other in net.getITerms():
                if other.getInst().getName() != inst.getName() and \
                        (other.isInputSignal() if downstream else other.isOutputSignal()):
                    found.append(other.getInst().getName())
    return found


# Clock, repair and port buffers and the gates of the flattened control
# modules carry no unit name. Each takes the unit that most of its loads
# belong to, or failing that the unit of its drivers.
unnamed = {name: None for name, unit in units.items() if unit is None}
for inst in block.getInsts():
    if inst.getName() in unnamed:
        unnamed[inst.getName()] = (neighbours(inst, True), neighbours(inst, False))
for direction in (0, 1):
    changed = True
    while changed:
        changed = False
        for name, links in unnamed.items():
            if units[name] is not None:
                continue
            votes = collections.Counter(units[other] for other in links[direction] if units.get(other))
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed = True
left_over = sum(1 for name in unnamed if units[name] is None)
present = {unit[0] if unit else None for unit in units.values()}
missing = [unit for unit, _ in unit_patterns if unit not in present]
if missing:
    sys.exit(f"no cells found for the units {', '.join(missing)}")

interfaces = [
    ("carrier-recovery bus", re.compile(r"cr_(?:valid|power|phase)")),
    ("APB3", re.compile(r"p(?:addr|sel|enable|write|wdata|rdata|ready|slverr)")),
    ("scan", re.compile(r"scan_(?:en|in|out)")),
    ("clocks and resets", re.compile(r"(?:clk|pclk|rst_n|presetn)$")),
    ("frame_mark, irq", re.compile(r"(?:frame_mark|irq)$")),
]
pins = {group: [] for group, _ in interfaces}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    group = next((group for group, pattern in interfaces if pattern.match(bterm.getName())), None)
    if group is None:
        sys.exit(f"port {bterm.getName()} belongs to no interface")
    for bpin in bterm.getBPins():
        pins[group].append(box_um(bpin.getBBox()))

tracks = design.evalTclString("source flow/reserved_tracks.tcl; reserved_m7_tracks [ord::get_db_block]").split()
if len(tracks) < 2 or not all(track.isdigit() for track in tracks):
    sys.exit(f"reserved_m7_tracks gave no track list: {' '.join(tracks[:4])}")
tracks = [int(track) / micron for track in tracks]

# picture space is in microns with the die at the origin
width = 880
pixel = die_width / 800
left = -40 * pixel
top = die_height + 36 * pixel
bottom = -190 * pixel
height = round((top - bottom) / pixel)

drawing = kdb.Layout()
drawing.dbu = 0.001
canvas = drawing.create_cell("overview")
styles = []


def layer(fill, frame=None, dither=0):
    styles.append((fill, fill if frame is None else frame, dither))
    return canvas.shapes(drawing.layer(len(styles), 0))


labels = []


def label(string, x, y, halign=kdb.HAlign.HAlignLeft):
    text = kdb.DText(string, x, y)
    text.halign = halign
    text.valign = kdb.VAlign.VAlignCenter
    labels.append(text)


# cells by unit, alternate lanes and engines in a lighter shade
unit_colors = {
    "ingress": (0x3f73b8, 0x8db2e0),
    "history": (0x23877a, 0x7cc7b8),
    "aligner": (0xd9822b, 0xf2b774),
    "engine": (0xa8436a, 0xdb8eab),
    "sequencer": (0x7d5fb6, None),
    "command": (0xc29b17, None),
    "registers": (0x5f8a1e, None),
    None: (0xa0a0a0, None),
}
unit_names = {"engine": "pair engine", "registers": "APB registers", None: "other"}
regions = collections.defaultdict(kdb.Region)
for name, box in boxes.items():
    regions[units[name]].insert(box.to_itype(drawing.dbu))


def faded(color):
    return sum(round(((color >> shift) & 0xff) * 0.45 + 0xff * 0.55) << shift for shift in (16, 8, 0))


shading = {}
for unit, colors in unit_colors.items():
    shading[unit] = [layer(color) for color in colors if color is not None]
# Closing each unit's cells over the gaps between them gives solid areas
# instead of a speckle of cells and fillers.
closing = round(0.6 / drawing.dbu)
for key, region in regions.items():
    unit, index = key if key else (None, 0)
    area = region.merged().sized(closing).sized(-closing)
    shading[unit][index % len(shading[unit])].insert(area)

macro_layer = layer(0xe8e3d6, 0x404040)
for inst in macros:
    name = inst.getName().replace("\\", "")
    box = box_um(inst.getBBox())
    history = re.match(r"lane\[(\d+)\]\.u_history/bank_(even|odd)\.", name)
    accumulator = re.match(r"engine\[(\d+)\]\.u_engine/u_accumulator\.", name)
    if history:
        tag = f"H{history.group(1)}{history.group(2)[0]}"
    elif accumulator:
        tag = f"A{accumulator.group(1)}"
    else:
        sys.exit(f"macro {name} is neither a history bank nor an accumulator")
    macro_layer.insert(box)
    label(tag, box.center().x, box.center().y, kdb.HAlign.HAlignCenter)

layer(0x000000, 0x000000, 1).insert(kdb.DBox(0, 0, die_width, die_height))

# lane columns above the north edge
columns = collections.defaultdict(kdb.DBox)
for inst in macros:
    match = re.match(r"lane\[(\d+)\]", inst.getName().replace("\\", ""))
    if match:
        columns[int(match.group(1))] += box_um(inst.getBBox())
for lane, column in sorted(columns.items()):
    label(f"lane {lane}", column.center().x, die_height + 24 * pixel, kdb.HAlign.HAlignCenter)

# ports as ticks out of the die edge, at least one pixel wide
pin_colors = {"carrier-recovery bus": 0x1f3b73, "APB3": 0xb02aa6, "scan": 0x1e9e50,
              "clocks and resets": 0xe02020, "frame_mark, irq": 0xff9900}
tick = 9 * pixel
for group, color in pin_colors.items():
    shapes = layer(color)
    for box in pins[group]:
        x = box.center().x
        if box.top >= die_height:
            shapes.insert(kdb.DBox(x - pixel, die_height, x + pixel, die_height + tick))
        else:
            shapes.insert(kdb.DBox(x - pixel, -tick, x + pixel, 0))

# detail of the reserved M7 tracks in the first lane's channel, where the
# history banks face each other
even, odd = (box_um(inst.getBBox()) for inst in sorted(
    (inst for inst in macros if re.match(r"lane\[0\]\.u_history/", inst.getName().replace("\\", ""))),
    key=lambda inst: inst.getBBox().xMin()))
inset = kdb.DBox(520 * pixel, -180 * pixel, 800 * pixel, -30 * pixel)

# The track pitch is drawn as five whole pixels, with every track on a pixel
# column, so that no line fades in the antialiasing.
pitch = tracks[1] - tracks[0]
zoom = 5 * pixel / pitch
window_x = (even.right + odd.left - inset.width() / zoom) / 2
window_x = min(tracks, key=lambda track: abs(track - window_x)) - 2 * pitch / 5
window_y = even.center().y - inset.height() / zoom / 2
window = kdb.DBox(window_x, window_y, window_x + inset.width() / zoom, window_y + inset.height() / zoom)
layer(0x000000, 0x000000, 1).insert(window)

to_inset = kdb.ICplxTrans(zoom, 0, False, kdb.Vector(round((inset.left - zoom * window.left) / drawing.dbu),
                                                      round((inset.bottom - zoom * window.bottom) / drawing.dbu)))
clip = kdb.Region(window.to_itype(drawing.dbu))
faded_layers = {}
for key, region in regions.items():
    unit, index = key if key else (None, 0)
    color = faded(unit_colors[unit][index % 2] or unit_colors[unit][0])
    if color not in faded_layers:
        faded_layers[color] = layer(color)
    faded_layers[color].insert((region & clip).transformed(to_inset))
for box in (even, odd):
    macro_layer.insert((kdb.Region(box.to_itype(drawing.dbu)) & clip).transformed(to_inset))
track_layer = layer(0xd01818)
for x in tracks:
    if window.left < x < window.right:
        column = inset.left + round((x - window.left) / pitch * 5) * pixel
        track_layer.insert(kdb.DBox(column, inset.bottom, column + pixel / 2, inset.top))
layer(0x000000, 0x000000, 1).insert(inset)
label("reserved M7 tracks in the marked box", inset.left, inset.top + 10 * pixel)

# legend
row = 16 * pixel
swatch = 12 * pixel
x, y = 0, -30 * pixel
for unit, colors in unit_colors.items():
    if unit not in present:
        continue
    shapes = shading[unit]
    if len(shapes) == 2:
        shapes[0].insert(kdb.DBox(x, y - swatch / 2, x + swatch / 2, y + swatch / 2))
        shapes[1].insert(kdb.DBox(x + swatch / 2, y - swatch / 2, x + swatch, y + swatch / 2))
    else:
        shapes[0].insert(kdb.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    label(unit_names.get(unit, unit), x + swatch + 6 * pixel, y)
    y -= row
label(f"die {die_width:.3f} x {die_height:.3f} um", x, y - row / 2)

x, y = 200 * pixel, -30 * pixel
for group, color in pin_colors.items():
    shapes = layer(color)
    shapes.insert(kdb.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    label(f"{group} port", x + swatch + 6 * pixel, y)
    y -= row
y -= row / 2
macro_layer.insert(kdb.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
label("register file", x + swatch + 6 * pixel, y)
label("H3e, H3o  history banks of lane 3", x, y - row)
label("A2  accumulator of engine 2", x, y - 2 * row)
y -= 3 * row
track_layer.insert(kdb.DBox(x + 6 * pixel, y - swatch / 2, x + 6.5 * pixel, y + swatch / 2))
label(f"reserved M7 track, {len(tracks):,} in all", x + swatch + 6 * pixel, y)

text_layer = layer(0x000000)
for text in labels:
    text_layer.insert(text)

view = lay.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-color", "#000000"), ("cell-box-visible", "false")]:
    view.set_config(key, value)
view.show_layout(drawing, False)
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    fill, frame, dither = styles[properties.source_layer - 1]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.set_layer_properties(node, properties)
    node.next()
frame = kdb.DBox(left, bottom, left + width * pixel, top)
view.save_image_with_options(picture, width, height, 0, 2, 0, frame, False)
print(f"{len(boxes)} cells, {left_over} of {len(unnamed)} without a unit name left unassigned, {len(macros)} macros, "
      f"{sum(len(group) for group in pins.values())} port pins, {len(tracks)} reserved M7 tracks")
