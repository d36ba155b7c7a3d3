import math

from .tile import pack_symbols, SYMBOLS_PER_WORD, BURST_WORDS


class Channel:
    """PAM4 channel: pulse response in sample LSB per level unit, main cursor
    first in the list after the precursors, additive noise in LSB rms."""

    def __init__(self, precursors, main, postcursors, noise, wrong_decisions=0.0):
        self.precursors = list(precursors)
        self.main = main
        self.postcursors = list(postcursors)
        self.noise = noise
        self.wrong_decisions = wrong_decisions

    def response(self):
        return self.precursors + [self.main] + self.postcursors

    def symbols(self, rng, count):
        """Decision codes and 8-bit samples of `count` consecutive symbols."""
        pre = len(self.precursors)
        post = len(self.postcursors)
        codes = [rng.getrandbits(2) for _ in range(count + pre + post)]
        levels = [2 * d - 3 for d in codes]
        response = self.response()
        samples = []
        decisions = []
        for n in range(count):
            centre = n + post
            value = 0.0
            for j, p in enumerate(response):
                value += p * levels[centre + pre - j]
            value += self.noise * gaussian(rng)
            sample = min(max(math.floor(value + 0.5), -128), 127)
            samples.append(sample)
            decision = codes[centre]
            if self.wrong_decisions and rng.random() < self.wrong_decisions:
                decision ^= 1
            decisions.append(decision)
        return samples, decisions

    def estimates(self, cursor, taps):
        """The Q8.8 estimates that this channel converges towards."""
        result = [0] * taps
        for j, p in enumerate(self.response()):
            k = cursor - len(self.precursors) + j
            if 0 <= k < taps:
                result[k] = int(round(p * 256))
        return result


def gaussian(rng):
    # sum of twelve uniforms, so the stream depends only on random()
    return sum(rng.random() for _ in range(12)) - 6.0


def burst_words(samples, decisions, extra_bits=0):
    words = []
    for w in range(len(samples) // SYMBOLS_PER_WORD):
        base = SYMBOLS_PER_WORD * w
        words.append(pack_symbols(samples[base:base + 3], decisions[base:base + 3]) | extra_bits)
    return words


def channel_burst(channel, rng):
    samples, decisions = channel.symbols(rng, SYMBOLS_PER_WORD * BURST_WORDS)
    return burst_words(samples, decisions)


def random_channel(rng, cursor, noise=2.0):
    main = 24 + rng.random() * 8
    precursors = [(rng.random() - 0.5) * 4 for _ in range(min(cursor, 2))]
    postcursors = []
    tail = (rng.random() - 0.3) * 8
    for _ in range(6 + rng.getrandbits(2)):
        postcursors.append(tail)
        tail *= -0.2 + rng.random() * 0.7
    return Channel(precursors, main, postcursors, noise)
