"""Bit-true model of the write path and the pilot unit.

The pilot PRBS is the one of IEEE Std 802.16-2009, section 8.4.9.4.3 (pilot
modulation). The bank layout comes from pusc.py.
"""

import pusc

# PRBS
PRBS_BITS = 11
PRBS_MASK = (1 << PRBS_BITS) - 1
PRBS_LENGTH = pusc.LAST_USED - pusc.FIRST_USED + 1    # 841, DC is counted
PRBS_START_BEAT = pusc.FIRST_USED // pusc.COLUMNS     # 23, subcarrier 92 is slot 0

# NOISE ESTIMATOR
NOISE_SHIFT_BASE = 7          # 120 terms taken as 128
SAMPLE_BITS = 16

WORD_MASK = 0xFFFFFFFF


# WORDS
def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    """(real, imaginary) of a 32-bit word, real part in bits 15 to 0."""
    return sext(word, 16), sext(word >> 16, 16)


def pack(real, imaginary):
    return (real & 0xFFFF) | ((imaginary & 0xFFFF) << 16)


def saturate16(value):
    return max(-32768, min(32767, value))


# PRBS
def seed_of(idcell, segment):
    """wr_seed from IDCELL (five bits used) and SEGMENT (0 to 2)."""
    return (idcell & 0x1F) | ((segment + 1) << 5) | (0xF << 7)


def prbs_step(state):
    """One step of 1 + X^9 + X^11: returns the new state and the output bit.

    State bit i is register cell i + 1 of the generator. The output is cell
    9 xor cell 11, and it is shifted into cell 1.
    """
    bit = ((state >> 8) ^ (state >> 10)) & 1
    return ((state << 1) | bit) & PRBS_MASK, bit


def prbs_sequence(seed, length=PRBS_LENGTH):
    """w_k for k = 0 to length - 1, k = subcarrier - 92."""
    state = seed & PRBS_MASK
    bits = []
    for _ in range(length):
        state, bit = prbs_step(state)
        bits.append(bit)
    return bits


# DESCRAMBLING AND PILOT ESTIMATES
def negate(value):
    return saturate16(-value)


def descramble(word, bit):
    """Stored pilot word: the received word, negated when w_k is 1."""
    if not bit:
        return word & WORD_MASK
    real, imaginary = unpack(word)
    return pack(negate(real), negate(imaginary))


def scale(value):
    """Three quarters of a component, y - (y >>> 2)."""
    return value - (value >> 2)


def pilot_estimate(word):
    """Channel estimate (real, imaginary) at a stored pilot word."""
    real, imaginary = unpack(word)
    return scale(real), scale(imaginary)


# INTERPOLATION
def anchors(parity, prev_ok, current, previous):
    """P0, P4, P8, P12 of one component from (lower, upper) pilot estimates."""
    if not prev_ok:
        previous = current
    if parity == 0:
        return previous[0], current[0], current[1], previous[1]
    return current[0], previous[0], previous[1], current[1]


def interpolate(position, anchor):
    if position == 13:
        return saturate16((5 * anchor[3] - anchor[2] + 2) >> 2)
    m = min(position // 4, 2)
    offset = position - 4 * m
    return ((4 - offset) * anchor[m] + offset * anchor[m + 1] + 2) >> 2


def cluster_estimates(parity, prev_ok, current_lower, current_upper,
                      previous_lower=0, previous_upper=0):
    """Channel words of the 12 data positions (index j) of one antenna.

    Arguments are stored pilot words. The previous ones are ignored when
    prev_ok is false.
    """
    current = (pilot_estimate(current_lower), pilot_estimate(current_upper))
    previous = (pilot_estimate(previous_lower), pilot_estimate(previous_upper))
    parts = []
    for part in range(2):
        anchor = anchors(parity, prev_ok,
                         (current[0][part], current[1][part]),
                         (previous[0][part], previous[1][part]))
        parts.append([interpolate(p, anchor) for p in pusc.data_positions(parity)])
    return [pack(real, imaginary) for real, imaginary in zip(*parts)]


# NOISE
def noise_term(current_lower, current_upper):
    """|h_upper - h_lower|^2 of one cluster and antenna."""
    lower = pilot_estimate(current_lower)
    upper = pilot_estimate(current_upper)
    return (upper[0] - lower[0]) ** 2 + (upper[1] - lower[1]) ** 2


def noise_shift(lane_bits):
    return NOISE_SHIFT_BASE + 2 * (SAMPLE_BITS - lane_bits)


def sigma2(total, lane_bits):
    return min(total >> noise_shift(lane_bits), (1 << (2 * lane_bits)) - 1)


# SYMBOL
def bank_address(half, cluster, row):
    return (half << 8) | (cluster << 2) | row


class Banks:
    """Data and channel banks, bank (a, c) at index 4a + c."""

    def __init__(self, fill=0):
        self.d = [[fill] * 512 for _ in range(8)]
        self.h = [[fill] * 512 for _ in range(8)]


def stored_pilots(banks, half, parity, cluster):
    """Stored (lower, upper) pilot words of a cluster, one pair per antenna."""
    columns = pusc.pilot_columns(parity)
    address = bank_address(half, cluster, pusc.PILOT_ROW)
    return [(banks.d[4 * a + columns[(cluster, 0)]][address],
             banks.d[4 * a + columns[(cluster, 1)]][address]) for a in range(2)]


def write_beats(banks, beats, half, seed, parity, last=pusc.BEATS_PER_SYMBOL):
    """Data bank writes of beats 0 to last - 1.

    beats[b][4a + t] is the word of antenna a, slot t, as on the FFT port.
    """
    prbs = prbs_sequence(seed)
    for beat in range(last):
        for t, slot in enumerate(pusc.classify_beat(beat, parity)):
            if slot["kind"] == pusc.KIND_UNUSED:
                continue
            subcarrier = pusc.COLUMNS * beat + t
            address = bank_address(half, slot["cluster"], slot["row"])
            for a in range(2):
                word = beats[beat][4 * a + t]
                if slot["kind"] == pusc.KIND_PILOT:
                    word = descramble(word, prbs[subcarrier - pusc.FIRST_USED])
                banks.d[4 * a + slot["col"]][address] = word


def write_symbol(banks, beats, half, seed, parity, prev_ok, lane_bits):
    """Writes one complete symbol into banks and returns its sigma2."""
    write_beats(banks, beats, half, seed, parity)
    total = 0
    for cluster in range(pusc.CLUSTERS):
        current = stored_pilots(banks, half, parity, cluster)
        if prev_ok:
            previous = stored_pilots(banks, 1 - half, 1 - parity, cluster)
        else:
            previous = [(0, 0), (0, 0)]
        for a in range(2):
            words = cluster_estimates(parity, prev_ok, *current[a], *previous[a])
            for j, word in enumerate(words):
                address = bank_address(half, cluster, pusc.data_row(j))
                banks.h[4 * a + pusc.data_column(j)][address] = word
            total += noise_term(*current[a])
    return sigma2(total, lane_bits)
