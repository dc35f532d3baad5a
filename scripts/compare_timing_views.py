import collections
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

token = re.compile(
    r'\s*(?:(/\*.*?\*/)'
    r'|([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*);'
    r'|([A-Za-z_]\w*)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;)',
    re.S,
)


def timing_tables(path):
    text = open(path).read()
    tables = {}
    stack = []
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            break
        position = match.end()
        comment, group, argument, close, name, value, complex_name, complex_value = match.groups()
        if comment:
            continue
        if group:
            stack.append((group, argument.strip().strip('"'), {}))
        elif close:
            kind, argument, attributes = stack.pop()
            if kind == "timing":
                pins = [entry[1] for entry in stack if entry[0] == "pin"]
                key = (pins[-1], attributes.get("related_pin", "").strip('"'),
                       attributes.get("timing_type", "").strip('"'))
                for table in TABLES:
                    if table in attributes:
                        values = attributes[table].get("values", "")
                        tables[key + (table,)] = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]
            elif stack and kind in TABLES:
                stack[-1][2][kind] = attributes
        elif name and stack:
            stack[-1][2][name] = value
        elif complex_name and stack:
            stack[-1][2][complex_name] = complex_value
    if position != len(text.rstrip()) and text[position:].strip():
        sys.exit(f"FAIL  {path}: unparsed text at character {position}")
    return tables


# An arc kind is named by its timing type, a port group by the pin's name
# without its index. The change of every table entry counts.
before = timing_tables(sys.argv[1])
after = timing_tables(sys.argv[2])
if set(before) != set(after):
    sys.exit(f"FAIL  arcs differ: {len(set(before) ^ set(after))} arcs in one view only")

changes = collections.defaultdict(list)
for key, values in before.items():
    pin, related, timing_type, table = key
    if not related:
        continue
    kind = "setup" if "setup" in timing_type else "hold" if "hold" in timing_type else "output"
    if kind == "output" and not table.startswith("cell"):
        continue
    group = (kind, re.sub(r"\[\d+\]", "", pin), related)
    changes[group] += [new - old for old, new in zip(values, after[key])]

print(f"{'arc':7s} {'ports':11s} {'from':8s} {'entries':>7s} {'change (ps)':>18s}")
for group in sorted(changes):
    values = changes[group]
    print(f"{group[0]:7s} {group[1]:11s} {group[2]:8s} {len(values):7d} {min(values):+8.2f} {max(values):+8.2f}")
