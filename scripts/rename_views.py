import os
import re
import sys


def fail(detail):
    print(f"FAIL  rename           {detail}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("give the old name, the new name, the view and the file to write")
old, new, source, target = sys.argv[1:]
if not os.path.isfile(source):
    fail(f"no view {source}")
view = os.path.basename(source)
if not view.startswith(old) or os.path.basename(target) != new + view[len(old):]:
    fail(f"{target} is not the renamed file of {view}")
suffix = view[len(old):]


def rename_gds():
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        fail(f"{source} has the top cells {tops}, not {old} alone")
    if layout.has_cell(new):
        fail(f"{source} already holds a cell {new}")
    layout.rename_cell(layout.top_cell().cell_index(), new)
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(target + ".part", options)
    os.replace(target + ".part", target)
    return 1


# The statements that name the design, by view. Every other line is copied
# as it is, so file paths in the headers still name the views that were
# signed off.
statements = {
    ".lef": [rf"^MACRO {old}$", rf"^  FOREIGN {old} ", rf"^END {old}$"],
    "_slow.lib": [rf"^library \({old}_slow\) \{{$", rf'^  cell \("{old}"\) \{{$'],
    "_fast.lib": [rf"^library \({old}_fast\) \{{$", rf'^  cell \("{old}"\) \{{$'],
    ".v": [rf"^module {old} \("],
    ".spef": [rf'^\*DESIGN "{old}"$'],
    "_clock_arrival.txt": [rf"^Clock arrival at the clock pins of the register-file macros of {old}, "],
}
for mode in ("func", "shift"):
    for corner in ("slow", "fast"):
        statements[f"_{mode}_{corner}.sdc"] = []


def rename_text():
    if suffix not in statements:
        fail(f"no renaming rule for {view}")
    patterns = [re.compile(pattern) for pattern in statements[suffix]]
    found = [0] * len(patterns)
    name = re.compile(rf"(?<![\w/]){re.escape(old)}(?=_slow\b|_fast\b|(?!\w))")
    with open(source, "rb") as reader, open(target + ".part", "wb") as writer:
        for line in reader:
            text = line.decode("latin-1")
            for index, pattern in enumerate(patterns):
                if pattern.search(text):
                    found[index] += 1
                    text = name.sub(new, text, count=1)
                    break
            writer.write(text.encode("latin-1"))
    for pattern, seen in zip(statements[suffix], found):
        if seen != 1:
            os.remove(target + ".part")
            fail(f"{view} has {seen} lines matching {pattern}, not one")
    os.replace(target + ".part", target)
    return sum(found)


renamed = rename_gds() if suffix == ".gds" else rename_text()
print(f"renamed {view} to {os.path.basename(target)}, lines naming {old}: {renamed}")
