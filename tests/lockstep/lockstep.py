import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

PORTS = ["irq", "prdata", "pready", "pslverr", "scan_out"]
RUN_SECONDS = 600
NEWEST_DESIGN = "designs/peace_lpe_1200mhz.json"
EDGES = ["completion", "irq"]


def load_design(path):
    design = json.loads(pathlib.Path(path).read_text())
    by_name = {}
    for source in design["files"]:
        name = pathlib.PurePosixPath(source).name
        if name in by_name:
            sys.exit(f"FAIL  {path} names two files called {name}, so a patch against rtl/{name} is ambiguous")
        by_name[name] = source
    design["by_name"] = by_name
    design["path"] = path
    return design


# The patches are written against rtl/. A design list may read some of its
# files from elsewhere (release 1.2's list reads five from releases/1.2), so
# each path of a patch is pointed at the file the list uses for that name,
# and a path the list does not name stops the build.
def aim_patch(design, patch):
    lines = []
    targets = []
    for line in pathlib.Path(patch).read_text().splitlines(keepends=True):
        header = re.match(r"(--- a|\+\+\+ b)/(\S+)(.*)", line, re.DOTALL)
        if not header:
            lines.append(line)
            continue
        path = header.group(2)
        name = pathlib.PurePosixPath(path).name
        if not path.startswith("rtl/") or name not in design["by_name"]:
            return None, [], f"{patch} patches {path}, and {design['path']} names no file {name}"
        source = design["by_name"][name]
        if header.group(1) == "--- a":
            targets.append(source)
        lines.append(f"{header.group(1)}/{source}{header.group(3)}")
    if not targets:
        return None, [], f"{patch} names no file"
    return "".join(lines), targets, None


# Both copies are compiled into one simulation, so each gets its own module
# and package names.
def copy_design(design, folder, prefix=None, patch=None):
    for source in design["files"]:
        target = folder / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)

    if patch:
        text, targets, problem = aim_patch(design, patch)
        if problem:
            return None, problem
        (folder / "aimed.patch").write_text(text)
        applied = subprocess.run(["patch", "-p1", "-F0", "--batch", "--no-backup-if-mismatch", "-d", str(folder)],
                                 input=text, capture_output=True, text=True)
        (folder / "patch.log").write_text(applied.stdout + applied.stderr)
        if applied.returncode != 0:
            return None, f"{patch} does not apply exactly to {', '.join(targets)}, see {folder}/patch.log"
        unchanged = [source for source in targets if (folder / source).read_bytes() == pathlib.Path(source).read_bytes()]
        if unchanged:
            return None, f"{patch} leaves {', '.join(unchanged)} as it was"

    texts = {source: (folder / source).read_text() for source in design["files"]}
    if prefix:
        names = set()
        for text in texts.values():
            names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.MULTILINE))
        pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
        for source, text in texts.items():
            (folder / source).write_text(pattern.sub(prefix + r"\1", text))
    return [str(folder / source) for source in design["files"]], None


def read_expected(path):
    expected = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 3 or fields[1] not in EDGES or not re.fullmatch(r"-?\d+\.\d{3}", fields[2]):
            sys.exit(f"FAIL  {path}: bad line '{line}'")
        expected.setdefault(fields[0], []).append((fields[1], fields[2]))
    return expected


