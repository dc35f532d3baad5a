import json
import pathlib
import re
import sys

TOP_CLOCK = "pclk"

design_path, output_path = sys.argv[1], sys.argv[2]
design = json.loads(pathlib.Path(design_path).read_text())

# module texts without comments
modules = {}
for source in design["files"]:
    text = re.sub(r"//[^\n]*", "", pathlib.Path(source).read_text())
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
        modules[match.group(1)] = match.group(2)


def closing(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    sys.exit(f"unbalanced parentheses in {design_path}")


def value(expression, parameters):
    python = re.sub(r"\d*'[sS]?[bB]([01_]+)", lambda match: str(int(match.group(1).replace("_", ""), 2)), expression)
    python = re.sub(r"\d*'[sS]?[dD]([0-9_]+)", lambda match: match.group(1).replace("_", ""), python)
    python = re.sub(r"\d*'[sS]?[hH]([0-9a-fA-F_]+)", lambda match: str(int(match.group(1).replace("_", ""), 16)), python)
    python = python.replace("&&", " and ").replace("||", " or ")
    python = re.sub(r"!(?!=)", " not ", python)
    for name in set(re.findall(r"\b[A-Za-z_]\w*\b", python)) - {"and", "or", "not"}:
        if name not in parameters:
            raise ValueError(f"cannot evaluate '{expression.strip()}' in {design_path}, {name} is unknown")
        python = re.sub(r"\b" + name + r"\b", str(parameters[name]), python)
    try:
        return int(eval(python, {"__builtins__": {}}))
    except SyntaxError:
        raise ValueError(f"cannot evaluate '{expression.strip()}' in {design_path}")


# Parameters that cannot be evaluated here (a default set by a define, for
# one) are left out, and only a generate condition that reads one fails.
def known(settings, parameters):
    values = {}
    for name, expression in settings:
        try:
            values[name] = value(expression, {**parameters, **values})
        except ValueError:
            pass
    return values


def defaults(text, overrides):
    settings = re.findall(r"\b(?:parameter|localparam)\s+(?:\w+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^,;)]+)", text)
    parameters = known([(name, expression) for name, expression in settings if name not in overrides], {})
    parameters.update(overrides)
    return parameters


# The labelled generate blocks around a position, outermost first, or None
# when a condition switches one of them off. Conditions are evaluated only
# for the blocks that hold the position.
def scope(text, position, parameters):
    stack = []
    last_condition = {}
    pending = None
    cursor = 0
    tokens = re.compile(r"\bif\s*\(|\bfor\s*\(|\belse\b|\bbegin\b(?:\s*:\s*(\w+))?|\bend\b|;")
    while True:
        token = tokens.search(text, cursor, position)
        if not token:
            break
        cursor = token.end()
        word = token.group(0)
        if word.startswith("if") or word.startswith("for"):
            end = closing(text, token.end() - 1)
            header = text[token.end():end]
            cursor = end + 1
            if word.startswith("for"):
                pending = ("loop", header)
            elif pending and pending[0] == "else":
                pending = ("else if", header)
            else:
                pending = ("if", header)
        elif word == "else":
            pending = ("else", None)
        elif word.startswith("begin"):
            label = token.group(1)
            conditions = []
            if label and pending:
                if pending[0] in ("else", "else if"):
                    conditions.append((False, last_condition.get(len(stack))))
                if pending[0] in ("if", "else if"):
                    conditions.append((True, pending[1]))
                    last_condition[len(stack)] = pending[1]
                if pending[0] == "loop":
                    conditions.append(("loop", pending[1]))
            stack.append((label, conditions, token.start()))
            pending = None
        elif word == "end":
            if stack:
                stack.pop()
        else:
            pending = None
    for label, conditions, _ in stack:
        for wanted, condition in conditions:
            if wanted == "loop":
                raise ValueError(f"generate loop {label} in {design_path} holds {TOP_CLOCK} logic, which needs an index")
            if condition is None or bool(value(condition, parameters)) != wanted:
                return None
    return [(label, start) for label, _, start in stack if label]


# The path of a name assigned at a position: the labels down to the
# innermost generate block that declares it, none for a module-level name.
def declared(text, position, path, name):
    declaration = re.compile(r"\b(?:logic|reg|bit|int|integer|wire)\b[^;]*\b" + name + r"\b[^;]*;")
    for depth in range(len(path), 0, -1):
        if declaration.search(text, path[depth - 1][1], position):
            return "".join(label + "." for label, _ in path[:depth])
    return ""


def blocks(text, clock):
    for match in re.finditer(r"\balways_ff\s*@\s*\(\s*posedge\s+" + clock + r"\b", text):
        position = closing(text, text.index("(", match.start()))
        depth = 0
        for token in re.finditer(r"\b(begin|end)\b|;", text[position + 1:]):
            if token.group(1) == "begin":
                depth += 1
            elif token.group(1) == "end":
                depth -= 1
            if depth == 0:
                yield match.start(), text[position + 1:position + 1 + token.end()]
                break


def instances(text):
    pattern = r"^\s*(" + "|".join(map(re.escape, modules)) + r")\b\s*"
    for match in re.finditer(pattern, text, re.MULTILINE):
        position = match.end()
        overrides = ""
        if text.startswith("#", position):
            opening = text.index("(", position)
            position = closing(text, opening) + 1
            overrides = text[opening:position]
        name = re.match(r"\s*(\w+)\s*\(", text[position:])
        if not name:
            continue
        opening = position + name.end() - 1
        yield match.start(), match.group(1), name.group(1), overrides, text[opening:closing(text, opening) + 1]


# Every flop clocked by the clock, through instances that take it on a
# port, in the generate branches that the parameters switch on.
def flops(module, clock, prefix, overrides):
    names = []
    text = modules[module]
    parameters = defaults(text, overrides)
    for position, block in blocks(text, clock):
        path = scope(text, position, parameters)
        if path is None:
            continue
        for match in re.finditer(r"(?:^|;|\bbegin\b|\belse\b|\))\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=", block, re.MULTILINE):
            name = prefix + declared(text, position, path, match.group(1)) + match.group(1)
            if name not in names:
                names.append(name)
    for position, child, instance, settings, connections in instances(text):
        port = re.search(r"\.(\w+)\s*\(\s*" + clock + r"\s*\)", connections)
        if not port:
            continue
        path = scope(text, position, parameters)
        if path is None:
            continue
        child_parameters = known(re.findall(r"\.(\w+)\s*\(([^()]*)\)", settings), parameters)
        names += flops(child, port.group(1), prefix + "".join(label + "." for label, _ in path) + instance + ".",
                       child_parameters)
    return names


try:
    names = flops(design["top"], TOP_CLOCK, "", {})
except ValueError as error:
    sys.exit(str(error))
if not names:
    sys.exit(f"no flop clocked by {TOP_CLOCK} in {design_path}")
invocations = [f"  `pclk_flop({index}, {name})" for index, name in enumerate(names)]
lines = [f"// the {TOP_CLOCK} flops of {design_path}, written by tests/reset_straddle/pclk_flops.py",
         f"`define pclk_flop_count {len(names)}",
         "`define pclk_flop_list \\",
         " \\\n".join(invocations)]
pathlib.Path(output_path).write_text("\n".join(lines) + "\n")
