import copy
from dataclasses import dataclass, field

LANES = 8
SYMBOLS = 8
CAPTURE_WORDS = 128
BINS = 256
WINDOW_CYCLES = 640
SWEEP_CYCLES = 2 * BINS

# with auto_finish set, a run inside a stream is taken to have ended this many
# cycles after its last sweep could have ended
RUN_END_MARGIN = 64
MASK32 = 0xFFFFFFFF

VICTIM_WORD_MIN = 16
VICTIM_WORD_MAX = 111
WINDOWS_MAX = 32767

# registers
INFO = 0x0000
CONTROL = 0x0004
STATUS = 0x0008
WINDOWS = 0x000C
VICTIM_WORDS = 0x0010
MEAN_SHIFT = 0x0014
MARKER_COUNT = 0x0018
RECORD = 0x001C
RECORD_MARKERS = 0x0020
ENGINE_PAIR = 0x0040
BIN = 0x1000
BIN_ENGINE_STRIDE = 0x400

STATUS_BUSY = 0x1
STATUS_DONE = 0x2
STATUS_ABORTED = 0x4
STATUS_CLK_RESET = 0x8

OKAY = 0
SLVERR = 1


def engine_pair_address(engine):
    return ENGINE_PAIR + 4 * engine


def bin_address(engine, bin_index):
    return BIN + BIN_ENGINE_STRIDE * engine + 4 * bin_index


def saturate8(value):
    return max(-128, min(127, value))


def signed6(value):
    value &= 0x3F
    return value - 64 if value & 0x20 else value


def mean_update(mean, power_sum, shift):
    # python's >> rounds towards minus infinity, as the specification asks
    return mean + (((power_sum << 13) - mean) >> shift)


@dataclass
class Word:
    power: list
    phase: list

    def encode(self):
        value = 0
        for lane in range(LANES):
            for symbol in range(SYMBOLS):
                value |= (self.power[lane][symbol] & 0xFF) << (64 * lane + 8 * symbol)
                value |= (self.phase[lane][symbol] & 0x3F) << (512 + 48 * lane + 6 * symbol)
        return value

    @staticmethod
    def decode(value):
        power = [[(value >> (64 * lane + 8 * symbol)) & 0xFF for symbol in range(SYMBOLS)]
                 for lane in range(LANES)]
        phase = [[signed6(value >> (512 + 48 * lane + 6 * symbol)) for symbol in range(SYMBOLS)]
                 for lane in range(LANES)]
        return Word(power, phase)


def default_pairs(engines):
    return [((engine + 1) % LANES, engine) for engine in range(engines)]


@dataclass
class Config:
    engines: int = 6
    windows: int = 1
    victim_words: tuple = (64, 64)
    mean_shift: int = 4
    pairs: list = field(default_factory=list)

    def __post_init__(self):
        if not self.pairs:
            self.pairs = default_pairs(self.engines)


@dataclass
class Record:
    valid: bool = False
    frame_word: int = 0
    index: int = 0
    markers: int = 0

    def value(self):
        return (int(self.valid) << 31) | ((self.index & 0x7FFF) << 16) | (self.frame_word & 0xFFFF)


