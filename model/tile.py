import pathlib
import re

# sizes come from the RTL package, so the model follows a change of TAPS
PACKAGE = (pathlib.Path(__file__).resolve().parent.parent / "rtl" / "estimator_pkg.sv").read_text()
TAPS = int(re.search(r"localparam int TAPS = (\d+);", PACKAGE)[1])
VAR_LATENCY = int(re.search(r"localparam int VAR_LATENCY = (\d+);", PACKAGE)[1])
SYMBOLS_PER_WORD = 3
BURST_WORDS = 256
PRIME_SYMBOLS = TAPS - 1
FIRST_VAR_WORD = (PRIME_SYMBOLS + SYMBOLS_PER_WORD - 1) // SYMBOLS_PER_WORD


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def level(decision):
    return 2 * decision - 3


def pack_symbols(samples, decisions):
    word = 0
    for index in range(SYMBOLS_PER_WORD):
        field = (samples[index] & 0xFF) | ((decisions[index] & 3) << 8)
        word |= field << (10 * index)
    return word


def unpack_symbols(word):
    samples = []
    decisions = []
    for index in range(SYMBOLS_PER_WORD):
        field = (word >> (10 * index)) & 0x3FF
        samples.append(to_signed(field & 0xFF, 8))
        decisions.append(field >> 8)
    return samples, decisions


class PassResult:
    def __init__(self, estimates_before, estimates_after, accumulators, outputs):
        self.estimates_before = estimates_before
        self.estimates_after = estimates_after
        self.accumulators = accumulators
        # one entry a word: None, or (sign, square, bin)
        self.outputs = outputs


def run_pass(estimates, words, cursor, shift, update):
    """One pass of the tile over a list of feed words, from cleared accumulators."""
    samples = []
    decisions = []
    for word in words:
        word_samples, word_decisions = unpack_symbols(word)
        samples.extend(word_samples)
        decisions.extend(word_decisions)
    levels = [level(d) for d in decisions]

    accumulators = [0] * TAPS
    outputs = []
    for w in range(len(words)):
        sums = [0] * TAPS
        output = None
        for n in range(SYMBOLS_PER_WORD * w, SYMBOLS_PER_WORD * w + SYMBOLS_PER_WORD):
            if n < PRIME_SYMBOLS:
                continue
            history = levels[n - TAPS + 1:n + 1][::-1]
            y = 0
            for k in range(TAPS):
                y += estimates[k] * history[k]
            r = (y + 128) >> 8
            e = saturate(samples[n - cursor] - r, 10)
            for k in range(TAPS):
                sums[k] += e * history[k]
            if n == SYMBOLS_PER_WORD * w:
                bin_index = (decisions[n - cursor] << 5) | (decisions[n - cursor - 1] << 3) \
                    | (decisions[n - cursor - 2] << 1) | (1 if e < 0 else 0)
                output = (1 if e < 0 else 0, e * e, bin_index)
        for k in range(TAPS):
            accumulators[k] = saturate(accumulators[k] + sums[k], 24)
        outputs.append(output)

    if update:
        after = [saturate(estimates[k] + (accumulators[k] >> shift), 16) for k in range(TAPS)]
    else:
        after = list(estimates)
    return PassResult(list(estimates), after, accumulators, outputs)


def var_word(output):
    """Variance port as a 21-bit word: valid in bit 20, sign in bit 19, square in 18:0."""
    if output is None:
        return 0
    sign, square, _ = output
    return (1 << 20) | (sign << 19) | square
