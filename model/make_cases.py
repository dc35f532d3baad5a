#!/usr/bin/env python3
import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from peace_lpe_model import (  # noqa: E402
    BINS, CONTROL, INFO, LANES, MARKER_COUNT, MASK32, MEAN_SHIFT, OKAY, RECORD,
    RECORD_MARKERS, SLVERR, STATUS, STATUS_ABORTED, STATUS_BUSY, STATUS_DONE, SYMBOLS, VICTIM_WORDS,
    WINDOW_CYCLES, WINDOWS, Block, Config, Stream, Word, bin_address, engine_pair_address, run_stream)

COMMAND_LINE = "python3 model/make_cases.py"
POOL_SIZE = 1024

OP_BEGIN = 0x01
OP_END = 0x02
OP_NOTE = 0x03
OP_WRITE = 0x10
OP_READ = 0x11
OP_READ_ONE_OF = 0x12
OP_ENTRY = 0x13
OP_STREAM = 0x20
OP_WAIT_STREAM = 0x21
OP_WAIT_IRQ = 0x22
OP_CHECK_IRQ = 0x23
OP_IDLE = 0x24
OP_RESET = 0x30
OP_RESET_DURING = 0x31
OP_SKIP_IF = 0x40
OP_LOOP = 0x41
OP_FIGURE = 0x50
OP_PAIRS_BEGIN = 0x51
OP_WORKLOAD_MARK = 0x52

F_SLVERR = 1 << 0
F_EITHER = 1 << 1
F_COMMAND = 1 << 2
F_CUT_OK = 1 << 3
F_BEFORE_IRQ = 1 << 4
F_EXIT_ON_OKAY = 1 << 5
F_CLK_RESET = 1 << 6
F_RESET_OVERLAP = 1 << 7
F_SAVE = 1 << 8
F_AFTER_RESET = 1 << 9
F_MONOTONIC = 1 << 10
F_RECORD = 1 << 11
F_START_ENTRY = 1 << 12

LOOP_UNTIL_IRQ = 1
LOOP_UNTIL_STREAM_END = 2
LOOP_UNTIL_EXIT = 4

RESET_RST = 1
RESET_PRESETN = 2
RESET_BOTH = 3
RESET_KINDS = {"rst_n": RESET_RST, "presetn": RESET_PRESETN, "both": RESET_BOTH}

COMMAND_START = 0
COMMAND_BIN_READ = 1
COMMAND_DONE_CLEAR = 2
COMMAND_ABORTED_CLEAR = 3

MINIMUM_RESET_PS = 20000

# Reset edges are placed 0.35 ns after a whole ns from a pclk drive point, which
# keeps them clear of every clk and pclk edge of the bench.
RESET_OFFSET_PS = 350

# STATUS.BUSY and DONE reach the pclk side through synchronizers with no stated
# delay after irq, so accesses that depend on them wait this long after irq.
SETTLE_CYCLES = 40

# The model ends a run inside a stream this many cycles after its last sweep
# could have ended. The cases place no reset or BUSY-dependent access near it.
RUN_END_MARGIN = 64

# valid words before the marker in the runs that test the mean's fraction bits
MEAN_LEAD = 4000

RECORD_INVALID = (0, MASK32, 0)
EDGE_BINS = [0, 1, 2, 3, 126, 127, 128, 129, 130, 252, 253, 254, 255]


