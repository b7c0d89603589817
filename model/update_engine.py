"""Bit-exact reference model of the update engine (u_upd)."""

# Formats (fraction bits and total widths of signed codes)
SAMPLE_FRACTION = 15
BASIS_FRACTION = 15
BASIS_BITS = 18
P_FRACTION = 20
WIDE_BITS = 27
W_FRACTION = 24
GAIN_FRACTION = 15
GAIN_BITS = 18
GAMMA_FRACTION = 20
GAMMA_BITS = 29
RECIP_FRACTION = 16
COEF_FRACTION = 12
COEF_BITS = 14
POWER_FRACTION = 16

# Legal settings
K_MIN = 8
K_MAX = 15
P0_MIN = 0
P0_MAX = 9
P0_BIAS = 8

# Fits
FITS = 512
FIT_STRIDE = 4
DELAY_ADDRESS = 15

# Delay detector window and spacing: the fits whose n - DETECT_SPACING and n + DETECT_SPACING lie in the capture
DETECT_SPACING = 64
DETECT_FIRST = 16
DETECT_LAST = 495

# The active coefficients' error is rounded from Q2.24 to Q2.16 for the basis unit's 19-bit operand
DETECT_ERROR_SHIFT = 8
DETECT_ERROR_BITS = 19

# Exact sums: C signed, E and F unsigned
DETECT_SUM_BITS = 45
ENERGY_BITS = 40
FEEDBACK_BITS = 27

# Dead zone: no step while |C| * 2^DEAD_ZONE_SHIFT <= E, about 2.2/64 sample of error on a linear loop
DEAD_ZONE_SHIFT = 11

# No step while the feedback energy is below 1/32 of the transmit energy: F * 2^FEEDBACK_SHIFT < E
FEEDBACK_SHIFT = 19

