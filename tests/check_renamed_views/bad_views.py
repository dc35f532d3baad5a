import re
import sys

# Plants one fault in a copy of a renamed view: changed_value adds 0.1 ps to
# the first table value of a timing model, kept_name gives an abstract's END
# statement the old name back, and moved_shape moves one shape of the top
# cell of a layout by 0.048 um.
fault, source, target = sys.argv[1:4]

if fault == "moved_shape":
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    shape = next((shape for index in layout.layer_indexes() for shape in top.shapes(index).each()), None)
    if shape is None:
        sys.exit(f"{fault}: the top cell of {source} has no shape")
    before = str(shape)
    shape.transform(kdb.Trans(kdb.Vector(round(0.048 / layout.dbu), 0)))
    print(f"{fault}: moved {before} on layer {layout.get_info(shape.layer)} to {shape}")
    layout.write(target)
    sys.exit(0)

text = open(source).read()
if fault == "changed_value":
    text, count = re.subn(r'^(\s*values\(")([\d.]+)', lambda match: f"{match[1]}{float(match[2]) + 0.1:.5f}", text,
                          count=1, flags=re.M)
elif fault == "kept_name":
    text, count = re.subn(r"^END peace_lpe6$", "END peace_lpe", text, flags=re.M)
else:
    sys.exit(f"unknown fault {fault}")

if count != 1:
    sys.exit(f"{fault}: {source} has {count} lines to change, not one")
with open(target, "w") as handle:
    handle.write(text)
print(f"{fault}: wrote {target}")
