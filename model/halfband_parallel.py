"""Bit-exact model of the fully parallel halfband interpolators (hb5 and hb6)."""

# Odd-phase coefficients (integers) and their right shift, by stage
FILTERS = {
    5: ((3, -25, 150, 150, -25, 3), 8),
    6: ((-1, 9, 9, -1), 4),
}

# Clocks between input strobes, by stage
IN_PERIOD = {5: 4, 6: 2}

# Input strobe of x(n) to the output strobe of y(2n), in cycles
LATENCY = {5: 5, 6: 4}
LATENCY_HB5 = LATENCY[5]
LATENCY_HB6 = LATENCY[6]

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def unpack(word):
    i = word & 0xFFF
    q = (word >> 12) & 0xFFF
    return i - ((i & 0x800) << 1), q - ((q & 0x800) << 1)


def pack(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def half_length(stage):
    return len(FILTERS[stage][0]) // 2


def interpolate(samples, stage):
    """One real component: N input codes give 2N output codes, from a zero history."""
    coefficients, shift = FILTERS[stage]
    taps = len(coefficients)
    center = half_length(stage) - 1
    history = [0] * taps
    out = []
    for x in samples:
        history = [int(x)] + history[:-1]
        acc = sum(c * h for c, h in zip(coefficients, history))
        out.append(saturate((acc + (1 << (shift - 1))) >> shift))
        out.append(history[center])
    return out


def interpolate_tags(tags, stage):
    """Tags at the group delay: y(2n) takes the tag of x(n-K), y(2n+1) that of x(n-K+1)."""
    k = half_length(stage)
    history = [0] * (k + 1)
    out = []
    for tag in tags:
        history = [int(tag)] + history[:-1]
        out.append(history[k])
        out.append(history[k - 1])
    return out


def process(data, tags, stage):
    """Packed {Q, I} words and tags in, twice as many out."""
    pairs = [unpack(word) for word in data]
    out_i = interpolate([p[0] for p in pairs], stage)
    out_q = interpolate([p[1] for p in pairs], stage)
    out_data = [pack(i, q) for i, q in zip(out_i, out_q)]
    return out_data, interpolate_tags(tags, stage)