class ClkDomain:
    def __init__(self, engines):
        self.engines = engines
        self.bins = [[None] * BINS for _ in range(engines)]
        self.history = [[0] * (SYMBOLS * CAPTURE_WORDS) for _ in range(LANES)]
        self.victim = [[[0] * SYMBOLS for _ in range(LANES)] for _ in range(2)]
        self.auto_finish = False
        self.reset()

    def reset(self):
        if getattr(self, "busy", False):
            self.bins = [[None] * BINS for _ in range(self.engines)]
        self.means = [0] * LANES
        self.config = Config(engines=self.engines)
        self.marker_count = 0
        self.frame_word = 0xFFFF
        self.record = Record()
        self.record_log = []
        self.busy = False
        self.done = False
        self.state = "idle"
        self.window = 0
        self.capture_word = 0
        self.capture_start = None
        self.next_start = None
        self.last_capture_end = None
        self.accepted_words = 0

    def start(self, config):
        if self.busy or self.done:
            return False
        self.config = copy.deepcopy(config)
        self.record = Record()
        self.record_log = []
        self.busy = True
        self.state = "wait_marker"
        self.window = 0
        return True

    def done_clear(self):
        if self.busy:
            return False
        self.done = False
        return True

    def finish_run(self):
        """The last sweep has written its last bin: DONE rises and BUSY falls."""
        assert self.state == "final_sweep", self.state
        self.state = "idle"
        self.busy = False
        self.done = True

    def step(self, cycle, valid, mark, word):
        if self.state == "final_sweep" and self.auto_finish and \
                cycle >= self.last_capture_end + SWEEP_CYCLES + RUN_END_MARGIN:
            self.finish_run()

        if mark:
            self.marker_count = (self.marker_count + 1) & 0xFFFF
            self.frame_word = 0
        else:
            self.frame_word = min(self.frame_word + 1, 0xFFFF)

        if self.state == "wait_marker" and mark:
            self.state = "armed"
        if self.state == "wait_window" and cycle >= self.next_start:
            self.state = "armed"

        if self.state == "armed" and valid:
            self.state = "capture"
            self.capture_word = 0
            self.capture_start = cycle
            self.record = Record(True, self.frame_word, self.window, self.marker_count)
            self.record_log.append((cycle, copy.copy(self.record)))
        elif self.state == "capture" and not valid:
            self.state = "armed"

        if valid:
            self.accepted_words += 1
            if self.state == "capture":
                self.capture(word)
            for lane in range(LANES):
                self.means[lane] = mean_update(self.means[lane], sum(word.power[lane]),
                                               self.config.mean_shift)

        if self.state == "capture" and self.capture_word == CAPTURE_WORDS:
            self.sweep()
            self.last_capture_end = cycle
            self.window += 1
            if self.window == self.config.windows:
                self.state = "final_sweep"
            else:
                self.state = "wait_window"
                self.next_start = self.capture_start + WINDOW_CYCLES

    def capture(self, word):
        index = self.capture_word
        for lane in range(LANES):
            offset = self.means[lane] >> 16
            for symbol in range(SYMBOLS):
                self.history[lane][SYMBOLS * index + symbol] = saturate8(word.power[lane][symbol] - offset)
        for sweep, victim_word in enumerate(self.config.victim_words):
            if index == victim_word:
                for lane in range(LANES):
                    self.victim[sweep][lane] = list(word.phase[lane])
        self.capture_word += 1

    def sweep(self):
        for engine, (aggressor, victim) in enumerate(self.config.pairs):
            history = self.history[aggressor]
            bins = self.bins[engine]
            for sweep, victim_word in enumerate(self.config.victim_words):
                phases = self.victim[sweep][victim]
                for bin_index in range(BINS):
                    first = SYMBOLS * victim_word + bin_index - 128
                    assert 0 <= first and first + SYMBOLS <= SYMBOLS * CAPTURE_WORDS
                    product = sum(history[first + j] * phases[j] for j in range(SYMBOLS))
                    if self.window == 0 and sweep == 0:
                        bins[bin_index] = product & MASK32
                    else:
                        bins[bin_index] = (bins[bin_index] + product) & MASK32


class PclkDomain:
    def __init__(self, engines):
        self.engines = engines
        self.reset()

    def reset(self):
        self.config = Config(engines=self.engines)
        self.aborted = False
        self.record_markers = 0


