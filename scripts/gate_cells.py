import os
import re
import sys

KIT_FLAVOURS = ("R", "L", "SL")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
MACRO_MODELS = "tb/models"


def fail(detail):
    print(f"FAIL  gate-cells       {detail}")
    sys.exit(1)


if len(sys.argv) != 3 or not os.path.isfile(sys.argv[1]):
    fail("give the netlist and the file to write")
netlist_path, output_path = sys.argv[1:]

with open(netlist_path) as handle:
    netlist = handle.read()
masters = set()
for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", netlist, re.M):
    if master not in ("module", "input", "output", "wire", "assign"):
        masters.add(master)

# kit models: the kit ships its RVT models only, so the LVT and SLVT cells
# are the same modules under their own names
model_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
primitives, modules = {}, {}
for name in sorted(os.listdir(model_dir)) if os.path.isdir(model_dir) else []:
    if not name.startswith("asap7sc7p5t_"):
        continue
    with open(os.path.join(model_dir, name)) as handle:
        source = handle.read()
    for block in re.findall(r"^primitive\s+\w+.*?^endprimitive", source, re.M | re.S):
        primitives.setdefault(re.match(r"primitive\s+(\w+)", block).group(1), block)
    for block in re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", source, re.M | re.S):
        modules[re.match(r"module\s+(\w+)_ASAP7_75t_R", block).group(1)] = block
if not modules:
    fail(f"no cell models in {model_dir}")

# The netlist has no delays, so a flop clocked through more tree buffers than
# the flop that feeds it could take the value launched at the same edge. Every
# flop output therefore changes 10 ps after its clock edge.
macros = {os.path.splitext(name)[0] for name in os.listdir(MACRO_MODELS)}
library = ["`timescale 1ns/10ps"] + list(primitives.values())
flops = 0
for master in sorted(masters):
    kit = re.match(r"^(\w+)_ASAP7_75t_(\w+)$", master)
    if master in macros:
        continue
    if PHYSICAL_CELLS.match(master):
        library.append(f"module {master};\nendmodule")
        continue
    if not (kit and kit.group(2) in KIT_FLAVOURS and kit.group(1) in modules):
        fail(f"no simulation model for {master}")
    model = re.sub(r"^module\s+\w+", f"module {master}", modules[kit.group(1)], count=1)
    if "altos_dff" in model:
        model, outputs = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.01 (\2, \3);", model, flags=re.M)
        if outputs != 1:
            fail(f"the kit's model of {master} has {outputs} output buffers, expected 1")
        flops += 1
    library.append(model)

with open(output_path, "w") as handle:
    handle.write("\n\n".join(library) + "\n")
print(f"{output_path}: models of {len(masters)} cell masters, {flops} of them flops, macros from {MACRO_MODELS}")
