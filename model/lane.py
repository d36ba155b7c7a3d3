from .tile import TAPS, BURST_WORDS, run_pass, to_signed
from .analysis import COUNT_MAX, SUM_MAX, table_fields, table_word, analyse

BINS = 128
START_BIT = 1 << 30
VALID_BIT = 1 << 31

CONFIG_RESET = 0x00001206
CONFIG_MASK = 0xFFFF171F


class Config:
    def __init__(self, word=CONFIG_RESET):
        word &= CONFIG_MASK
        self.shift = word & 0x1F
        self.cursor = (word >> 8) & 7
        self.update = (word >> 12) & 1
        self.last_pass = (word >> 16) & 0xFF
        self.stats_first = (word >> 24) & 0xFF

    def word(self):
        return self.shift | (self.cursor << 8) | (self.update << 12) \
            | (self.last_pass << 16) | (self.stats_first << 24)


def make_config(shift=6, cursor=2, update=1, last_pass=0, stats_first=0):
    return Config(shift | (cursor << 8) | (update << 12) | (last_pass << 16) | (stats_first << 24))


def capture(stream):
    """Capture port of an armed lane: returns the 256 stored words and the index
    of the stream word written at address 255, or None if the burst never ends."""
    memory = [None] * BURST_WORDS
    capturing = False
    address = 0
    for index, word in enumerate(stream):
        valid = bool(word & VALID_BIT)
        start = bool(word & START_BIT)
        if not valid:
            continue
        if start:
            address = 0
            capturing = True
        elif not capturing:
            continue
        memory[address] = word
        if address == BURST_WORDS - 1:
            return memory, index
        address += 1
    return memory, None


def update_table(table, bin_index, square):
    count, total = table_fields(table[bin_index])
    table[bin_index] = table_word(min(count + 1, COUNT_MAX), min(total + square, SUM_MAX))


class Lane:
    def __init__(self):
        self.reset()

    def reset(self):
        self.config = Config()
        self.estimates = [0] * TAPS
        self.table = [0] * BINS
        self.results = [0] * 6
        self.results_valid = 0
        self.status_pass = 0
        self.status_word = 0
        self.passes = []

    def arm(self):
        self.results_valid = 0
        self.status_pass = 0
        self.status_word = 0

    def write_table(self, offset, value):
        """AHB write of a TABLE register, offset within the lane's space."""
        bin_index = (offset - 0x800) >> 3
        word = self.table[bin_index]
        if offset & 4:
            word = (word & 0xFFFFFFFF) | ((value & 0xFFFFFFFF) << 32)
        else:
            word = (word & ~0xFFFFFFFF) | (value & 0xFFFFFFFF)
        self.table[bin_index] = word

    def read_table(self, offset):
        word = self.table[(offset - 0x800) >> 3]
        return (word >> 32) & 0xFFFFFFFF if offset & 4 else word & 0xFFFFFFFF

    def write_estimate(self, k, value):
        if k < TAPS:
            self.estimates[k] = to_signed(value, 16)

    def replay(self, burst):
        """Passes 0 to last_pass over a captured burst, with table updates."""
        self.table = [0] * BINS
        feed = [word & 0x3FFFFFFF for word in burst]
        config = self.config
        self.passes = []
        for number in range(config.last_pass + 1):
            result = run_pass(self.estimates, feed, config.cursor, config.shift, config.update)
            if number >= config.stats_first:
                for output in result.outputs:
                    if output is not None:
                        update_table(self.table, output[2], output[1])
            self.estimates = result.estimates_after
            self.passes.append(result)
        self.status_pass = config.last_pass
        self.status_word = BURST_WORDS - 1

    def analyse(self):
        self.results_valid = 0
        outcome = analyse(self.table, self.estimates[self.config.cursor])
        self.results = outcome.registers()
        self.results_valid = 1
        return outcome

    def run(self, stream):
        self.arm()
        burst, end = capture(stream)
        assert end is not None, "burst does not end"
        self.replay(burst)
        self.analyse()
        return burst, end

    def status(self):
        """STATUS of an idle lane."""
        return (self.results_valid << 24) | (self.status_word << 16) | (self.status_pass << 8)
