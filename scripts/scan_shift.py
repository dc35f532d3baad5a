import json
import os
import random
import re
import subprocess
import sys

PATTERN_BITS = 64
KIT_FLAVOURS = ("R", "L", "SL")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def fail(name, detail):
    print(f"FAIL  {name:<16} {detail}")
    sys.exit(1)


def argument(position, variable, default=None):
    if len(sys.argv) > position:
        return sys.argv[position]
    return os.environ.get(variable, default)


def plain(name):
    return name.replace("\\", "").strip()


netlist_path = argument(1, "SCAN_NETLIST")
chains_path = argument(2, "SCAN_CHAINS")
top = argument(3, "SCAN_TOP", "peace_lpe")
work = os.environ.get("SCAN_WORK", "build/checks/scan")
for path in (netlist_path, chains_path):
    if not path or not os.path.isfile(path):
        fail("input", "give the netlist and the chain list as arguments or in SCAN_NETLIST and SCAN_CHAINS")

# chain list, as the scan-stitch stage writes it: a row a flop, in shift
# order from scan_in
chains = {}
with open(chains_path) as handle:
    for number, line in enumerate(handle, 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#") or line == "chain\tdomain\tposition\tinstance":
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail("chain-list", f"{chains_path} line {number} is not 'chain domain position instance': {line}")
        chain, domain, position, instance = int(fields[0]), fields[1], int(fields[2]), plain(fields[3])
        flops = chains.setdefault(chain, {"domain": domain, "flops": []})["flops"]
        if position != len(flops):
            fail("chain-list", f"{chains_path} line {number}: position {position} of chain {chain} follows {len(flops)} flops")
        flops.append(instance)
if not chains:
    fail("chain-list", f"{chains_path} lists no chain")

# netlist: the top module's ports and its cells
with open(netlist_path) as handle:
    text = handle.read()
match = re.search(r"^module\s+" + re.escape(top) + r"\b.*?^endmodule", text, re.M | re.S)
if not match:
    fail("netlist", f"{netlist_path} has no module {top}")
body = match.group(0)
ports = {}
for direction, high, low, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
    for name in names.split(","):
        ports[plain(name)] = (direction, int(high) - int(low) + 1 if high else 1)
cells = {}
for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    cells[plain(name)] = (master, set(re.findall(r"\.(\w+)\s*\(", connections)))
if "scan_in" not in ports or "scan_out" not in ports:
    fail("netlist", f"{top} has no scan_in and scan_out ports")
width = ports["scan_in"][1]
if set(chains) != set(range(width)):
    fail("chain-list", f"{len(chains)} chains listed for {width} scan_in pins")

# Every scan flop of the netlist must be on exactly one chain. A flop that
# passes on its QN inverts, so a chain inverts when it holds an odd number
# of such flops.
placed = {}
for chain, entry in chains.items():
    inversions = 0
    for instance in entry["flops"]:
        if instance not in cells:
            fail("chain-list", f"chain {chain} names {instance}, which is not in {netlist_path}")
        master, pins = cells[instance]
        if not master.startswith("SDF"):
            fail("chain-list", f"chain {chain} names {instance}, a {master} and no scan flop")
        if instance in placed:
            fail("chain-list", f"{instance} is on chains {placed[instance]} and {chain}")
        placed[instance] = chain
        inversions += "QN" in pins
    entry["inverted"] = inversions % 2
unchained = [name for name, (master, pins) in cells.items() if master.startswith("SDF") and name not in placed]
if unchained:
    fail("coverage", f"{len(unchained)} scan flops on no chain, first {unchained[0]}")

# cell models: the kit ships its RVT models only, so the LVT and SLVT cells
# are the same modules under their own names, written under build
os.makedirs(work, exist_ok=True)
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
    fail("models", f"no cell models in {model_dir}")
design = json.load(open(os.environ.get("SCAN_DESIGN", "design.json")))
macro_models = {os.path.splitext(name)[0]: os.path.join("tb", "models", name) for name in os.listdir("tb/models")}
library = ["`timescale 1ns/10ps"] + list(primitives.values())
sources = []
for master in sorted({master for master, pins in cells.values()}):
    kit = re.match(r"^(\w+)_ASAP7_75t_(\w+)$", master)
    if master in macro_models:
        sources.append(macro_models[master])
    elif PHYSICAL_CELLS.match(master):
        library.append(f"module {master};\nendmodule")
    elif kit and kit.group(2) in KIT_FLAVOURS and kit.group(1) in modules:
        library.append(re.sub(r"^module\s+\w+", f"module {master}", modules[kit.group(1)], count=1))
    else:
        fail("models", f"no simulation model for {master}")
with open(os.path.join(work, "cells.v"), "w") as handle:
    handle.write("\n\n".join(library) + "\n")

# bench: both clocks from one shift clock, the resets released, scan_en high
# and every other input low
clocks = {clock["port"] for clock in design["clocks"]}
resets = {reset["port"]: reset["active"] for reset in [design["reset"]] + design.get("more_resets", [])}
connections = []
for port, (direction, bits) in sorted(ports.items()):
    if port == "scan_in":
        value = "scan_in"
    elif port == "scan_out":
        value = "scan_out"
    elif direction == "output":
        value = ""
    elif port in clocks:
        value = "clock"
    elif port == "scan_en":
        value = "1'b1"
    elif port in resets:
        value = "1'b1" if resets[port] == "low" else "1'b0"
    else:
        value = "'0"
    connections.append(f"    .{port} ({value})")
with open(os.path.join(work, "scan_shift_dut.svh"), "w") as handle:
    handle.write(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\n")

longest = max(len(entry["flops"]) for entry in chains.values())
cycles = longest + PATTERN_BITS
generator = random.Random(7)
pattern = [[generator.randint(0, 1) for chain in range(width)] for cycle in range(cycles)]
expected = []
for cycle in range(cycles):
    row = []
    for chain in range(width):
        length = len(chains[chain]["flops"])
        source = cycle + 1 - length
        row.append(str(pattern[source][chain] ^ chains[chain]["inverted"]) if source >= 0 else "x")
    expected.append(row)
for name, rows in (("pattern.mem", [[str(bit) for bit in row] for row in pattern]), ("expected.mem", expected)):
    with open(os.path.join(work, name), "w") as handle:
        handle.writelines("".join(reversed(row)) + "\n" for row in rows)

bench = os.path.abspath("tests/scan_shift/scan_shift_tb.sv")
compiled = os.path.join(work, "scan_shift.vvp")
command = ["iverilog", "-g2012", "-o", compiled, "-s", "scan_shift_tb", "-I", work,
           f"-Pscan_shift_tb.CHAINS={width}", f"-Pscan_shift_tb.CYCLES={cycles}",
           os.path.join(work, "cells.v"), *sources, netlist_path, bench]
build = subprocess.run(command, capture_output=True, text=True)
if build.returncode:
    fail("compile", (build.stdout + build.stderr).strip().splitlines()[-1:])
run = subprocess.run(["vvp", "-n", os.path.abspath(compiled)], cwd=work, capture_output=True, text=True)
results = {int(chain): tuple(map(int, rest)) for chain, *rest in
           re.findall(r"^chain (\d+) checked (\d+) wrong (\d+) complement (\d+) first (-?\d+)$", run.stdout, re.M)}
if run.returncode or set(results) != set(range(width)):
    fail("simulation", f"vvp exit {run.returncode}, results for {len(results)} of {width} chains")

failures = 0
for chain in range(width):
    entry = chains[chain]
    checked, wrong, complement, first = results[chain]
    polarity = "inverted" if entry["inverted"] else "true"
    detail = (f"chain {chain:<3} {entry['domain']:<5} {len(entry['flops'])} flops, {polarity}, "
              f"{checked} bits checked, {wrong} wrong")
    if wrong or checked != cycles - len(entry["flops"]) + 1:
        failures += 1
        cause = ", every bit the complement" if complement == checked else ""
        print(f"FAIL  shift            {detail}, first after edge {first + 1}{cause}")
    else:
        print(f"pass  shift            {detail}")
print(f"{'FAIL' if failures else 'pass'}  scan-shift       {width - failures} of {width} chains shift "
      f"{PATTERN_BITS} bits through at 10 ns, {len(placed)} scan flops")
sys.exit(1 if failures else 0)
