import argparse
import os
import pathlib
import random
import subprocess
import sys

sys.path.insert(0, "model")
sys.path.insert(0, "tests/lockstep")

from peace_lpe_model import BINS, CAPTURE_WORDS, LANES, SYMBOLS, ClkDomain, Config, Word
from lockstep import NEWEST_DESIGN, copy_design, load_design

# A lane fed a constant power sum 8N approaches N from below, and the floor
# of the step stops it within 2^k - 1 units of 2^-16 under N. Its integer
# part stays at N - 1 while bit k + 1 of the mean is 1, which is the bit the
# shifter's level 3 carries to bit 1 of m >> k for k below 8.
MEAN_SHIFT = 4
LEVEL = 100
AGGRESSOR = 7
VICTIM = 0
ENGINE = 0
VICTIM_WORDS = (40, 88)
PREFIX_WORDS = 1000
RUN_SECONDS = 600

parser = argparse.ArgumentParser()
parser.add_argument("work")
parser.add_argument("--design", default=os.environ.get("LOCKSTEP_DESIGN", NEWEST_DESIGN))
parser.add_argument("--patch", help="a patch against rtl/, applied to a copy of the design list's files")
arguments = parser.parse_args()

work = pathlib.Path(arguments.work)
cases = work / "cases"
cases.mkdir(parents=True, exist_ok=True)
random_words = random.Random(22)


def aggressor_powers():
    offsets = []
    for _ in range(SYMBOLS // 2):
        offset = random_words.randint(0, 20)
        offsets += [offset, -offset]
    random_words.shuffle(offsets)
    return [LEVEL + offset for offset in offsets]


def phase():
    return random_words.choice([value for value in range(-31, 32) if value != 0])


# words
filler = Word([[LEVEL] * SYMBOLS for _ in range(LANES)], [[0] * SYMBOLS for _ in range(LANES)])
capture = []
for _ in range(CAPTURE_WORDS):
    power = [[random_words.randint(0, 255) for _ in range(SYMBOLS)] for _ in range(LANES)]
    power[AGGRESSOR] = aggressor_powers()
    capture.append(Word(power, [[phase() for _ in range(SYMBOLS)] for _ in range(LANES)]))

# reference model
reference = ClkDomain(5)
means = []
for cycle in range(PREFIX_WORDS):
    reference.step(cycle, True, False, filler)
    means.append(reference.means[AGGRESSOR])
settled = next(n for n in range(PREFIX_WORDS) if all(mean == means[-1] for mean in means[n:]))
mean = means[-1]
if settled > PREFIX_WORDS // 2 or mean >> 16 != LEVEL - 1 or not (mean >> (MEAN_SHIFT + 1)) & 1:
    sys.exit(f"FAIL  mean_shift   lane {AGGRESSOR}'s mean settles at {mean:06x} after {settled} words, "
             f"not below {LEVEL} with bit {MEAN_SHIFT + 1} set")

config = Config(engines=5, windows=1, victim_words=VICTIM_WORDS, mean_shift=MEAN_SHIFT)
config.pairs[ENGINE] = (AGGRESSOR, VICTIM)
reference.start(config)
for index, word in enumerate(capture):
    reference.step(PREFIX_WORDS + index, True, index == 0, word)
if reference.state != "final_sweep" or reference.means[AGGRESSOR] != mean:
    sys.exit(f"FAIL  mean_shift   the model's capture ended in {reference.state} with lane {AGGRESSOR}'s mean "
             f"{reference.means[AGGRESSOR]:06x}")

(cases / "filler.hex").write_text(f"{filler.encode():0224x}\n")
(cases / "capture.hex").write_text("".join(f"{word.encode():0224x}\n" for word in capture))
(cases / "bins.hex").write_text("".join(f"{value:08x}\n" for value in reference.bins[ENGINE]))
print(f"lane {AGGRESSOR}'s mean settles at {mean:06x} after {settled} words of power sum {8 * LEVEL}, "
      f"so the capture is reduced by {mean >> 16}", flush=True)

# build
design = load_design(arguments.design)
sources, problem = copy_design(design, work / "sources", patch=arguments.patch)
if problem:
    sys.exit(f"FAIL  mean_shift   {problem}")
timescale = work / "timescale.sv"
timescale.write_text(f"`timescale {design['bench']['timescale']}\n")
simulation = work / "mean_shift.vvp"
command = ["iverilog", "-g2012", *(f"-D{name}" for name in design.get("defines", [])), "-o", str(simulation),
           "-s", "mean_shift_tb", str(timescale), *sources, *sorted(str(path) for path in pathlib.Path("tb/models").glob("*.v")),
           "tests/four_state/ICGx1_ASAP7_75t_R.v", "tests/mean_shift/mean_shift_tb.sv"]
compiled = subprocess.run(command, capture_output=True, text=True)
(work / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    sys.exit(f"FAIL  mean_shift   compilation failed, see {work}/compile.log")

# run
plusargs = [f"+cases={cases}", f"+period_ns={design['clocks'][0]['period_ns']}", f"+mean_shift={MEAN_SHIFT}",
            f"+engine={ENGINE}", f"+engine_pair={AGGRESSOR | VICTIM << 4:02x}",
            f"+victim_words={VICTIM_WORDS[0] | VICTIM_WORDS[1] << 16:08x}", f"+prefix_words={PREFIX_WORDS}"]
log = work / "run.log"
try:
    finished = subprocess.run(["vvp", "-n", str(simulation), *plusargs], capture_output=True, text=True,
                              timeout=RUN_SECONDS)
    output = finished.stdout + finished.stderr
except subprocess.TimeoutExpired:
    output = f"timed out after {RUN_SECONDS} s\n"
log.write_text(output)
label = f"mean_shift   {arguments.patch or arguments.design}"
verdict = [line for line in output.splitlines() if line.startswith("MEAN-SHIFT ")]
if verdict and verdict[-1].startswith("MEAN-SHIFT PASS") and "MEAN-SHIFT FAIL" not in output:
    print(f"pass  {label}: {verdict[-1].removeprefix('MEAN-SHIFT PASS: ')}")
    sys.exit(0)
reason = verdict[-1].removeprefix("MEAN-SHIFT FAIL: ") if verdict else f"no verdict, see {log}"
print(f"FAIL  {label}: {reason}")
sys.exit(1)
