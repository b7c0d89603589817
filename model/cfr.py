"""Bit-exact model of the crest-factor reduction unit (clip, filter the clipping noise, subtract)."""

# Noise filter taps (sum 64) and the delay of x that matches its center
NOISE_FILTER = (1, 4, 8, 12, 14, 12, 8, 4, 1)
NOISE_SHIFT = 6
DELAY = 4

# Fraction bits of the clipping noise, in code units
NOISE_FRACTION = 4

# Input strobe of x(n) to the output strobe of y(n), in cycles
LATENCY = 22
IN_PERIOD = 8

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047

# 3 - f r0^2 with 12 fraction bits, rounded, from -fm q1 with 23 fraction bits
NEWTON_OFFSET = 3 * 4096 * 2048 + 1024


def _rsqrt_entry(index):
    # 1024 * 2 / (sqrt(a) + sqrt(b)) over f in [index/16, (index+1)/16), in integers
    if index < 16:
        return 0
    scale = 1 << 32
    den = _isqrt(index * scale * scale) + _isqrt((index + 1) * scale * scale)
    num = 8192 * scale
    return (2 * num + den) // (2 * den)


def _isqrt(value):
    root = 0
    bit = 1 << ((value.bit_length() + 1) // 2 * 2)
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


RSQRT_TABLE = tuple(_rsqrt_entry(index) for index in range(64))


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def unpack(word):
    i = word & 0xFFF
    q = (word >> 12) & 0xFFF
    return i - ((i & 0x800) << 1), q - ((q & 0x800) << 1)


def pack(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def normalize(m2):
    """Even shift of |x|^2 into [2^22, 2^24): returns (n, s) with |x|^2 = n * 4^(s - 11)."""
    s = 0
    for j in range(12):
        if (m2 >> (2 * j)) & 3:
            s = j
    return (m2 << (22 - 2 * s)) & 0xFFFFFF, s


def reciprocal_root(n):
    """1/sqrt(f) for f = n / 2^22, with 13 fraction bits (table and one Newton step)."""
    r0 = RSQRT_TABLE[n >> 18]
    nfm = (1023 - n) >> 11
    q1 = (r0 * r0 + 128) >> 8
    t3 = (NEWTON_OFFSET + nfm * q1) >> 11
    return (r0 * t3 + 512) >> 10


def clip_factor(i, q, level):
    """cm = 4096 (1 - min(1, level / |x|)) - 1, in -1 .. 4095."""
    n, s = normalize(i * i + q * q)
    r1 = reciprocal_root(n)
    g = (level * r1 + (1 << s)) >> (s + 1)
    if g >= 4096:
        return -1
    return 4095 - g


def clip_noise(i, q, level):
    """e = x - clip(x) with NOISE_FRACTION fraction bits, both components."""
    cm = clip_factor(i, q, level)
    return (cm * i + i + 128) >> 8, (cm * q + q + 128) >> 8


def subtract_filtered(x, noise):
    """x(n - DELAY) - (h * e)(n), rounded to codes but not yet saturated."""
    taps = len(NOISE_FILTER)
    history = [0] * taps
    delayed = [0] * (DELAY + 1)
    shift = NOISE_SHIFT + NOISE_FRACTION
    out = []
    for sample, e in zip(x, noise):
        history = [e] + history[:-1]
        delayed = [sample] + delayed[:-1]
        acc = sum(h * v for h, v in zip(NOISE_FILTER, history))
        out.append(((delayed[DELAY] << shift) - acc + (1 << (shift - 1))) >> shift)
    return out


def reduce_component(x, noise):
    return [saturate(v) for v in subtract_filtered(x, noise)]


def process_tags(tags):
    delayed = [0] * DELAY + [int(t) for t in tags]
    return delayed[:len(tags)]


def process(data, tags, level):
    """Packed {Q, I} words and tags in, as many out, from a zero history."""
    pairs = [unpack(word) for word in data]
    noise = [clip_noise(i, q, level) for i, q in pairs]
    out_i = reduce_component([p[0] for p in pairs], [e[0] for e in noise])
    out_q = reduce_component([p[1] for p in pairs], [e[1] for e in noise])
    out_data = [pack(i, q) for i, q in zip(out_i, out_q)]
    return out_data, process_tags(tags)
