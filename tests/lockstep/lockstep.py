import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

PORTS = ["irq", "prdata", "pready", "pslverr", "scan_out"]
RUN_SECONDS = 600

parser = argparse.ArgumentParser()
parser.add_argument("work")
parser.add_argument("patches", nargs="+")
parser.add_argument("--expected", help="patches whose first difference must be a completion shift, and the shift in ns")
parser.add_argument("--jobs", type=int, default=6)
arguments = parser.parse_args()

design = json.loads(pathlib.Path("design.json").read_text())
work = pathlib.Path(arguments.work)
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)

# expected differences
expected = {}
if arguments.expected:
    for line in pathlib.Path(arguments.expected).read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2 or not re.fullmatch(r"-?\d+\.\d{3}", fields[1]):
            sys.exit(f"FAIL  {arguments.expected}: bad line '{line}'")
        expected[fields[0]] = fields[1]


# Both copies are compiled into one simulation, so each gets its own module
# and package names.
def copy_design(folder, prefix, patch=None):
    for source in design["files"]:
        target = folder / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
    if patch:
        applied = subprocess.run(["patch", "-p1", "-F0", "--batch", "--no-backup-if-mismatch", "-d", str(folder)],
                                 stdin=open(patch), capture_output=True, text=True)
        (folder / "patch.log").write_text(applied.stdout + applied.stderr)
        if applied.returncode != 0:
            return None
    texts = {source: (folder / source).read_text() for source in design["files"]}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.MULTILINE))
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    for source, text in texts.items():
        (folder / source).write_text(pattern.sub(prefix + r"\1", text))
    return [str(folder / source) for source in design["files"]]


timescale = work / "timescale.sv"
timescale.write_text(f"`timescale {design['bench']['timescale']}\n")
reference = copy_design(work / "reference", "reference_")
shared = sorted(str(model) for model in pathlib.Path("tb/models").glob("*.v"))
shared += ["tests/four_state/ICGx1_ASAP7_75t_R.v", "tests/lockstep/lockstep_pair.sv"]
shared += design["bench"]["files"]
stimuli = design["bench"]["plusargs"]


def build(patch):
    name = pathlib.Path(patch).stem
    folder = work / name
    mutated = copy_design(folder, "mutated_", patch)
    if mutated is None:
        return name, None, f"{patch} does not apply exactly to rtl/, see {folder}/patch.log"
    simulation = folder / "lockstep.vvp"
    command = ["iverilog", "-g2012", "-o", str(simulation), "-s", design["bench"]["top"], str(timescale)]
    command += reference + mutated + shared
    compiled = subprocess.run(command, capture_output=True, text=True)
    (folder / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        return name, None, f"compilation failed, see {folder}/compile.log"
    return name, simulation, None


def run(name, simulation, stimulus):
    log = simulation.parent / (stimulus.lstrip("+").replace("=", "_") + ".log")
    try:
        finished = subprocess.run(["vvp", "-n", str(simulation), stimulus], capture_output=True, text=True,
                                  timeout=RUN_SECONDS)
        output = finished.stdout + finished.stderr
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\ntimed out after {RUN_SECONDS} s\n"
    log.write_text(output)
    return judge(name, stimulus, output, log)


def judge(name, stimulus, output, log):
    label = f"{name:27s} {stimulus.lstrip('+'):20s}"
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

    shift = re.search(r"^LOCKSTEP first difference at \S+ ns, completion shift (\S+) ns", output, re.MULTILINE)
    if not differing:
        return False, f"FAIL  {label} no longer differs, so the expected completion shift of {expected[name]} ns is gone"
    if not shift or shift.group(1) != expected[name]:
        found = f"a completion shift of {shift.group(1)} ns" if shift else "no completion shift"
        return False, f"FAIL  {label} first difference at {first.group(1)} is {found}, expected {expected[name]} ns"
    if not bench:
        return False, f"FAIL  {label} differs as expected, but the testbench failed the patched copy, see {log}"
    return True, f"pass  {label} completion {expected[name]} ns late at {first.group(1)}, " \
                 f"then {differing} of {cycles} cycles differ, testbench passes"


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
