import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "peace_lpe"

# The platform's technology gives the layer map. Its LEF paths are relative,
# so the LEFs are named here in full, or the vias would be lost.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = ["asap7_tech_1x_201209.lef"]
lefs += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += ["fakeregfile_64x64.lef", "fakeregfile_128x64.lef"]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(design)

# The cells read from the LEFs are abstracts. They are emptied and filled
# again from the kit's GDS, and stay instances of the top cell.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# The register files have no layout in the kit and stay empty cells.
allowed_empty = re.compile(r"fake.*")
errors = 0
for cell in streamed.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"WARNING cell {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1

streamed.write(gds_path)
print(f"cells {streamed.cells()} top instances {streamed.cell(design).child_instances()} errors {errors}")
sys.exit(1 if errors else 0)