class Block:
    """write() and read() return (response, value, is_command) for an access
    made while both domains are out of reset and STATUS.BUSY already shows the
    clk domain's state."""

    def __init__(self, engines=6):
        self.engines = engines
        self.clk = ClkDomain(engines)
        self.pclk = PclkDomain(engines)
        self.rst_history = [False, False]

    def reset_clk(self):
        if self.clk.busy:
            self.pclk.aborted = True
        self.clk.reset()

    def reset_pclk(self):
        self.pclk.reset()

    def reset_both(self):
        self.clk.reset()
        self.pclk.reset()

    def status(self):
        return (STATUS_BUSY * self.clk.busy) | (STATUS_DONE * self.clk.done) | \
               (STATUS_ABORTED * self.pclk.aborted)

    def decode(self, address):
        """Register name and engine/bin index of a byte address, or None."""
        if address & 3:
            return None
        fixed = {INFO: "INFO", CONTROL: "CONTROL", STATUS: "STATUS", WINDOWS: "WINDOWS",
                 VICTIM_WORDS: "VICTIM_WORDS", MEAN_SHIFT: "MEAN_SHIFT",
                 MARKER_COUNT: "MARKER_COUNT", RECORD: "RECORD", RECORD_MARKERS: "RECORD_MARKERS"}
        if address in fixed:
            return (fixed[address], None)
        if ENGINE_PAIR <= address < ENGINE_PAIR + 4 * self.engines:
            return ("ENGINE_PAIR", (address - ENGINE_PAIR) // 4)
        if BIN <= address < BIN + BIN_ENGINE_STRIDE * self.engines:
            engine, offset = divmod(address - BIN, BIN_ENGINE_STRIDE)
            if offset < 4 * BINS:
                return ("BIN", (engine, offset // 4))
        return None

    def write(self, address, data):
        decoded = self.decode(address)
        if decoded is None:
            return SLVERR, 0, False
        name, index = decoded
        config = self.pclk.config
        locked = self.clk.busy

        if name == "CONTROL":
            if data & ~0x1:
                return SLVERR, 0, False
            if data & 1:
                accepted = self.clk.start(config)
                return (OKAY if accepted else SLVERR), 0, True
            return OKAY, 0, False

        if name == "STATUS":
            if data & ~(STATUS_DONE | STATUS_ABORTED):
                return SLVERR, 0, False
            if data & STATUS_ABORTED:
                self.pclk.aborted = False
            if data & STATUS_DONE:
                accepted = self.clk.done_clear()
                return (OKAY if accepted else SLVERR), 0, True
            return OKAY, 0, False

        if name == "WINDOWS":
            if data & ~0x7FFF or data == 0 or locked:
                return SLVERR, 0, False
            config.windows = data
            return OKAY, 0, False

        if name == "VICTIM_WORDS":
            first, second = data & 0x7F, (data >> 16) & 0x7F
            in_range = all(VICTIM_WORD_MIN <= w <= VICTIM_WORD_MAX for w in (first, second))
            if data & ~0x007F007F or not in_range or locked:
                return SLVERR, 0, False
            config.victim_words = (first, second)
            return OKAY, 0, False

        if name == "MEAN_SHIFT":
            if data & ~0xF or locked:
                return SLVERR, 0, False
            config.mean_shift = data
            return OKAY, 0, False

        if name == "ENGINE_PAIR":
            if data & ~0x77 or locked:
                return SLVERR, 0, False
            config.pairs[index] = (data & 0x7, (data >> 4) & 0x7)
            return OKAY, 0, False

        return SLVERR, 0, False

    def read(self, address):
        decoded = self.decode(address)
        if decoded is None:
            return SLVERR, 0, False
        name, index = decoded
        config = self.pclk.config
        if name == "INFO":
            return OKAY, self.engines, False
        if name == "CONTROL":
            return OKAY, 0, False
        if name == "STATUS":
            return OKAY, self.status(), False
        if name == "WINDOWS":
            return OKAY, config.windows, False
        if name == "VICTIM_WORDS":
            return OKAY, config.victim_words[0] | (config.victim_words[1] << 16), False
        if name == "MEAN_SHIFT":
            return OKAY, config.mean_shift, False
        if name == "ENGINE_PAIR":
            aggressor, victim = config.pairs[index]
            return OKAY, aggressor | (victim << 4), False
        if name == "MARKER_COUNT":
            return OKAY, self.clk.marker_count, True
        if name == "RECORD":
            # an invalid record reads as 0 and loads a marker count of 0
            record = self.clk.record if self.clk.record.valid else Record()
            self.pclk.record_markers = record.markers
            return OKAY, record.value(), True
        if name == "RECORD_MARKERS":
            return OKAY, self.pclk.record_markers, False
        if name == "BIN":
            if self.clk.busy:
                return SLVERR, 0, True
            engine, bin_index = index
            return OKAY, self.clk.bins[engine][bin_index], True
        raise AssertionError(name)


class Stream:
    """Cycle-by-cycle stimulus at the pins, one entry per rising edge of clk.

    Each entry is (valid, mark, pool index, rst_n low, presetn low)."""

    def __init__(self):
        self.entries = []

    def add(self, count=1, valid=True, mark=False, index=None, rst_low=False, presetn_low=False,
            pool_base=0):
        for _ in range(count):
            word_index = index if index is not None else (pool_base + len(self.entries))
            self.entries.append((valid, mark, word_index, rst_low, presetn_low))
        return len(self.entries) - 1

    def __len__(self):
        return len(self.entries)


def run_stream(block, stream, pool, start_at=None, start_config=None):
    """Applies a stream to the block. Returns the cycles (stream entry numbers)
    at which captures started and the cycle of the last capture's end.

    start_at is the entry at which a START is taken to be accepted, for the
    marker that can meet the START access."""
    rst_low = list(block.rst_history)
    captures = []
    for cycle, (valid, mark, index, reset_low, presetn_low) in enumerate(stream.entries):
        if start_at is not None and cycle == start_at:
            assert block.clk.start(start_config)
        if presetn_low:
            block.reset_pclk()
        in_reset = reset_low or rst_low[-1] or rst_low[-2]
        if reset_low and not rst_low[-1] and block.clk.busy and not presetn_low:
            block.pclk.aborted = True
        rst_low.append(reset_low)
        if in_reset:
            block.clk.reset()
            continue
        before = len(block.clk.record_log)
        block.clk.step(cycle, valid, mark, pool[index % len(pool)])
        if len(block.clk.record_log) > before:
            captures.append(cycle)
    block.rst_history = rst_low[-2:]
    return captures
