import itertools
import os
import re
import sys


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def verdict(passed, name, detail):
    print(f"{'pass' if passed else 'FAIL'}  {name:<16} {detail}")
    return passed


if len(sys.argv) < 5:
    verdict(False, "input", "give the old name, the new name, the folder of renamed views and the signed-off views")
    sys.exit(1)
old, new, renamed_dir = sys.argv[1:4]
originals = sys.argv[4:]
if not re.fullmatch(r"\w+", old) or not re.fullmatch(r"\w+", new) or old == new:
    verdict(False, "input", f"{old} and {new} are not two names")
    sys.exit(1)

# Each signed-off view OLD* has its renamed copy NEW* in the folder, and the
# folder holds no other view of that name.
pairs = []
for original in originals:
    view = os.path.basename(original)
    if not os.path.isfile(original) or not view.startswith(old):
        verdict(False, "input", f"{original} is no view named {old}")
        sys.exit(1)
    pairs.append((original, os.path.join(renamed_dir, new + view[len(old):])))
expected = {os.path.basename(renamed) for _, renamed in pairs}
present = {name for name in os.listdir(renamed_dir) if name.startswith(new) and os.path.isfile(os.path.join(renamed_dir, name))} \
    if os.path.isdir(renamed_dir) else set()
if present != expected:
    verdict(False, "views", f"{renamed_dir} lacks {sorted(expected - present)} and holds besides {sorted(present - expected)}")
    sys.exit(1)
verdict(True, "views", f"{counted(len(pairs), 'view')} of {old}, each with its renamed copy in {renamed_dir}, and no other view of {new}")

# Text views are compared line by line and, where a line differs, word by
# word. A word that holds a slash is a file path, which names the file that a
# view was written from and stays as it is. In every other word the old name
# counts only as a whole identifier, so peace_lpe_func (the block's own
# constraints) is another name and must not change. A timing model's library
# is also named after the design, with its corner.
identifier = re.compile(rb"(\w+)")
space = re.compile(rb"(\s+)")


def compare_text(original, renamed):
    names = {old.encode(): new.encode()}
    if original.endswith(".lib"):
        for corner in ("slow", "fast"):
            names[f"{old}_{corner}".encode()] = f"{new}_{corner}".encode()
    marker = old.encode()

    def shown(text):
        return repr(text.strip()[:80].decode(errors="replace"))

    changed = 0
    lines = 0
    with open(original, "rb") as first, open(renamed, "rb") as second:
        for number, (line, copy) in enumerate(itertools.zip_longest(first, second), 1):
            if line is None or copy is None:
                return None, f"line {number}: the renamed view has {'more' if line is None else 'fewer'} lines"
            lines += 1
            if line == copy and marker not in line:
                continue
            words, copies = space.split(line), space.split(copy)
            if len(words) != len(copies):
                return None, f"line {number} differs beyond the name: {shown(line)} became {shown(copy)}"
            for word, word_copy in zip(words, copies):
                if b"/" in word:
                    if word != word_copy:
                        return None, f"line {number}: the path {word.decode(errors='replace')} changed"
                    continue
                tokens, token_copies = identifier.split(word), identifier.split(word_copy)
                if len(tokens) != len(token_copies):
                    return None, f"line {number} differs beyond the name: {shown(line)} became {shown(copy)}"
                for token, token_copy in zip(tokens, token_copies):
                    if token in names and token_copy == names[token]:
                        changed += 1
                    elif token in names:
                        return None, f"line {number} still names {token.decode()}: {shown(copy)}"
                    elif token != token_copy:
                        return None, f"line {number} differs beyond the name: {shown(word)} became {shown(word_copy)}"
    return changed, lines


def compare_gds(original, renamed):
    import klayout.db as kdb

    layouts = []
    for path in (original, renamed):
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            return None, f"cannot read {path}: {error}"
        layouts.append(layout)
    first, second = layouts
    tops = [[cell.name for cell in layout.top_cells()] for layout in layouts]
    if tops != [[old], [new]]:
        return None, f"top cells {tops[0]} and {tops[1]}, not {old} and {new}"
    if second.has_cell(old) or first.has_cell(new):
        return None, f"a cell named {old} or {new} besides the top cells"
    for key in ("libname",):
        if first.meta_info_value(key) != second.meta_info_value(key):
            return None, f"{key} {first.meta_info_value(key)} became {second.meta_info_value(key)}"

    # The renamed top cell takes its old name back in memory, and the two
    # layouts must then be equal cell by cell, shape by shape and instance
    # by instance.
    second.rename_cell(second.top_cell().cell_index(), old)
    differences = []
    where = {}
    diff = kdb.LayoutDiff()
    diff.on_begin_cell = lambda cell_a, cell_b: where.update(cell=(cell_a or cell_b).name, layer="")

    def place():
        cell = "the top cell" if where.get("cell") == old else f"cell {where.get('cell')}"
        return cell + where.get("layer", "")

    diff.on_begin_layer = lambda layer, index_a, index_b: where.update(layer=f" on layer {layer}")
    diff.on_dbu_differs = lambda dbu_a, dbu_b: differences.append(f"database unit {dbu_a} and {dbu_b}")
    diff.on_cell_in_a_only = lambda cell: differences.append(f"cell {cell.name} only in the original")
    diff.on_cell_in_b_only = lambda cell: differences.append(f"cell {cell.name} only in the renamed view")
    diff.on_layer_in_a_only = lambda layer: differences.append(f"layer {layer} only in the original")
    diff.on_layer_in_b_only = lambda layer: differences.append(f"layer {layer} only in the renamed view")
    diff.on_layer_name_differs = lambda layer_a, layer_b: differences.append(f"layer {layer_a} named {layer_b}")

    def recorder(kind, label):
        return lambda shape, properties: differences.append(
            f"{kind} {shape} only in the {label}, {place()}")

    for kind in ("instance", "polygon", "box", "path", "text", "edge", "edge_pair"):
        for side, label in (("a", "original"), ("b", "renamed view")):
            setattr(diff, f"on_{kind}_in_{side}_only", recorder(kind, label))
    equal = diff.compare(first, second, kdb.LayoutDiff.Verbose)
    if not equal or differences:
        shown = "; ".join(differences[:4]) if differences else "the layouts differ"
        return None, f"{len(differences)} differences beyond the top cell's name, first {shown}"

    shapes = sum(cell.shapes(index).size() for cell in first.each_cell() for index in first.layer_indexes())
    instances = sum(cell.child_instances() for cell in first.each_cell())
    return 1, f"{first.cells()} cells, {instances} instances and {shapes} shapes equal"


failures = 0
for original, renamed in pairs:
    label = os.path.basename(renamed)
    if original.endswith(".gds"):
        changed, detail = compare_gds(original, renamed)
        if changed is None:
            failures += not verdict(False, "gds", f"{label}: {detail}")
        else:
            verdict(True, "gds", f"{label}: top cell {old} named {new}, {detail}")
        continue
    changed, detail = compare_text(original, renamed)
    if changed is None:
        failures += not verdict(False, "text", f"{label}: {detail}")
    else:
        names = f"{counted(changed, 'name')} changed to {new}" if changed else f"no name of {old} outside file paths"
        verdict(True, "text", f"{label}: {names}, else equal to {os.path.basename(original)} in all {detail} lines")
sys.exit(1 if failures else 0)
