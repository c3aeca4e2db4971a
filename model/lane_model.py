import os
import re

_PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                        "..", "rtl", "common", "nutria_pkg.sv")


def _package_lane_bits(path=_PACKAGE):
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+LANE_BITS\s*=\s*(\d+)\s*;", handle.read())
    if match is None:
        raise ValueError("LANE_BITS not found in " + path)
    return int(match.group(1))


LANE_BITS = _package_lane_bits()

MOD_QPSK = 0
MOD_QAM16 = 1
MOD_QAM64 = 2
MOD_NONE = 3

# CONSTANTS
SEED_INDEX_BITS = 6        # table of 64 seeds
SEED_BITS = 10             # seed fraction bits, seeds lie in [0.5, 1)
SCALED_FRACTION = 8        # fraction bits of z * c_mod
LLR_FRACTION = 4           # fraction bits of x and the thresholds
X_LIMIT = 2047             # |x| clamp, 127.94 LLR
LLR_LIMIT = 31

# c_mod = 8 / a with six fraction bits: 8 sqrt(2), 8 sqrt(10), 8 sqrt(42)
SCALE = {MOD_QPSK: 724, MOD_QAM16: 1619, MOD_QAM64: 3318, MOD_NONE: 3318}
SCALE_FRACTION = 6


