from .tile import to_signed

COUNT_BITS = 24
SUM_BITS = 40
COUNT_MAX = (1 << COUNT_BITS) - 1
SUM_MAX = (1 << SUM_BITS) - 1
VARIANCE_MAX = (1 << 32) - 1
MARGIN_NEGATIVE = 0x8000
MARGIN_CLEAN = 0x7FFF
LOG_SCALE = 49321


def log2q(x):
    """Base-2 logarithm with 10 fraction bits, truncated, by repeated squaring."""
    assert x >= 1
    exponent = x.bit_length() - 1
    m = (x << 16) >> exponent
    fraction = 0
    for i in range(9, -1, -1):
        m = (m * m) >> 16
        if m >= 1 << 17:
            fraction |= 1 << i
            m >>= 1
    return exponent * 1024 + fraction


def table_fields(word):
    return word & COUNT_MAX, (word >> COUNT_BITS) & SUM_MAX


def table_word(count, total):
    return (count & COUNT_MAX) | ((total & SUM_MAX) << COUNT_BITS)


class Results:
    def __init__(self, variances, margin, flags):
        self.variances = variances
        self.margin = margin
        self.flags = flags

    def registers(self):
        """VARIANCE0 to 3, MARGIN (sign-extended) and FLAGS as read over AHB."""
        margin = to_signed(self.margin, 16) & 0xFFFFFFFF
        return list(self.variances) + [margin, self.flags]


def analyse(table, main_cursor):
    """Per-level variance, margin and flags from 128 table words and h[c]."""
    counts = [0] * 4
    sums = [0] * 4
    saturated = False
    for bin_index, word in enumerate(table):
        count, total = table_fields(word)
        if count == COUNT_MAX or total == SUM_MAX:
            saturated = True
        counts[bin_index >> 5] += count
        sums[bin_index >> 5] += total

    variances = []
    flags = 0
    for v in range(4):
        if counts[v] == 0:
            variances.append(0)
            flags |= 1 << v
        else:
            variances.append(min((sums[v] * 256) // counts[v], VARIANCE_MAX))
    largest = max(variances)

    h = main_cursor
    if h <= 0:
        margin = MARGIN_NEGATIVE
        flags |= 1 << 4
    elif largest == 0:
        margin = MARGIN_CLEAN
    else:
        difference = log2q(h * h) - log2q(largest) - 8 * 1024
        margin = ((difference * LOG_SCALE + 32768) >> 16) & 0xFFFF
    if largest == 0:
        flags |= 1 << 5
    if saturated:
        flags |= 1 << 6
    return Results(variances, margin, flags)