def judge(name, stimulus, output, log, expected):
    label = f"{name:27s} {stimulus:20s}"
    summary = re.search(r"^LOCKSTEP cycles (\d+) differing (\d+) " + " ".join(p + r" (\d+)" for p in PORTS), output,
                        re.MULTILINE)
    bench = "BENCH PASS" in output and "BENCH FAIL" not in output
    if not summary:
        return False, f"FAIL  {label} the run did not end with a comparison, see {log}"
    cycles, differing = int(summary.group(1)), int(summary.group(2))
    counts = dict(zip(PORTS, (int(value) for value in summary.groups()[2:])))
    described = ", ".join(f"{port} {counts[port]}" for port in PORTS if counts[port])
    first = re.search(r"^LOCKSTEP difference at (\S+ ns)", output, re.MULTILINE)

    if name not in expected:
        if differing:
            return False, f"FAIL  {label} {differing} of {cycles} cycles differ ({described}), first at {first.group(1)}"
        if not bench:
            return False, f"FAIL  {label} identical, but the testbench failed, see {log}"
        return True, f"pass  {label} identical in {cycles} cycles"

    allowed = " or ".join(f"{edge} {figure} ns late" for edge, figure in expected[name])
    shift = re.search(r"^LOCKSTEP first difference at \S+ ns, (\w+) shift (\S+) ns", output, re.MULTILINE)
    if not differing:
        return False, f"FAIL  {label} no longer differs, so the expected difference ({allowed}) is gone"
    if not shift or (shift.group(1), shift.group(2)) not in expected[name]:
        found = f"{shift.group(1)} {shift.group(2)} ns late" if shift else "not an edge that one copy gives later"
        return False, f"FAIL  {label} first difference at {first.group(1)} is {found}, expected {allowed}"
    if not bench:
        return False, f"FAIL  {label} differs as expected, but the testbench failed the patched copy, see {log}"
    return True, f"pass  {label} {shift.group(1)} {shift.group(2)} ns late at {first.group(1)}, " \
                 f"then {differing} of {cycles} cycles differ, testbench passes"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("patches", nargs="+")
    parser.add_argument("--design", default=os.environ.get("LOCKSTEP_DESIGN", NEWEST_DESIGN),
                        help=f"design list whose files are patched and simulated, by default $LOCKSTEP_DESIGN or "
                             f"{NEWEST_DESIGN}")
    parser.add_argument("--expected", help="patches whose first difference must be a completion or irq edge that the "
                                           "patched copy gives later, with the edge and the shift in ns")
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()

    design = load_design(arguments.design)
    expected = read_expected(arguments.expected) if arguments.expected else {}
    work = pathlib.Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # the bench runs as the sign-off command runs them, with the first clock's period last
    period = design["clocks"][0]["period_ns"]
    stimuli = [stimulus.split() + [f"+period_ns={period}"] for stimulus in design["bench"]["plusargs"]]
    defines = [f"-D{name}" for name in design.get("defines", [])]
    includes = [f"-I{folder}" for folder in design["bench"].get("inc", [])]
    print(f"design {arguments.design}, {len(stimuli)} bench runs at clk {period} ns", flush=True)

    timescale = work / "timescale.sv"
    timescale.write_text(f"`timescale {design['bench']['timescale']}\n")
    reference, problem = copy_design(design, work / "reference", "reference_")
    if problem:
        sys.exit(f"FAIL  reference copy: {problem}")
    shared = sorted(str(model) for model in pathlib.Path("tb/models").glob("*.v"))
    shared += ["tests/four_state/ICGx1_ASAP7_75t_R.v", "tests/lockstep/lockstep_pair.sv"]
    shared += design["bench"]["files"]

    def build(patch):
        name = pathlib.Path(patch).stem
        folder = work / name
        mutated, problem = copy_design(design, folder, "mutated_", patch)
        if problem:
            return name, None, problem
        simulation = folder / "lockstep.vvp"
        command = ["iverilog", "-g2012", *defines, *includes, "-o", str(simulation), "-s", design["bench"]["top"],
                   str(timescale)]
        command += reference + mutated + shared
        compiled = subprocess.run(command, capture_output=True, text=True)
        (folder / "compile.log").write_text(compiled.stdout + compiled.stderr)
        if compiled.returncode != 0:
            return name, None, f"compilation failed, see {folder}/compile.log"
        return name, simulation, None

    def run(name, simulation, stimulus):
        title = stimulus[0].lstrip("+")
        log = simulation.parent / (re.sub(r"[^\w.-]+", "_", title) + ".log")
        try:
            finished = subprocess.run(["vvp", "-n", str(simulation), *stimulus], capture_output=True, text=True,
                                      timeout=RUN_SECONDS)
            output = finished.stdout + finished.stderr
        except subprocess.TimeoutExpired as timeout:
            output = timeout.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            output += f"\ntimed out after {RUN_SECONDS} s\n"
        log.write_text(output)
        return judge(name, title, output, log, expected)

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        builds = list(pool.map(build, arguments.patches))
        runs = {}
        for name, simulation, problem in builds:
            if simulation:
                runs[name] = [pool.submit(run, name, simulation, stimulus) for stimulus in stimuli]

        passed = True
        for name, simulation, problem in builds:
            if problem:
                print(f"FAIL  {name:27s} {problem}")
                passed = False
                continue
            for future in runs[name]:
                verdict, line = future.result()
                passed = passed and verdict
                print(line, flush=True)

    for name in expected:
        if name not in (pathlib.Path(patch).stem for patch in arguments.patches):
            print(f"FAIL  {name:27s} is listed in {arguments.expected} but has no patch")
            passed = False

    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
