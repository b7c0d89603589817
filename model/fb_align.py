"""Bit-exact model of the feedback alignment (cubic Lagrange fractional advance in 1/64 steps)."""

# Port sample r(n) with mu = 0 leaves on fb_data this many cycles later
LATENCY = 9

# The output in cycle k is computed with the cfg_mu value seen in cycle k - MU_LATENCY
MU_LATENCY = 6

# Window offsets around x0, oldest first
WINDOW = (-1, 0, 1, 2)

MU_STEPS = 64
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
OUT_MIN = -32768
OUT_MAX = 32767

# Every weight of lagrange_weights(mu) is over this denominator (2 * 64^3)
WEIGHT_SCALE = 2 * MU_STEPS ** 3

# Exact floor division by 3 of an unsigned number below 2^19: (m * RECIPROCAL) >> RECIPROCAL_SHIFT
RECIPROCAL = 174763
RECIPROCAL_SHIFT = 19

# Offsets that keep the divided number positive: x0 + X0_OFFSET, and X0_OFFSET / 16 * 3 * 2^15 in total
X0_OFFSET = 2560
QUOTIENT_OFFSET = X0_OFFSET * 16


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    """24-bit {Q, I} port word to (I, Q) codes."""
    return to_signed(word, 12), to_signed(word >> 12, 12)


def pack(i, q):
    """(I, Q) output codes to the 32-bit fb_data word."""
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def saturate(value):
    return max(OUT_MIN, min(OUT_MAX, value))


def lagrange_weights(mu):
    """Integer weights of x(-1), x(0), x(1), x(2) for an advance of mu/64, over WEIGHT_SCALE."""
    return (-mu * (mu - 64) * (mu - 128) // 3,
            (mu + 64) * (mu - 64) * (mu - 128),
            -(mu + 64) * mu * (mu - 128),
            (mu + 64) * mu * (mu - 64) // 3)


def interpolate(xm1, x0, x1, x2, mu):
    """The exact Lagrange value at x0 + mu/64, in Q0.15, rounded half up and saturated."""
    total = sum(w * x for w, x in zip(lagrange_weights(mu), (xm1, x0, x1, x2)))
    # total / WEIGHT_SCALE is in input units (code / 2048); Q0.15 is 16 times that
    return saturate((total + (1 << 14)) >> 15)


def farrow_steps(xm1, x0, x1, x2, mu):
    """The pipeline's intermediate integers for one rail, by stage name."""
    c1 = 6 * x1 - 2 * xm1 - 3 * x0 - x2
    d2 = xm1 - 2 * x0 + x1
    c3 = x2 - xm1 + 3 * x0 - 3 * x1
    u = 192 * d2 + mu * c3
    v = 4096 * c1 + mu * u
    x0_offset = 3 * (x0 + X0_OFFSET)
    w = mu * v + x0_offset * (1 << 19) + 49152
    m = w >> 15
    q = (m * RECIPROCAL) >> RECIPROCAL_SHIFT
    out = saturate(q - QUOTIENT_OFFSET)
    return {"c1": c1, "d2": d2, "c3": c3, "u": u, "v": v, "x0_offset": x0_offset, "w": w, "m": m, "q": q,
            "out": out}


def align(valid, data, mu):
    """Cycle-accurate port model after reset.

    valid, data and mu are per-cycle lists of rf_rx_valid, rf_rx_data (24-bit words) and cfg_mu, with
    cycle 0 the first cycle after reset. Returns per-cycle lists (fb_valid, fb_data); fb_data is None
    in cycles that carry no valid sample.
    """
    cycles = len(valid)
    out_valid = [False] * cycles
    out_data = [None] * cycles
    for k in range(cycles):
        oldest = k - LATENCY + WINDOW[0]
        newest = k - LATENCY + WINDOW[-1]
        if oldest < 0 or newest >= cycles or not all(valid[oldest:newest + 1]):
            continue
        rails = [unpack(data[n]) for n in range(oldest, newest + 1)]
        step = mu[k - MU_LATENCY]
        i = interpolate(*(r[0] for r in rails), step)
        q = interpolate(*(r[1] for r in rails), step)
        out_valid[k] = True
        out_data[k] = pack(i, q)
    return out_valid, out_data