def make_pool(rng):
    profiles = ["uniform", "high", "low", "middle", "extreme"]
    power = [[[0] * SYMBOLS for _ in range(LANES)] for _ in range(POOL_SIZE)]
    for index in range(POOL_SIZE):
        region = index // 128
        for lane in range(LANES):
            profile = profiles[(lane + region) % len(profiles)]
            for symbol in range(SYMBOLS):
                if profile == "uniform":
                    value = rng.randrange(256)
                elif profile == "high":
                    value = 0 if rng.random() < 0.1 else rng.randint(225, 255)
                elif profile == "low":
                    value = 255 if rng.random() < 0.1 else rng.randint(0, 30)
                elif profile == "middle":
                    value = int(rng.gauss(128, 30))
                else:
                    value = rng.choice([0, 255])
                power[index][lane][symbol] = max(0, min(255, value))

    # phases carry the power of the next lane at a lane-dependent delay, as the
    # cross-phase modulation does, under noise and with the full range used
    symbols = POOL_SIZE * SYMBOLS
    words = []
    for index in range(POOL_SIZE):
        phase = []
        for lane in range(LANES):
            aggressor = (lane + 1) % LANES
            delay = 5 + 11 * lane
            row = []
            for symbol in range(SYMBOLS):
                position = (index * SYMBOLS + symbol - delay) % symbols
                source = power[position // SYMBOLS][aggressor][position % SYMBOLS]
                if rng.random() < 0.05:
                    value = rng.choice([-32, 31])
                else:
                    value = int(round(rng.gauss(0, 9) + (source - 128) / 10.0))
                row.append(max(-32, min(31, value)))
            phase.append(row)
        words.append(Word(power[index], phase))
    return words


def ordered_pairs(rng):
    pairs = [(aggressor, victim) for aggressor in range(LANES) for victim in range(LANES)
             if aggressor != victim]
    rng.shuffle(pairs)
    return pairs


class Case:
    def __init__(self, name, pool, engines, seed, watchdog_us):
        self.name = name
        self.pool = pool
        self.engines = engines
        self.rng = random.Random(seed)
        self.block = Block(engines)
        self.ops = []
        self.entries = []
        self.sections = 0
        self.emit(OP_BEGIN, addr=engines, data=watchdog_us)

    def emit(self, code, flags=0, addr=0, data=0, extra=0, gate=0, comment=None):
        self.ops.append(((code, gate, flags, addr & MASK32, data & MASK32, extra & MASK32), comment))

    def note(self, text):
        self.sections += 1
        self.emit(OP_NOTE, addr=self.sections, comment=f"section {self.sections}: {text}")

    def end(self):
        self.emit(OP_END)

    # register accesses
    def write(self, address, data, expect=None, flags=0, extra=0, gate=0, block=None):
        block = block or self.block
        response, _, command = block.write(address, data)
        if expect is not None:
            assert response == expect, (self.name, hex(address), hex(data), response)
        flags |= (F_SLVERR if response == SLVERR else 0) | (F_COMMAND if command else 0)
        self.emit(OP_WRITE, flags, address, data, extra, gate)
        return response

    def read(self, address, mask=MASK32, expect=None, flags=0, gate=0, block=None):
        block = block or self.block
        response, value, command = block.read(address)
        if expect is not None:
            assert response == expect, (self.name, hex(address), response)
        if response == OKAY:
            assert value is not None, (self.name, "read of an undefined bin", hex(address))
        else:
            value = 0
        flags |= (F_SLVERR if response == SLVERR else 0) | (F_COMMAND if command else 0)
        self.emit(OP_READ, flags, address, value, mask, gate)
        return value

    def read_record(self):
        self.read(RECORD)
        self.read(RECORD_MARKERS)

    def read_one_of(self, address, values, flags=0, extra=0):
        if self.block.decode(address)[0] in ("MARKER_COUNT", "RECORD", "BIN"):
            flags |= F_COMMAND
        self.emit(OP_READ_ONE_OF, flags, address, len(values), extra)
        for value, mask, markers in values:
            marker_field = (1 << 16) if markers is None else (markers & 0xFFFF)
            self.emit(OP_ENTRY, 0, marker_field, value, mask)
        return 1 + len(values)

    def record_choices(self, block=None, invalid_first=True):
        block = block or self.block
        choices = [RECORD_INVALID] if invalid_first else []
        for _, record in block.clk.record_log:
            choices.append((record.value(), MASK32, record.markers))
        return choices

    def configure(self, config):
        self.write(WINDOWS, config.windows, expect=OKAY)
        self.write(VICTIM_WORDS, config.victim_words[0] | (config.victim_words[1] << 16), expect=OKAY)
        self.write(MEAN_SHIFT, config.mean_shift, expect=OKAY)
        for engine, (aggressor, victim) in enumerate(config.pairs):
            self.write(engine_pair_address(engine), aggressor | (victim << 4), expect=OKAY)

    def start(self, flags=0):
        self.write(CONTROL, 1, expect=OKAY, flags=flags)

    def done_clear(self):
        self.write(STATUS, STATUS_DONE, expect=OKAY)
        self.emit(OP_CHECK_IRQ, data=0)

    def check_status(self, expected):
        assert self.block.status() == expected, (self.name, self.block.status(), expected)
        self.read(STATUS)

    # stimulus
    def stream(self, stream, background=False, at_access=False, start_at=None, start_config=None,
               auto_finish=False, block=None):
        first = len(self.entries)
        self.entries.extend(stream.entries)
        self.emit(OP_STREAM, int(background) | (int(at_access) << 1), 0, first, len(stream))
        block = block or self.block
        block.clk.auto_finish = auto_finish
        return run_stream(block, stream, self.pool, start_at, start_config)

    def wait_stream(self):
        self.emit(OP_WAIT_STREAM)

    def wait_irq(self, timeout, slot=None, mark_entry=0, blocks=None):
        self.emit(OP_WAIT_IRQ, 0 if slot is None else 1, slot or 0, timeout, mark_entry)
        for block in blocks or [self.block]:
            if block.clk.state == "final_sweep":
                block.clk.finish_run()
            assert block.clk.done and not block.clk.busy, (self.name, block.clk.state)

    def idle(self, cycles):
        self.emit(OP_IDLE, data=cycles)

    def settle(self):
        self.idle(SETTLE_CYCLES)

    def reset(self, kind, length_ps=MINIMUM_RESET_PS, delay_ps=0, early=False):
        flags = RESET_KINDS[kind] | (int(early) << 2)
        self.emit(OP_RESET, flags, 0, length_ps, delay_ps)
        if kind == "both":
            self.block.reset_both()
        elif kind == "rst_n":
            self.block.reset_clk()
        else:
            self.block.reset_pclk()
        self.block.rst_history = [False, False]

    def reset_during(self, kind, command, delay_ps, address=0, expected=0):
        flags = RESET_KINDS[kind] | (command << 2)
        self.emit(OP_RESET_DURING, flags, address, expected, delay_ps + RESET_OFFSET_PS)
        if kind in ("rst_n", "both"):
            self.block.clk.reset()
        if kind in ("presetn", "both"):
            self.block.reset_pclk()
        self.block.rst_history = [False, False]

    def read_after_reset(self):
        self.emit(OP_READ, F_AFTER_RESET | F_SAVE, STATUS, 0, 0xFFFFFFF8)

    def skip_if(self, count, value, mask, negate=False):
        self.emit(OP_SKIP_IF, int(negate), count, value, mask)

    def loop(self, until, limit, build_body):
        position = len(self.ops)
        build_body()
        self.ops.insert(position, ((OP_LOOP, 0, until, len(self.ops) - position, limit, 0), None))

    def check_bins(self, bins_per_engine, engines=None, gate=0, block=None):
        block = block or self.block
        for engine in engines if engines is not None else range(self.engines):
            if bins_per_engine == "all":
                chosen = range(BINS)
            else:
                chosen = EDGE_BINS[:max(0, bins_per_engine - 2)]
                extra = sorted(self.rng.sample([b for b in range(BINS) if b not in chosen],
                                               bins_per_engine - len(chosen)))
                chosen = sorted(set(chosen) | set(extra))
            for bin_index in chosen:
                self.read(bin_address(engine, bin_index), gate=gate, block=block)

    def random_config(self, windows=None):
        rng = self.rng
        return Config(engines=self.engines,
                      windows=windows if windows is not None else rng.randint(1, 2),
                      victim_words=(rng.randint(16, 111), rng.randint(16, 111)),
                      mean_shift=rng.randint(0, 15),
                      pairs=[(rng.randrange(LANES), rng.randrange(LANES)) for _ in range(self.engines)])

    def pool_base(self):
        return self.rng.randrange(POOL_SIZE)

    # files
    def write_files(self, folder):
        header = f"// generated by {COMMAND_LINE}; do not edit\n"
        with open(os.path.join(folder, f"{self.name}.ops"), "w") as handle:
            handle.write(header)
            for (code, gate, flags, addr, data, extra), comment in self.ops:
                line = f"{code:02x}{gate:02x}{flags:04x}{addr:08x}{data:08x}{extra:08x}"
                handle.write(line + (f" // {comment}\n" if comment else "\n"))
        with open(os.path.join(folder, f"{self.name}.stream"), "w") as handle:
            handle.write(header)
            for valid, mark, index, rst_low, presetn_low in self.entries:
                flags = int(valid) | (int(mark) << 1) | (int(rst_low) << 2) | (int(presetn_low) << 3)
                handle.write(f"{flags:x}{index % POOL_SIZE:03x}\n")


def window_stream(base, lead, windows, tail=120, marks_at_lead=True):
    stream = Stream()
    stream.add(lead, pool_base=base)
    mark = len(stream)
    stream.add(1, mark=marks_at_lead, pool_base=base)
    stream.add(windows * WINDOW_CYCLES + tail, pool_base=base)
    return stream, mark


def simple_run(case, config, lead=8, bins=16):
    case.configure(config)
    case.start()
    stream, mark = window_stream(case.pool_base(), lead, config.windows)
    case.stream(stream)
    case.wait_irq(timeout=1000)
    case.settle()
    if bins:
        case.check_bins(bins)
    return stream, mark


def power_up(case):
    case.note("both resets together at the minimum length from power-up")
    case.reset("both")
    case.emit(OP_CHECK_IRQ, data=0)


# sustained workload

def test_workload(case, pairs):
    power_up(case)
    case.read(INFO)
    case.emit(OP_PAIRS_BEGIN)
    engines = case.engines
    runs = [Config(engines, 1, (40, 90), 4, pairs[0:engines]),
            Config(engines, 3, (17, 110), 6, pairs[engines:2 * engines])]
    for slot, config in enumerate(runs):
        case.note(f"workload run of {config.windows} windows, cr_valid high, every bin read")
        case.configure(config)
        case.start()
        stream, mark = window_stream(case.pool_base(), 24, config.windows, tail=160)
        if slot == 1:
            case.emit(OP_WORKLOAD_MARK, 0)
        case.stream(stream, background=True)
        case.wait_irq(timeout=len(stream) + 800, slot=slot, mark_entry=mark)
        if slot == 1:
            case.emit(OP_WORKLOAD_MARK, 1)
        case.wait_stream()
        case.settle()
        case.check_status(STATUS_DONE)
        case.check_bins("all")
        case.done_clear()
    case.emit(OP_FIGURE, 0, WINDOW_CYCLES, runs[0].windows, runs[1].windows)
    case.emit(OP_FIGURE, 1, case.engines)


# register map, ranges and locks

def test_registers(case):
    power_up(case)
    engines = case.engines

    case.note("reset values")
    case.read(RECORD_MARKERS)
    for address in (INFO, CONTROL, STATUS, WINDOWS, VICTIM_WORDS, MEAN_SHIFT, MARKER_COUNT, RECORD, RECORD_MARKERS):
        case.read(address)
    for engine in range(engines):
        case.read(engine_pair_address(engine))

    case.note("unmapped and misaligned addresses")
    unmapped = [0x0024, 0x0028, 0x003C, engine_pair_address(engines), 0x0060, 0x0100, 0x0FFC,
                bin_address(engines, 0), 0x3000, 0x8000, 0xFFFC, 0x0001, 0x0006, 0x000E, 0x0013,
                bin_address(0, 5) + 2, bin_address(engines - 1, 255) + 1]
    for address in unmapped:
        case.read(address, expect=SLVERR)
        case.write(address, 0xFFFFFFFF, expect=SLVERR)
    case.read(WINDOWS)
    case.read(VICTIM_WORDS)

    case.note("writes to read-only registers send no command")
    for address in (INFO, MARKER_COUNT, RECORD, RECORD_MARKERS, bin_address(0, 0),
                    bin_address(engines - 1, 255)):
        case.write(address, 0x1, expect=SLVERR)
    case.read(MARKER_COUNT)
    case.read(STATUS)

    case.note("CONTROL and STATUS write fields")
    case.write(CONTROL, 0, expect=OKAY)
    for value in (0x2, 0x80000000, 0x3):
        case.write(CONTROL, value, expect=SLVERR)
    case.read(CONTROL)
    case.read(STATUS)
    for value in (0x1, 0x8, 0x10, 0x80000000, 0x3, 0xB):
        case.write(STATUS, value, expect=SLVERR)
    for value in (0x0, 0x4, 0x2, 0x6):
        case.write(STATUS, value, expect=OKAY)
    case.read(STATUS)

    case.note("window count 0, 1, 32767 and out of range")
    for value, response in ((0, SLVERR), (1, OKAY), (32767, OKAY), (32768, SLVERR), (0xFFFFFFFF, SLVERR),
                            (0x80000001, SLVERR), (2, OKAY)):
        case.write(WINDOWS, value, expect=response)
        case.read(WINDOWS)

    case.note("victim words 15, 16, 111, 112 and reserved bits")
    for first, second in ((15, 64), (16, 64), (111, 64), (112, 64), (64, 15), (64, 16), (64, 111),
                          (64, 112), (16, 111), (0, 0), (127, 127)):
        case.write(VICTIM_WORDS, first | (second << 16))
        case.read(VICTIM_WORDS)
    for value in (0x00400040 | 0x80, 0x00400040 | 0x800000, 0x80400040, 0x00400040 | 0x100):
        case.write(VICTIM_WORDS, value, expect=SLVERR)
        case.read(VICTIM_WORDS)

    case.note("mean shift and engine pairs")
    for value in (15, 16, 0, 0x100, 7):
        case.write(MEAN_SHIFT, value)
        case.read(MEAN_SHIFT)
    for value in (0x77, 0x08, 0x80, 0x100, 0x33, 0x80000000):
        case.write(engine_pair_address(0), value)
        case.read(engine_pair_address(0))
    case.write(engine_pair_address(engines - 1), 0x05, expect=OKAY)
    case.read(engine_pair_address(engines - 1))

    case.note("locked registers and commands while BUSY")
    config = Config(engines, 1, (16, 111), 0, [(e % LANES, (e * 3 + 1) % LANES) for e in range(engines)])
    case.configure(config)
    case.start()
    case.check_status(STATUS_BUSY)
    case.read_record()
    case.read(MARKER_COUNT)
    for address, value in ((WINDOWS, 3), (VICTIM_WORDS, 0x00200020), (MEAN_SHIFT, 5),
                           (engine_pair_address(0), 0x12), (engine_pair_address(engines - 1), 0x21),
                           (WINDOWS, 0), (MEAN_SHIFT, 0x10)):
        case.write(address, value, expect=SLVERR)
        case.read(address)
    case.write(CONTROL, 1, expect=SLVERR)
    case.read(bin_address(0, 0), expect=SLVERR)
    case.read(bin_address(engines - 1, 255), expect=SLVERR)
    case.write(STATUS, STATUS_DONE, expect=SLVERR)
    case.write(STATUS, STATUS_ABORTED, expect=OKAY)
    case.check_status(STATUS_BUSY)

    stream, _ = window_stream(case.pool_base(), 5, 1)
    case.stream(stream)
    case.wait_irq(timeout=1000)
    case.settle()

    case.note("START while DONE is set, writes after the run, DONE clear")
    case.check_status(STATUS_DONE)
    case.write(CONTROL, 1, expect=SLVERR)
    case.emit(OP_CHECK_IRQ, data=1)
    case.check_status(STATUS_DONE)
    case.write(STATUS, STATUS_DONE | 0x1, expect=SLVERR)
    case.check_status(STATUS_DONE)
    case.emit(OP_CHECK_IRQ, data=1)
    case.read(MARKER_COUNT)
    case.read(RECORD)
    case.read(RECORD_MARKERS)
    case.check_bins(16)
    for address, value in ((WINDOWS, 3), (MEAN_SHIFT, 5), (engine_pair_address(0), 0x12)):
        case.write(address, value, expect=OKAY)
        case.read(address)
    case.done_clear()
    case.check_status(0)


# windows and victim words against the model

def test_windows(case, pairs):
    power_up(case)
    engines = case.engines
    runs = [
        ("one window, victim words 16 and 111, an engine with aggressor equal to victim",
         Config(engines, 1, (16, 111), 2, [(3, 3)] + pairs[0:engines - 1])),
        ("two windows, victim words 111 and 16, mean shift 15",
         Config(engines, 2, (111, 16), 15, pairs[10:10 + engines])),
        ("one window after two, sweep 0 of window 0 overwrites every bin",
         Config(engines, 1, (77, 23), 0, pairs[20:20 + engines])),
        ("two windows, one victim word for both sweeps",
         Config(engines, 2, (64, 64), 9, pairs[30:30 + engines])),
    ]
    for text, config in runs:
        case.note(text)
        simple_run(case, config, lead=case.rng.randint(3, 40), bins=20)
        case.done_clear()

    # The fraction bits of the mean reach its integer part only after many
    # words at a large shift, so each of these runs starts from a cleared mean
    # and waits MEAN_LEAD valid words for its marker.
    for first_lane in (0, LANES - engines):
        aggressors = [first_lane + e for e in range(engines)]
        case.note(f"mean shift 15 from a cleared mean, {MEAN_LEAD} words before the marker, "
                  f"aggressor lanes {aggressors[0]} to {aggressors[-1]}, every bin read")
        case.reset("rst_n")
        config = Config(engines, 2, (40, 96), 15, [(lane, (lane + 3) % LANES) for lane in aggressors])
        simple_run(case, config, lead=MEAN_LEAD, bins="all")
        case.done_clear()


# capture, markers, gaps and the capture record

def test_capture(case):
    power_up(case)
    engines = case.engines

    case.note("marker with cr_valid low, back-to-back markers, gaps in capture and sweeps, RECORD during the run")
    config = Config(engines, 3, (20, 100), 3, [((e + 2) % LANES, (e + 5) % LANES) for e in range(engines)])
    case.configure(config)
    case.start()
    base = case.pool_base()
    stream = Stream()

    def add(count, **keywords):
        stream.add(count, pool_base=base, **keywords)

    add(10)
    add(1, valid=False, mark=True)
    add(2, valid=False)
    add(27)
    add(2, mark=True)
    add(31)
    add(2, valid=False)
    restart = len(stream)
    add(300 - restart)
    add(11, valid=False)
    add(400 - len(stream))
    add(2, mark=True)
    add(restart + WINDOW_CYCLES - 1 - len(stream))
    add(3, valid=False)
    second = len(stream)
    add(20)
    add(1, mark=True)
    add(second + 127 - len(stream))
    add(1, valid=False)
    second_restart = len(stream)
    add(second_restart + WINDOW_CYCLES + 128 + 700 - len(stream))
    captures = case.stream(stream, background=True)
    assert captures == [13, restart, second, second_restart, second_restart + WINDOW_CYCLES], captures
    records = case.record_choices()
    case.loop(LOOP_UNTIL_IRQ, 400, lambda: case.read_one_of(RECORD, records, F_MONOTONIC | F_RECORD))
    case.wait_irq(timeout=len(stream) + 800)
    case.wait_stream()
    case.settle()
    case.read(RECORD)
    case.read(RECORD_MARKERS)
    case.read(MARKER_COUNT)
    case.check_bins(16)
    case.done_clear()

    for marker in (3, 14):
        case.note(f"marker {marker} cycles into the START access, the record tells which marker started the capture")
        config = Config(engines, 1, (30, 70), 3, case.random_config().pairs)
        case.configure(config)
        stream = Stream()
        base = case.pool_base()
        stream.add(marker, pool_base=base)
        stream.add(1, mark=True, pool_base=base)
        second_marker = 90
        stream.add(second_marker - len(stream), pool_base=base)
        stream.add(1, mark=True, pool_base=base)
        stream.add(128 + 700, pool_base=base)
        first = len(case.entries)
        case.entries.extend(stream.entries)
        case.emit(OP_STREAM, 3, 0, first, len(stream))
        case.emit(OP_WRITE, F_COMMAND | F_START_ENTRY, CONTROL, 1, second_marker)
        seen = copy.deepcopy(case.block)
        missed = copy.deepcopy(case.block)
        run_stream(seen, stream, case.pool, 0, config)
        run_stream(missed, stream, case.pool, marker + 1, config)
        case.wait_irq(timeout=len(stream) + 800, blocks=[seen, missed])
        case.settle()
        choices = [(block.clk.record.value(), MASK32, block.clk.record.markers) for block in (seen, missed)]
        assert choices[0] != choices[1]
        for block in (seen, missed):
            block.pclk.record_markers = block.clk.record.markers
        case.read_one_of(RECORD, choices, F_RECORD | F_START_ENTRY, marker)
        case.check_bins(8, gate=1, block=seen)
        case.check_bins(8, gate=2, block=missed)
        case.block = seen
        case.read(MARKER_COUNT)
        case.done_clear()

    case.note("RECORD invalid after START, frame word 0x000, 0x280, 0x500 over three windows")
    config = Config(engines, 3, (60, 61), 3, case.random_config().pairs)
    case.configure(config)
    case.start()
    case.read_record()
    stream, _ = window_stream(case.pool_base(), 5, 3, tail=700)
    case.stream(stream, background=True)
    records = case.record_choices()
    assert [r[0] & 0xFFFF for r in records[1:]] == [0, 0x280, 0x500], records
    case.loop(LOOP_UNTIL_IRQ, 400, lambda: case.read_one_of(RECORD, records, F_MONOTONIC | F_RECORD))
    case.wait_irq(timeout=len(stream) + 800)
    case.wait_stream()
    case.settle()
    case.read(RECORD)
    case.read(RECORD_MARKERS)
    case.check_bins(8)
    case.done_clear()

    case.note("marker counts above 511 in RECORD, RECORD_MARKERS and MARKER_COUNT")
    base = case.pool_base()
    stream = Stream()
    for _ in range(700):
        stream.add(1, valid=case.rng.random() < 0.5, mark=True, pool_base=base)
    case.stream(stream)
    case.read(MARKER_COUNT)
    config = Config(engines, 2, (45, 84), 7, case.random_config().pairs)
    case.configure(config)
    case.start()
    case.read_record()
    stream, mark = window_stream(case.pool_base(), 6, 2, tail=700)
    for position in range(mark + 140, mark + 620):
        valid, _, index, rst_low, presetn_low = stream.entries[position]
        stream.entries[position] = (valid, True, index, rst_low, presetn_low)
    case.stream(stream, background=True)
    records = case.record_choices()
    markers = [record[2] for record in records[1:]]
    assert len(markers) == 2 and markers[0] & 0x200 and not markers[1] & 0x200 and markers[1] & 0x400, markers
    case.loop(LOOP_UNTIL_IRQ, 400, lambda: case.read_one_of(RECORD, records, F_MONOTONIC | F_RECORD))
    case.wait_irq(timeout=len(stream) + 800)
    case.wait_stream()
    case.settle()
    case.read(RECORD)
    case.read(RECORD_MARKERS)
    case.read(MARKER_COUNT)
    case.check_bins(8)
    case.done_clear()


# commands that meet runs

def test_commands(case):
    power_up(case)
    engines = case.engines

    case.note("DONE clear, START, BIN read and a locked write during a run are refused and the run goes on")
    config = case.random_config(windows=1)
    case.configure(config)
    case.start()
    stream, _ = window_stream(case.pool_base(), 8, 1)
    case.stream(stream, background=True)
    case.write(STATUS, STATUS_DONE, expect=SLVERR, flags=F_BEFORE_IRQ)
    case.write(CONTROL, 1, expect=SLVERR, flags=F_BEFORE_IRQ)
    case.read(bin_address(2 % engines, 77), expect=SLVERR, flags=F_BEFORE_IRQ)
    case.write(WINDOWS, 2, expect=SLVERR, flags=F_BEFORE_IRQ)
    case.read(WINDOWS, flags=F_BEFORE_IRQ)
    case.read(STATUS, flags=F_BEFORE_IRQ)
    case.wait_irq(timeout=len(stream) + 800)
    case.wait_stream()
    case.settle()
    case.check_status(STATUS_DONE)
    case.emit(OP_CHECK_IRQ, data=1)
    case.write(CONTROL, 1, expect=SLVERR)
    case.emit(OP_CHECK_IRQ, data=1)
    case.check_bins(16)
    case.done_clear()
    case.check_status(0)

    case.note("DONE clear repeated across the end of a run is refused until the run has ended")
    config = case.random_config(windows=1)
    case.configure(config)
    case.start()
    stream, _ = window_stream(case.pool_base(), 4, 1)
    case.stream(stream, background=True)
    case.loop(LOOP_UNTIL_EXIT, 400,
              lambda: case.emit(OP_WRITE, F_EITHER | F_COMMAND | F_EXIT_ON_OKAY, STATUS, STATUS_DONE))
    case.block.clk.finish_run()
    case.block.clk.done_clear()
    case.emit(OP_CHECK_IRQ, data=0)
    case.wait_stream()
    case.settle()
    case.check_status(0)
    case.check_bins(8)

    case.note("STATUS write of DONE and ABORTED while BUSY clears ABORTED and refuses the DONE clear")
    case.configure(case.random_config(windows=1))
    case.start()
    case.reset("rst_n")
    case.check_status(STATUS_ABORTED)
    case.emit(OP_CHECK_IRQ, data=0)
    case.read_record()
    case.start()
    case.write(STATUS, STATUS_DONE | STATUS_ABORTED, expect=SLVERR)
    case.check_status(STATUS_BUSY)
    stream, _ = window_stream(case.pool_base(), 3, 1)
    case.stream(stream)
    case.wait_irq(timeout=1000)
    case.settle()
    case.check_status(STATUS_DONE)
    case.check_bins(8)

    case.note("bins stay until the next run, BIN read refused before its first marker")
    case.done_clear()
    case.check_bins(4)
    case.configure(case.random_config(windows=2))
    case.start()
    case.read(bin_address(0, 0), expect=SLVERR)
    case.read_record()
    stream, _ = window_stream(case.pool_base(), 12, 2)
    case.stream(stream)
    case.wait_irq(timeout=1000)
    case.settle()
    case.check_bins(12)
    case.done_clear()

    # a refused read and its gap take about 40 ns, so 22 of them from the
    # first sweep on end about 250 ns before the run does, and a slower
    # refusal still cannot reach irq
    case.note("BIN reads refused through the sweeps of two windows, every bin then matches the model")
    config = case.random_config(windows=2)
    case.configure(config)
    case.start()
    lead = case.rng.randint(3, 12)
    stream, _ = window_stream(case.pool_base(), lead, 2)
    case.stream(stream, background=True)
    case.idle(lead + 128)
    for _ in range(22):
        case.idle(case.rng.randint(0, 6))
        address = bin_address(case.rng.randrange(engines), case.rng.randrange(BINS))
        case.read(address, expect=SLVERR, flags=F_BEFORE_IRQ)
    case.read(STATUS, flags=F_BEFORE_IRQ)
    case.wait_irq(timeout=len(stream) + 800)
    case.wait_stream()
    case.settle()
    case.check_status(STATUS_DONE)
    case.check_bins("all")
    case.done_clear()

    case.note("ABORTED stays set through commands without bit 2, a DONE clear with bit 2 clears both")
    case.start()
    case.reset("rst_n")
    case.check_status(STATUS_ABORTED)
    case.read(MARKER_COUNT)
    case.read_record()
    case.check_status(STATUS_ABORTED)
    case.write(STATUS, STATUS_DONE, expect=OKAY)
    case.check_status(STATUS_ABORTED)
    case.start()
    case.check_status(STATUS_BUSY | STATUS_ABORTED)
    case.read(bin_address(0, 0), expect=SLVERR)
    case.write(STATUS, STATUS_DONE, expect=SLVERR)
    case.check_status(STATUS_BUSY | STATUS_ABORTED)
    stream, _ = window_stream(case.pool_base(), 5, case.block.pclk.config.windows)
    case.stream(stream)
    case.wait_irq(timeout=1000)
    case.settle()
    case.check_status(STATUS_DONE | STATUS_ABORTED)
    case.write(STATUS, STATUS_DONE | STATUS_ABORTED, expect=OKAY)
    case.emit(OP_CHECK_IRQ, data=0)
    case.check_status(0)
    case.check_bins(4)


# resets that meet the START and bin-read handshakes

def reset_delays(kind, span_ns):
    step = 1.0 if kind == "rst_n" else 2.5
    count = int(span_ns / step)
    return [int(round(i * step * 1000)) for i in range(count)]


def test_reset_start(case):
    power_up(case)
    iteration = 0
    for kind in ("rst_n", "presetn", "both"):
        case.note(f"{kind} at the minimum length in each cycle of the START handshake")
        for delay in reset_delays(kind, 80):
            iteration += 1
            case.reset_during(kind, COMMAND_START, delay)
            case.read_after_reset()
            case.write(STATUS, STATUS_ABORTED, expect=OKAY)
            case.skip_if(1, STATUS_BUSY, STATUS_BUSY)
            case.emit(OP_WRITE, F_COMMAND, CONTROL, 1)
            assert case.block.clk.start(case.block.pclk.config)
            case.check_status(STATUS_BUSY)
            if iteration % 16 == 0:
                stream, _ = window_stream(case.pool_base(), 2, 1)
                case.stream(stream)
                case.wait_irq(timeout=1000)
                case.settle()
                case.done_clear()
            else:
                case.reset("rst_n")
                case.check_status(STATUS_ABORTED)
                case.write(STATUS, STATUS_ABORTED, expect=OKAY)

    case.note("a run checked against the model after the sweep")
    simple_run(case, case.random_config(windows=1), bins=12)
    case.done_clear()


def test_reset_bin(case):
    power_up(case)
    engines = case.engines
    case.note("a run whose bins are read around the resets")
    simple_run(case, case.random_config(windows=1), bins=4)
    case.done_clear()

    def random_bin():
        engine, bin_index = case.rng.randrange(engines), case.rng.randrange(BINS)
        return bin_address(engine, bin_index), case.block.clk.bins[engine][bin_index]

    for kind in ("rst_n", "presetn", "both"):
        case.note(f"{kind} at the minimum length in each cycle of the bin-read handshake")
        for delay in reset_delays(kind, 60):
            address, value = random_bin()
            case.reset_during(kind, COMMAND_BIN_READ, delay, address, value)
            address, value = random_bin()
            case.read(address)
            case.read_after_reset()

    for kind in ("rst_n", "presetn", "both"):
        case.note(f"{kind} at the minimum length during a DONE clear")
        for delay in (0, 2000, 5000, 8000, 11000, 15000, 22000, 35000):
            case.start()
            stream, _ = window_stream(case.pool_base(), 2, 1)
            case.stream(stream)
            case.wait_irq(timeout=1000)
            case.settle()
            case.emit(OP_CHECK_IRQ, data=1)
            case.reset_during(kind, COMMAND_DONE_CLEAR, delay)
            case.read_after_reset()
            case.write(STATUS, STATUS_DONE, expect=OKAY)
            case.emit(OP_CHECK_IRQ, data=0)
            case.check_bins(1, engines=[case.rng.randrange(engines)])


# each reset alone and both together in mid-traffic

def insert_reset(stream, at, length=20, rst_low=False, presetn_low=False):
    for position in range(at, at + length):
        valid, mark, index, old_rst, old_presetn = stream.entries[position]
        assert not mark, "no marker near a reset"
        stream.entries[position] = (valid, mark, index, rst_low or old_rst, presetn_low or old_presetn)


def clear_marks(stream, first, last):
    for position in range(max(0, first), min(len(stream), last)):
        valid, _, index, rst_low, presetn_low = stream.entries[position]
        stream.entries[position] = (valid, False, index, rst_low, presetn_low)


def check_configuration(case):
    for address in (WINDOWS, VICTIM_WORDS, MEAN_SHIFT, engine_pair_address(0),
                    engine_pair_address(case.engines - 1)):
        case.read(address)


def test_reset_traffic(case):
    power_up(case)
    engines = case.engines

    case.note("presetn alone twice in a run of two windows, RECORD read throughout")
    config = Config(engines, 2, (50, 77), 5, case.random_config().pairs)
    case.configure(config)
    case.start()
    stream, mark = window_stream(case.pool_base(), 6, 2, tail=700)
    insert_reset(stream, mark + 300, presetn_low=True)
    insert_reset(stream, mark + WINDOW_CYCLES + 50, presetn_low=True)
    case.stream(stream, background=True)
    records = case.record_choices()
    case.loop(LOOP_UNTIL_IRQ, 400, lambda: case.read_one_of(RECORD, records, F_MONOTONIC | F_RECORD | F_CUT_OK))
    case.wait_irq(timeout=len(stream) + 800)
    case.wait_stream()
    case.settle()
    case.check_status(STATUS_DONE)
    check_configuration(case)
    case.check_bins(16)

    case.note("presetn alone with irq high")
    case.reset("presetn")
    case.check_status(STATUS_DONE)
    case.emit(OP_CHECK_IRQ, data=1)
    case.read(RECORD_MARKERS)
    case.read(RECORD)
    case.read(RECORD_MARKERS)
    case.done_clear()

    case.note("rst_n alone with irq high")
    simple_run(case, case.random_config(windows=1), bins=4)
    case.emit(OP_CHECK_IRQ, data=1)
    case.reset("rst_n")
    case.check_status(0)
    case.emit(OP_CHECK_IRQ, data=0)
    case.read_record()
    case.read(MARKER_COUNT)
    case.check_bins(4)

    for position, text in ((200, "a sweep"), (60, "the capture")):
        case.note(f"rst_n alone in {text} with cr_valid high across the release, then a run with mean shift 9")
        config = Config(engines, 2, (33, 99), 9, case.random_config().pairs)
        case.configure(config)
        case.start()
        stream, mark = window_stream(case.pool_base(), 4, 0, tail=position + 140)
        release = mark + position + 20
        stream.entries[release + 8] = (True, True) + stream.entries[release + 8][2:]
        stream.entries[release + 9] = (True, True) + stream.entries[release + 9][2:]
        stream.entries[release + 60] = (False, True) + stream.entries[release + 60][2:]
        insert_reset(stream, mark + position, rst_low=True)
        case.stream(stream, background=True)
        case.loop(LOOP_UNTIL_STREAM_END, 400, lambda: case.read(VICTIM_WORDS))
        case.wait_stream()
        case.check_status(STATUS_ABORTED)
        case.emit(OP_CHECK_IRQ, data=0)
        case.read_record()
        case.read(MARKER_COUNT)
        case.write(STATUS, STATUS_ABORTED, expect=OKAY)
        case.start()
        stream, _ = window_stream(case.pool_base(), 3, 2)
        case.stream(stream)
        case.wait_irq(timeout=1000)
        case.settle()
        case.read_record()
        case.check_bins(12)
        case.done_clear()

    case.note("both resets together in a run")
    case.configure(case.random_config(windows=2))
    case.start()
    stream, mark = window_stream(case.pool_base(), 4, 0, tail=600)
    insert_reset(stream, mark + 400, rst_low=True, presetn_low=True)
    case.stream(stream, background=True)
    case.loop(LOOP_UNTIL_STREAM_END, 400, lambda: case.read(INFO, flags=F_CUT_OK))
    case.wait_stream()
    case.check_status(0)
    case.emit(OP_CHECK_IRQ, data=0)
    check_configuration(case)
    case.read_record()
    case.read(MARKER_COUNT)

    case.note("rst_n meets an ABORTED clear in each cycle")
    for delay in range(0, 21000, 1000):
        case.start()
        case.reset("rst_n")
        case.start()
        case.reset_during("rst_n", COMMAND_ABORTED_CLEAR, delay)
        case.read_after_reset()
        case.write(STATUS, STATUS_ABORTED, expect=OKAY)
        case.block.pclk.aborted = False
        case.check_status(0)

    case.note("an access set up in the cycle in which presetn rises")
    case.reset("presetn", early=True)
    case.emit(OP_READ, F_RESET_OVERLAP, INFO, engines, MASK32)
    case.read(STATUS)

    # STATUS.CLK_RESET stays 1 until the second pclk edge after rst_n rises, so
    # the access phase that begins at the first edge is refused and sends nothing
    case.note("a command set up in the cycle in which rst_n rises is refused for CLK_RESET")
    case.reset("rst_n", early=True)
    case.emit(OP_WRITE, F_CLK_RESET | F_SLVERR | F_COMMAND, CONTROL, 1)
    case.check_status(case.block.status())
    case.reset("rst_n", early=True)
    case.emit(OP_READ, F_CLK_RESET | F_SLVERR | F_COMMAND, MARKER_COUNT, 0, MASK32)
    case.read(MARKER_COUNT)
    case.check_status(case.block.status())

    case.note("a run checked against the model after the resets")
    simple_run(case, case.random_config(windows=1), bins=12)
    case.done_clear()


# resets from random states

def test_reset_random(case, iterations=10):
    power_up(case)
    rng = case.rng
    for iteration in range(iterations):
        kind = rng.choice(["rst_n", "presetn", "both"])
        phase = rng.choice(["idle", "waiting", "capture", "sweep", "done"])
        case.note(f"random state {iteration}: {kind} at the minimum length, run {phase}")
        config = case.random_config()
        case.configure(config)
        if phase != "idle":
            case.start()

        base = case.pool_base()
        stream = Stream()
        lead = rng.randint(2, 30)
        for _ in range(lead):
            stream.add(1, valid=rng.random() < 0.8, pool_base=base)
        mark = len(stream)
        stream.add(1, valid=rng.random() < 0.7, mark=phase != "waiting", pool_base=base)
        body = config.windows * WINDOW_CYCLES + 1100
        for _ in range(body):
            stream.add(1, valid=rng.random() < 0.998, pool_base=base)

        trial = copy.deepcopy(case.block)
        trial.clk.auto_finish = True
        starts = run_stream(trial, stream, case.pool)
        first_start = starts[0] if starts else mark
        end = trial.clk.last_capture_end or first_start
        if phase in ("idle", "waiting"):
            at = mark + rng.randint(1, 30)
        elif phase == "capture":
            at = first_start + rng.randint(1, 100)
        elif phase == "sweep":
            at = end + rng.randint(5, 380)
        else:
            at = end + 2 * 256 + RUN_END_MARGIN + 60 + rng.randint(0, 50)
        clear_marks(stream, at, at + 30)
        if phase == "waiting":
            marker_at = at + 40
            valid, _, index, rst_low, presetn_low = stream.entries[marker_at]
            stream.entries[marker_at] = (valid, True, index, rst_low, presetn_low)
        insert_reset(stream, at, rst_low=kind != "presetn", presetn_low=kind != "rst_n")
        assert at + 400 < len(stream)

        case.stream(stream, background=True, auto_finish=True)
        victim_value = config.victim_words[0] | (config.victim_words[1] << 16)
        choices = [(victim_value, MASK32, None), (0x00400040, MASK32, None)]
        case.loop(LOOP_UNTIL_STREAM_END, 4000, lambda: case.read_one_of(VICTIM_WORDS, choices, F_CUT_OK))
        case.wait_stream()
        case.settle()
        assert not case.block.clk.busy, (iteration, phase, kind, case.block.clk.state)
        case.check_status(case.block.status())
        case.emit(OP_CHECK_IRQ, data=int(case.block.clk.done))
        case.read_record()
        case.read(MARKER_COUNT)
        check_configuration(case)
        if case.block.clk.done:
            case.check_bins(3)
            case.done_clear()
        if case.block.pclk.aborted:
            case.write(STATUS, STATUS_ABORTED, expect=OKAY)

    case.note("a run checked against the model after the random resets")
    simple_run(case, case.random_config(windows=1), bins=12)
    case.done_clear()


def write_pool(pool, folder):
    with open(os.path.join(folder, "pool.hex"), "w") as handle:
        handle.write(f"// generated by {COMMAND_LINE}; do not edit\n")
        for word in pool:
            handle.write(f"{word.encode():0224x}\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the test cases of the Peace-LPE testbench.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                      "tests", "cases"))
    parser.add_argument("--engines", type=int, default=5)
    parser.add_argument("--seed", type=int, default=20261)
    arguments = parser.parse_args()

    # the derivative's cases name their own command line
    global COMMAND_LINE
    if arguments.engines != 5:
        folder = os.path.relpath(arguments.out, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
        COMMAND_LINE += f" --engines {arguments.engines} --out {folder}"

    os.makedirs(arguments.out, exist_ok=True)
    rng = random.Random(arguments.seed)
    pool = make_pool(rng)
    write_pool(pool, arguments.out)
    pairs = ordered_pairs(rng)

    tests = [
        ("workload", lambda case: test_workload(case, pairs), 400),
        ("registers", test_registers, 100),
        ("windows", lambda case: test_windows(case, pairs), 300),
        ("capture", test_capture, 150),
        ("commands", test_commands, 150),
        ("reset_start", test_reset_start, 300),
        ("reset_bin", test_reset_bin, 300),
        ("reset_traffic", test_reset_traffic, 200),
        ("reset_random", test_reset_random, 300),
    ]
    for number, (name, build, watchdog_us) in enumerate(tests):
        case = Case(name, pool, arguments.engines, arguments.seed * 100 + number, watchdog_us)
        build(case)
        case.end()
        case.write_files(arguments.out)
        print(f"{name}: {len(case.ops)} ops, {len(case.entries)} stream cycles")


if __name__ == "__main__":
    main()
