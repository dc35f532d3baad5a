import re
import sys


def fail(name, detail):
    print(f"FAIL  {name:<16} {detail}")
    sys.exit(1)


GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")


def parse(path):
    """Liberty as nested groups {kind, name, attributes, groups}, read line by
    line as write_timing_model writes it, one statement to a line."""
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    try:
        handle = open(path)
    except OSError as error:
        fail("input", f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if match := GROUP.match(line):
                group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            elif CLOSE.match(line):
                if len(stack) == 1:
                    fail("input", f"{path} line {number} closes a group that was never opened")
                stack.pop()
            elif match := COMPLEX.match(line):
                stack[-1]["attributes"][match.group(1)] = match.group(2).strip()
            elif match := SIMPLE.match(line):
                stack[-1]["attributes"][match.group(1)] = match.group(2).strip().strip('"')
            else:
                fail("input", f"{path} line {number} is not understood: {line.strip()}")
    if len(stack) != 1:
        fail("input", f"{path} ends inside the group {stack[-1]['kind']}")
    return root


def groups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def table(group, kind):
    found = groups(group, kind)
    if len(found) != 1:
        return None
    values = found[0]["attributes"].get("values", "")
    return [float(value) for value in values.strip('"').replace('"', "").split(",") if value.strip()]


def read_model(path, corner):
    root = parse(path)
    libraries = groups(root, "library")
    if len(libraries) != 1:
        fail("input", f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    if library["name"] != f"peace_lpe_{corner}":
        fail(f"library-{corner}", f"{path} is the library {library['name']}, not peace_lpe_{corner}")
    if library["attributes"].get("time_unit") != "1ps":
        fail(f"library-{corner}", f"time unit {library['attributes'].get('time_unit')}, not 1ps")
    cells = groups(library, "cell")
    if [cell["name"] for cell in cells] != ["peace_lpe"]:
        fail(f"library-{corner}", f"cells {[cell['name'] for cell in cells]}, not peace_lpe alone")
    pins = {}
    for group in groups(cells[0], "pin") + [pin for bus in groups(cells[0], "bus") for pin in groups(bus, "pin")]:
        pins[group["name"]] = group
    return library, pins


def arcs(pin, timing_type):
    return {timing["attributes"].get("related_pin", "").strip('"'): timing
            for timing in groups(pin, "timing") if timing["attributes"].get("timing_type") == timing_type}


if len(sys.argv) != 3:
    fail("input", "give the slow and the fast model")

# The functional mode holds scan_en by case analysis, the resets are
# asynchronous and carry a recovery check alone, and the supplies are pins
# only because the writer lists every port.
untimed = {"scan_en", "VDD", "VSS"}
resets = {"rst_n", "presetn"}
clocks = ("clk", "pclk")

models = {}
for corner, path in zip(("slow", "fast"), sys.argv[1:]):
    library, pins = read_model(path, corner)
    missing = [clock for clock in clocks if pins.get(clock, {}).get("attributes", {}).get("clock") != "true"]
    if missing:
        fail(f"library-{corner}", f"no clock pin {' '.join(missing)}")
    for clock in clocks:
        if not (arcs(pins[clock], "min_clock_tree_path") and arcs(pins[clock], "max_clock_tree_path")):
            fail(f"library-{corner}", f"{clock} has no clock tree insertion")
    inputs = [name for name, pin in pins.items() if pin["attributes"].get("direction") == "input"
              and name not in clocks and name not in untimed]
    outputs = [name for name, pin in pins.items() if pin["attributes"].get("direction") == "output"]
    faults = []
    for name in inputs:
        setup, hold = arcs(pins[name], "setup_rising"), arcs(pins[name], "hold_rising")
        if not set(setup) & set(clocks):
            faults.append(f"{name} has no setup check")
        if name not in resets and not set(hold) & set(clocks):
            faults.append(f"{name} has no hold check")
    for name in outputs:
        if not set(arcs(pins[name], "rising_edge")) & set(clocks):
            faults.append(f"{name} has no clock-to-output arc")
    if faults:
        fail(f"library-{corner}", f"{len(faults)} ports untimed, first {'; '.join(faults[:5])}")
    models[corner] = pins
    print(f"pass  {'library-' + corner:<16} {library['name']}, cell peace_lpe, clocks clk and pclk, "
          f"{len(inputs)} inputs with setup checks, {len(outputs)} outputs with clock-to-output arcs")

# The kit's FF cells take about 0.5 to 0.65 of their SS delay, and so do the
# block's clock-to-output arcs and insertion delays. A fast model written in
# a session that also held the slow corner keeps the slow clock latency, and
# its clock-to-output arcs reach 0.7 to 1.0 of the slow ones, so no entry of
# a fast table may exceed 0.8 of the slow one.
fast_limit = 0.8
slow, fast = models["slow"], models["fast"]
compared = 0
ratios = []
faults = []
for name in sorted(slow):
    for timing_type in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path"):
        for related, slow_arc in arcs(slow[name], timing_type).items():
            fast_arc = arcs(fast.get(name, {"groups": []}), timing_type).get(related)
            if fast_arc is None:
                faults.append(f"{name} {timing_type} has no fast arc")
                continue
            for kind in ("cell_rise", "cell_fall"):
                slow_values, fast_values = table(slow_arc, kind), table(fast_arc, kind)
                if not slow_values or not fast_values or len(slow_values) != len(fast_values):
                    faults.append(f"{name} {timing_type} {kind} has no matching tables")
                    continue
                compared += 1
                ratios += [f / s for f, s in zip(fast_values, slow_values) if s > 0]
                worst = max(zip(fast_values, slow_values), key=lambda pair: pair[0] / pair[1] if pair[1] > 0 else float("inf"))
                if worst[1] <= 0 or worst[0] > fast_limit * worst[1]:
                    faults.append(f"{name} {timing_type} {kind} {worst[0]:.1f} ps fast, {worst[1]:.1f} ps slow")
if not compared:
    fail("corners", "no arc to compare")
if faults:
    fail("corners", f"{len(faults)} of {compared} delay tables above {fast_limit} of the slow ones, first {'; '.join(faults[:3])}")
print(f"pass  {'corners':<16} {compared} delay tables, fast over slow {min(ratios):.2f} to {max(ratios):.2f}")
for name in ("irq", "prdata[0]"):
    for related, slow_arc in arcs(slow[name], "rising_edge").items():
        fast_arc = arcs(fast[name], "rising_edge")[related]
        load = groups(slow_arc, "cell_rise")[0]["attributes"].get("index_1", "").strip('"').split(",")[0].strip()
        print(f"        {name} rise from {related} at {float(load):.2f} fF: {table(slow_arc, 'cell_rise')[0]:.1f} ps slow, "
              f"{table(fast_arc, 'cell_rise')[0]:.1f} ps fast")