def seed(index):
    """Seed of table entry index: 1 / (interval midpoint), rounded half up."""
    return ((1 << (SEED_BITS + SEED_INDEX_BITS + 2)) // (2 * (1 << SEED_INDEX_BITS) + 2 * index + 1) + 1) >> 1


def _sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _reduce(sample, lane_bits):
    return _sext(sample, 16) >> (16 - lane_bits)


def _clamp(value, limit):
    return max(-limit, min(limit, value))


def normalize(d, lane_bits=LANE_BITS):
    """Leading-one position e and mantissa fraction of d; d = 0 is taken as 1."""
    frac = lane_bits
    exponent = d.bit_length() - 1 if d > 0 else 0
    mantissa = ((d << frac) >> exponent) & ((1 << frac) - 1)
    return exponent, mantissa


def reciprocal(mantissa, lane_bits=LANE_BITS):
    """Newton step from the table seed, 1 / (1 + mantissa / 2^F) with F + 2 fraction bits."""
    frac = lane_bits
    m = (1 << frac) + mantissa
    r0 = seed(mantissa >> (frac - SEED_INDEX_BITS))
    delta = (1 << (frac + SEED_BITS)) - m * r0
    delta_short = delta >> (SEED_BITS - 2)
    return (r0 << (frac + 2 - SEED_BITS)) + ((r0 * delta_short) >> SEED_BITS), r0, delta_short


def _demap_terms(x, t16, t32):
    magnitude = abs(x)
    return x, t16 - magnitude, t32 - magnitude, t16 - abs(magnitude - t32)


def _round_saturate(value):
    return _clamp((value + (1 << (LLR_FRACTION - 1))) >> LLR_FRACTION, LLR_LIMIT)


def lane_stages(y0, y1, h0, h1, sigma2, mod, lane_bits=LANE_BITS):
    """Every intermediate value of one subcarrier, as a dict."""
    frac = lane_bits
    y0r, y0i = (_reduce(v, lane_bits) for v in y0)
    y1r, y1i = (_reduce(v, lane_bits) for v in y1)
    h0r, h0i = (_reduce(v, lane_bits) for v in h0)
    h1r, h1i = (_reduce(v, lane_bits) for v in h1)
    sigma2 &= (1 << (2 * lane_bits)) - 1
    values = {}

    # COMBINE
    values["z_re"] = h0r * y0r + h0i * y0i + h1r * y1r + h1i * y1i
    values["z_im"] = h0r * y0i - h0i * y0r + h1r * y1i - h1i * y1r
    values["g"] = h0r * h0r + h0i * h0i + h1r * h1r + h1i * h1i
    values["d"] = values["g"] + sigma2

    # RECIPROCAL
    values["e"], values["mantissa"] = normalize(values["d"], lane_bits)
    values["r"], values["r0"], values["delta"] = reciprocal(values["mantissa"], lane_bits)

    # NORMALIZE Z AND G BY THE SAME EXPONENT
    z_limit = 1 << (frac + 4)
    values["zn_re"] = max(-z_limit, min(z_limit - 1, (values["z_re"] << frac) >> values["e"]))
    values["zn_im"] = max(-z_limit, min(z_limit - 1, (values["z_im"] << frac) >> values["e"]))
    values["gn"] = (values["g"] << frac) >> values["e"]

    # SCALE
    shift = frac + SCALE_FRACTION - SCALED_FRACTION
    values["zc_re"] = (values["zn_re"] * SCALE[mod]) >> shift
    values["zc_im"] = (values["zn_im"] * SCALE[mod]) >> shift
    shift = SCALED_FRACTION + frac + 2 - LLR_FRACTION
    values["x_re"] = _clamp((values["zc_re"] * values["r"]) >> shift, X_LIMIT)
    values["x_im"] = _clamp((values["zc_im"] * values["r"]) >> shift, X_LIMIT)
    values["beta"] = (values["gn"] * values["r"]) >> (2 * frac + 2 - 2 * LLR_FRACTION)

    # DEMAP
    t16 = values["beta"]
    t32 = 2 * values["beta"]
    i_sign, i_inner16, i_inner32, i_middle = _demap_terms(values["x_re"], t16, t32)
    q_sign, q_inner16, q_inner32, q_middle = _demap_terms(values["x_im"], t16, t32)
    if mod == MOD_QPSK:
        raw = [i_sign, q_sign, 0, 0, 0, 0]
    elif mod == MOD_QAM16:
        raw = [i_sign, i_inner16, q_sign, q_inner16, 0, 0]
    elif mod == MOD_QAM64:
        raw = [i_sign, i_inner32, i_middle, q_sign, q_inner32, q_middle]
    else:
        raw = [0] * 6
    values["raw"] = raw
    values["llr"] = [_round_saturate(v) for v in raw]
    return values


def lane_llrs(y0, y1, h0, h1, sigma2, mod, lane_bits=LANE_BITS):
    """Six LLRs (-31 to 31) of one subcarrier; samples are (re, im) 16-bit words."""
    return lane_stages(y0, y1, h0, h1, sigma2, mod, lane_bits)["llr"]


def pack_llrs(llrs):
    """The 36-bit out_llr word of six LLRs."""
    word = 0
    for index, value in enumerate(llrs):
        word |= (value & 0x3F) << (6 * index)
    return word


def reciprocal_error(lane_bits=LANE_BITS):
    """Relative error of r * 2^-e against 1/d over every d >= 1, and the ranges of r and delta.

    Every d with one mantissa gives the same r. The mantissa itself (d exact,
    e <= F) gives the lower end, and for e > F the truncated low bits of d can
    raise r * d / 2^e towards r * (m + 1) / 2^F, the upper end.
    """
    frac = lane_bits
    lowest = 0.0
    highest = 0.0
    exact_highest = 0.0
    ranges = {"r": [None, None], "delta": [None, None]}
    for mantissa in range(1 << frac):
        r, r0, delta = reciprocal(mantissa, lane_bits)
        for key, value in (("r", r), ("delta", delta)):
            low, high = ranges[key]
            ranges[key] = [value if low is None else min(low, value),
                           value if high is None else max(high, value)]
        m = (1 << frac) + mantissa
        exact = r * m / float(1 << (2 * frac + 2)) - 1.0
        upper = r * (m + 1) / float(1 << (2 * frac + 2)) - 1.0
        lowest = min(lowest, exact)
        exact_highest = max(exact_highest, exact)
        highest = max(highest, upper)
    return {"lowest": lowest, "exact_highest": exact_highest, "highest": highest,
            "r": ranges["r"], "delta": ranges["delta"]}


if __name__ == "__main__":
    print("LANE_BITS  lowest      exact d     below       r range            delta range")
    for bits in range(10, 15):
        error = reciprocal_error(bits)
        print("%9d  %+.3e  %+.3e  %+.3e  %-17s  %s"
              % (bits, error["lowest"], error["exact_highest"], error["highest"],
                 error["r"], error["delta"]))
