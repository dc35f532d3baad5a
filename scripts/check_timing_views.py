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


def read_block(path, corner):
    """{(kind, port, edge, clock): (derated, underated, load)} from
    scripts/block_arc_timing.tcl, in ps and fF."""
    try:
        handle = open(path)
    except OSError as error:
        fail("input", f"cannot read {path}: {error.strerror}")
    with handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0] != ["corner", corner]:
        fail(f"arcs-{corner}", f"{path} does not begin with 'corner {corner}'")
    found = {}
    for words in lines[1:]:
        kind = words[0]
        if len(words) == 4 and words[3] == "none":
            fail(f"arcs-{corner}", f"the block has no {kind} path at {words[1]} {words[2]} ({path})")
        try:
            if kind in ("setup", "hold") and len(words) == 6:
                found[tuple(words[:4])] = (float(words[4]), float(words[5]), None)
                continue
            if kind == "output" and len(words) == 7:
                found[tuple(words[:4])] = (float(words[4]), float(words[5]), float(words[6]))
                continue
        except ValueError:
            pass
        fail("input", f"{path} has a line that is not understood: {' '.join(words)}")
    return found


def model_value(pin, kind, edge, clock, load):
    timing_type = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}[kind]
    arc = arcs(pin, timing_type).get(clock)
    if arc is None:
        return None
    if kind != "output":
        values = table(arc, f"{edge}_constraint")
        return values[0] if values and len(values) == 1 else None
    found = groups(arc, f"cell_{edge}")
    values = table(arc, f"cell_{edge}")
    if len(found) != 1 or not values:
        return None
    index = [float(value) for value in found[0]["attributes"].get("index_1", "").strip('"').split(",") if value.strip()]
    if len(index) != len(values) or len(index) < 2 or not index[0] <= load <= index[-1]:
        return None
    step = next(number for number in range(1, len(index)) if load <= index[number])
    share = (load - index[step - 1]) / (index[step] - index[step - 1])
    return values[step - 1] + share * (values[step] - values[step - 1])


if len(sys.argv) != 5:
    fail("input", "give the slow and the fast model, then the block's arc timing at the slow and the fast corner")

# The functional mode holds scan_en by case analysis, the resets are
# asynchronous and carry a recovery check alone, and the supplies are pins
# only because the writer lists every port.
untimed = {"scan_en", "VDD", "VSS"}
resets = {"rst_n", "presetn"}
clocks = ("clk", "pclk")

models = {}
for corner, path in zip(("slow", "fast"), sys.argv[1:3]):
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


# The model is compared with the block's own timing of the same paths at the
# same corner, from scripts/block_arc_timing.tcl, on every port but the
# clocks, scan_en and the resets, whose clear arcs to the APB outputs are
# left out as well. write_timing_model sets the constraints' derates aside,
# so the model must match the block timed without them, and the block's
# derated timing shows the margin that the top adds. The setup and hold arcs
# are the same timer's figures of the same paths and agree to the written
# digits. A clock-to-output table holds the output driver's delay at the
# library's loads, read here at the port's load plus the pin's own
# capacitance. It leaves out what the port load adds to the delay of the wire
# between driver and pin, which puts the model up to 1.6 ps below the block
# at either corner.
tolerance = {"setup": 0.05, "hold": 0.05, "output": 2.0}
timing_kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
samples = (("setup", "cr_power[0]"), ("setup", "paddr[0]"), ("output", "irq"), ("output", "prdata[0]"))
for corner, path in zip(("slow", "fast"), sys.argv[3:5]):
    block = read_block(path, corner)
    pins = models[corner]
    label = f"arcs-{corner}"
    faults = []
    expected = set()
    for name, pin in pins.items():
        if name in clocks or name in untimed or name in resets:
            continue
        for timing in groups(pin, "timing"):
            timing_type = timing["attributes"].get("timing_type")
            related = timing["attributes"].get("related_pin", "").strip('"')
            if related in resets:
                continue
            if timing_type not in timing_kinds:
                faults.append(f"{name} has a {timing_type} arc from {related}, which this check does not compare")
                continue
            expected |= {(timing_kinds[timing_type], name, edge, related) for edge in ("rise", "fall")}
    faults += [f"{kind} {name} {edge} from {clock} is not in {path}" for kind, name, edge, clock in sorted(expected - set(block))]
    faults += [f"{kind} {name} {edge} from {clock} has no arc in the model" for kind, name, edge, clock in sorted(set(block) - expected)]

    compared = {}
    rows = []
    for key in sorted(expected & set(block)):
        kind, name, edge, clock = key
        derated, underated, load = block[key]
        if load is not None:
            load += float(pins[name]["attributes"].get("capacitance", "nan"))
        model = model_value(pins[name], kind, edge, clock, load)
        if model is None:
            faults.append(f"{kind} {name} {edge} from {clock} has no model value" + (f" at {load:.2f} fF" if load else ""))
            continue
        if abs(model - underated) > tolerance[kind]:
            faults.append(f"{kind} {name} {edge} from {clock}: model {model:.2f} ps, block {underated:.2f} ps")
        compared.setdefault((kind, name.split("[")[0], clock), []).append((abs(model - underated), derated - model, name, edge))
        if (kind, name) in samples:
            rows.append(f"        {kind:<7}{name + ' ' + edge:<20}{clock:<6}{model:9.2f}{underated:9.2f}{model - underated:+8.2f}"
                        f"{derated:10.2f}{derated - model:+8.2f}")
    if not compared:
        fail(label, f"no arc compared with {path}")

    total = sum(len(found) for found in compared.values())
    if faults:
        print(f"FAIL  {label:<16} {len(faults)} arcs differ from the block's timing or are missing, first {'; '.join(faults[:3])}")
    else:
        print(f"pass  {label:<16} {total} arcs of {len(compared)} port groups match the block timed without derates, "
              f"within {tolerance['setup']} ps on setup and hold and {tolerance['output']} ps on clock-to-output")
    print(f"        {'arc':<7}{'ports':<11}{'clock':<6}{'arcs':>6}{'worst diff':>12}  {'at':<20}derated - model")
    order = {"setup": 0, "hold": 1, "output": 2}
    for kind, bus, clock in sorted(compared, key=lambda group: (order[group[0]], group[2], group[1])):
        found = compared[(kind, bus, clock)]
        worst = max(found)
        margins = [margin for _, margin, _, _ in found]
        print(f"        {kind:<7}{bus:<11}{clock:<6}{len(found):6}{worst[0]:12.3f}  {worst[2] + ' ' + worst[3]:<20}"
              f"{min(margins):+.2f} to {max(margins):+.2f}")
    largest = {kind: max(margin for group, found in compared.items() if group[0] == kind for _, margin, _, _ in found)
               for kind in order if any(group[0] == kind for group in compared)}
    print(f"        largest derated - model: {', '.join(f'{kind} {margin:.2f} ps' for kind, margin in largest.items())}")
    print(f"        {'arc':<7}{'port':<20}{'clock':<6}{'model':>9}{'block':>9}{'diff':>8}{'derated':>10}{'margin':>8}   (ps)")
    print("\n".join(rows))
    if faults:
        sys.exit(1)