# Reciprocal seed table on the five bits after the leading one
SEED_BITS = 5
SEED_TABLE = [((1 << 15) // (65 + 2 * i) + 1) >> 1 for i in range(1 << SEED_BITS)]

# Pipeline and schedule constants (core_clk cycles)
LANE_LATENCY = 5
RECIP_LATENCY = 11
DRAIN = 2


def round_shift(value, shift):
    """Round half up and shift right arithmetically."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


class Saturation:
    """Collects the saturation events of one update."""

    def __init__(self):
        self.hit = False

    def clip(self, value, bits):
        high = (1 << (bits - 1)) - 1
        low = -(1 << (bits - 1))
        if value > high:
            self.hit = True
            return high
        if value < low:
            self.hit = True
            return low
        return value


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def lanes_for(mem_taps):
    return {1: 1, 2: 2, 3: 4}[mem_taps]


def ceil_div(a, b):
    return -(-a // b)


def schedule(mem_taps):
    """Issue ticks of one fit, counted from its first error issue."""
    lanes = lanes_for(mem_taps)
    n = 3 * mem_taps
    steps = ceil_div(n, lanes)
    pi_steps = steps * n
    p_steps = ceil_div(n * (n + 1) // 2, lanes)
    t_active = steps + pi_steps
    t_g = max(pi_steps + max(steps, LANE_LATENCY), t_active + steps)
    t_k = t_g + steps + LANE_LATENCY - 1 + RECIP_LATENCY
    t_w = t_k + max(steps, LANE_LATENCY)
    t_p = t_w + steps
    t_detect = t_active + steps + LANE_LATENCY
    period = max(t_p + p_steps, t_p + p_steps + LANE_LATENCY - 1 - steps, t_p + LANE_LATENCY - 1)
    return {"lanes": lanes, "steps": steps, "e": 0, "pi": steps, "pi_steps": pi_steps, "active": t_active,
            "g": t_g, "k": t_k, "w": t_w, "p": t_p, "p_steps": p_steps, "detect": t_detect,
            "run": t_detect + 1, "period": period}


def prologue_cycles(mem_taps):
    fifth = 2 * max(mem_taps, 3) + mem_taps
    return 2 * mem_taps + fifth + 9


def update_cycles(mem_taps, invalid=False, hold=0):
    """Cycles from the start pulse to the done pulse; hold counts cycles of a pending commit."""
    n = 3 * mem_taps
    checked = prologue_cycles(mem_taps) + FITS * schedule(mem_taps)["period"] + DRAIN + n + 3
    if invalid:
        return checked
    return checked + hold + n + 4


def recip(gamma, sat):
    """Table-seeded reciprocal of gamma (GAMMA_FRACTION) in RECIP_FRACTION bits."""
    if gamma < (1 << (GAMMA_FRACTION - 1)):
        sat.hit = True
        gamma = 1 << (GAMMA_FRACTION - 1)
    top = gamma.bit_length() - 1
    mant = gamma >> (top - 17)
    index = (mant >> (17 - SEED_BITS)) & ((1 << SEED_BITS) - 1)
    x = SEED_TABLE[index] << 9
    for _ in range(2):
        t = round_shift(mant * x, 17)
        x = round_shift(x * ((1 << 18) - 1 - t), 17)
    shift = top - (GAMMA_FRACTION - 1)
    return sat.clip(round_shift(x, shift), GAIN_BITS)


def basis(z_i, z_q):
    """(b1, b3, b5) of one feedback sample, each an (I, Q) pair in Q2.15.

    The squared magnitude is Q1.16 and the fourth power Q2.16, both unsigned, so that no
    16-bit sample takes b3 or b5 out of 18 bits.
    """
    power = round_shift(z_i * z_i + z_q * z_q, 2 * SAMPLE_FRACTION - POWER_FRACTION)
    fourth = round_shift(power * power, POWER_FRACTION)
    b3 = tuple(round_shift(x * power, POWER_FRACTION) for x in (z_i, z_q))
    b5 = tuple(round_shift(x * fourth, POWER_FRACTION) for x in (z_i, z_q))
    return [(z_i, z_q), b3, b5]


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def requantize(value, shift, bits, sat):
    return (sat.clip(round_shift(value[0], shift), bits), sat.clip(round_shift(value[1], shift), bits))


def upper_pairs(n):
    return [(i, j) for i in range(n) for j in range(i, n)]


def sample(stream, index):
    if index < 0:
        return (0, 0)
    return stream[index]


def words_to_samples(words):
    """128-bit capture words to (I, Q) pairs, four a word, sample k in bits [32k+31:32k]."""
    out = []
    for word in words:
        for k in range(4):
            lane = (int(word) >> (32 * k)) & 0xFFFFFFFF
            out.append((to_signed(lane, 16), to_signed(lane >> 16, 16)))
    return out


def unpack_coefs(active_coefs, mem_taps):
    out = []
    for i in range(3 * mem_taps):
        word = (int(active_coefs) >> (28 * i)) & ((1 << 28) - 1)
        out.append((to_signed(word, 14), to_signed(word >> 14, 14)))
    return out


def unpack_delays(active_delays, mem_taps):
    return [(int(active_delays) >> (4 * m)) & 15 for m in range(mem_taps)]


def main_tap(delays):
    """The tap with the smallest delay, the lowest index among equal ones."""
    return min(range(len(delays)), key=lambda m: (delays[m], m))


def detector_basis(mem_taps, delays, detector):
    """For each element of the regressor, the element whose basis the detector's error multiplies with it.

    "active" (release 1.3) multiplies each active coefficient with its own basis. "collapsed" (the derivative from
    release 1.5) multiplies every tap's coefficient of a basis function with that function of the main tap, so that
    the error is that of the active coefficients collapsed onto the main tap: each basis function's weight is the
    sum of its coefficients over the taps, and no tap's delay survives in it.
    """
    if detector == "active":
        return list(range(3 * mem_taps))
    if detector != "collapsed":
        raise ValueError("unknown detector %r" % detector)
    base = 3 * main_tap(delays)
    return [base + i % 3 for i in range(3 * mem_taps)]


def update(tx, fb, active_coefs, active_delays, k, p0, mem_taps=2, state=None, detector="active"):
    """Run one update.

    tx and fb are lists of 2048 (I, Q) pairs of 16-bit codes, or 512 packed
    128-bit words each. active_coefs and active_delays are the packed buses.
    Returns (writes, invalid, mu_step, cycles). writes lists the staged-bank
    writes as (address, data) in the order the engine makes them, and is empty
    for an invalid result. mu_step is -1, 0 or +1, and cycles assumes that no
    commit is pending when the result is ready. A dict passed as state receives
    the final weights, P and the detector's sums C and E. detector is "active"
    for release 1.3's detector and "collapsed" for the derivative's from release
    1.5 (detector_basis), which also takes no step on an invalid result.
    """
    if len(tx) == FITS:
        tx = words_to_samples(tx)
    if len(fb) == FITS:
        fb = words_to_samples(fb)
    n = 3 * mem_taps
    sat = Saturation()
    coefs = unpack_coefs(active_coefs, mem_taps)
    delays = unpack_delays(active_delays, mem_taps)
    lam = (1 << GAMMA_FRACTION) - (1 << (GAMMA_FRACTION - k))

    w = [(c[0] << (W_FRACTION - COEF_FRACTION), c[1] << (W_FRACTION - COEF_FRACTION)) for c in coefs]
    start = 1 << (P_FRACTION + p0 - P0_BIAS)
    pairs = upper_pairs(n)
    p = {pair: ((start, 0) if pair[0] == pair[1] else (0, 0)) for pair in pairs}

    # The detector's fixed weights are the active coefficients
    active = list(w)
    detect = Saturation()
    columns = detector_basis(mem_taps, delays, detector)
    corr = 0
    energy = 0
    feedback = 0
    for j in range(FITS):
        now = FIT_STRIDE * j
        u = []
        for m in range(mem_taps):
            z = sample(fb, now - delays[m])
            u.extend(basis(z[0], z[1]))
        d = tx[now]

        # Error against the current weights
        acc = (d[0] << W_FRACTION, d[1] << W_FRACTION)
        for jj in range(n):
            prod = cmul(w[jj], u[jj])
            acc = (acc[0] - prod[0], acc[1] - prod[1])
        e = requantize(acc, BASIS_FRACTION, WIDE_BITS, sat)

        # Delay detector on the active coefficients' error
        if DETECT_FIRST <= j <= DETECT_LAST:
            acc = (d[0] << W_FRACTION, d[1] << W_FRACTION)
            for jj in range(n):
                prod = cmul(active[jj], u[columns[jj]])
                acc = (acc[0] - prod[0], acc[1] - prod[1])
            error = requantize(requantize(acc, BASIS_FRACTION, WIDE_BITS, detect), DETECT_ERROR_SHIFT,
                               DETECT_ERROR_BITS, detect)
            late = tx[now + DETECT_SPACING]
            early = tx[now - DETECT_SPACING]
            corr += error[0] * (late[0] - early[0]) + error[1] * (late[1] - early[1])
            energy += d[0] * d[0] + d[1] * d[1]
            z = sample(fb, now - delays[0])
            feedback += round_shift(z[0] * z[0] + z[1] * z[1], 2 * SAMPLE_FRACTION - POWER_FRACTION)

        # pi = P conj(u)
        pi = []
        for i in range(n):
            acc = (0, 0)
            for jj in range(n):
                entry = p[(i, jj)] if i <= jj else conj(p[(jj, i)])
                prod = cmul(entry, conj(u[jj]))
                acc = (acc[0] + prod[0], acc[1] + prod[1])
            pi.append(requantize(acc, BASIS_FRACTION, WIDE_BITS, sat))

        # gamma = lambda + u^T pi
        acc = lam << BASIS_FRACTION
        for i in range(n):
            acc += cmul(u[i], pi[i])[0]
        gamma = sat.clip(round_shift(acc, BASIS_FRACTION), GAMMA_BITS)
        r = recip(gamma, sat)

        # Gain vector
        shift = P_FRACTION + RECIP_FRACTION - GAIN_FRACTION
        gain = [requantize((x[0] * r, x[1] * r), shift, GAIN_BITS, sat) for x in pi]

        # Weights
        for i in range(n):
            prod = cmul(gain[i], e)
            acc = ((w[i][0] << GAIN_FRACTION) + prod[0], (w[i][1] << GAIN_FRACTION) + prod[1])
            w[i] = requantize(acc, GAIN_FRACTION, WIDE_BITS, sat)

        # P = (P - k pi^H) / lambda, upper triangle: X = P 2^15 - k_i conj(pi_j), divided by lambda as
        # X + (X >> K) + (X >> 2K) with floor shifts, then rounded by 15 bits
        for (i, jj) in pairs:
            old = p[(i, jj)]
            prod = cmul(gain[i], conj(pi[jj]))
            acc = []
            for part, term in zip(old, prod):
                x = (part << GAIN_FRACTION) - term
                acc.append(x + (x >> k) + (x >> (2 * k)))
            if i == jj:
                new = (sat.clip(round_shift(acc[0], GAIN_FRACTION), WIDE_BITS), 0)
            else:
                new = requantize(acc, GAIN_FRACTION, WIDE_BITS, sat)
            p[(i, jj)] = new

    # Result
    writes = []
    for i in range(n):
        c = requantize(w[i], W_FRACTION - COEF_FRACTION, COEF_BITS, sat)
        writes.append((i, ((c[1] & 0x3FFF) << 16) | (c[0] & 0x3FFF)))
    delay_word = 0
    for m in range(mem_taps):
        delay_word |= delays[m] << (8 * m)
    writes.append((DELAY_ADDRESS, delay_word))

    # C > 0: the feedback lags, so the alignment grows
    # The derivative's detector holds still on an invalid result, whose active coefficients may not model the loop
    held = detector == "collapsed" and sat.hit
    if held or detect.hit or (feedback << FEEDBACK_SHIFT) < energy or (abs(corr) << DEAD_ZONE_SHIFT) <= energy:
        mu_step = 0
    elif corr > 0:
        mu_step = 1
    else:
        mu_step = -1

    invalid = sat.hit
    if invalid:
        writes = []
    if state is not None:
        state.update({"w": w, "p": p, "corr": corr, "energy": energy, "feedback": feedback})
    return writes, invalid, mu_step, update_cycles(mem_taps, invalid)
