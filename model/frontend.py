"""Bit-exact model of the front end: symbol mapper, RRC interpolator and serial halfbands (hb1 to hb4)."""

# Symbol timing
SYMBOL_PERIOD = 256
FLUSH_SYMBOLS = 16
TAIL_SYMBOLS = 4
GAP_SYMBOLS = 4

# Symbol amplitudes. QPSK has the average power of 16-QAM.
QPSK_LEVEL = 483
QAM16_LEVELS = {0b00: -648, 0b01: -216, 0b11: 216, 0b10: 648}

# First-byte handshake (phase 0) to the symbol's out_stb, which is also the strobe's phase
MAP_LATENCY = 2

# RRC: 33 taps of 12 bits, 10 fraction bits, 4 samples a symbol
RRC_TAPS = (
    22, 10, -19, -44, -38, 6, 67, 96, 54, -56, -174, -204, -66, 244, 637, 966,
    1094,
    966, 637, 244, -66, -204, -174, -56, 54, 96, 67, 6, -38, -44, -19, 10, 22,
)
RRC_FRACTION = 10
RRC_FACTOR = 4
RRC_IN_PERIOD = 256
RRC_OUT_PERIOD = 64
RRC_CENTER = 4

# Input strobe of x(m) to the output strobe of y(4m)
RRC_LATENCY = 29

# Halfbands: odd-phase coefficients from the center outwards, and their fraction bits
HB_COEFS = {1: (608, -113, 17), 2: (9, -1), 3: (9, -1), 4: (9, -1)}
HB_FRACTION = {1: 10, 2: 4, 3: 4, 4: 4}
HB_IN_PERIOD = {1: 64, 2: 32, 3: 16, 4: 8}

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047


def csd(value):
    """Canonical signed digits of an integer, as (sign, shift) pairs from the least significant."""
    digits = []
    shift = 0
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((digit, shift))
            value -= digit
        value >>= 1
        shift += 1
    return digits


def hb_digits(stage):
    """Nonzero CSD digits a channel needs, one per cycle in the serial datapath."""
    return sum(len(csd(abs(c))) for c in HB_COEFS[stage])


def hb_latency(stage):
    """Input strobe of x(n) to the output strobe of y(2n)."""
    return 2 * hb_digits(stage) + 3


HB_LATENCY = {stage: hb_latency(stage) for stage in HB_COEFS}


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def round_shift(value, shift):
    return saturate((value + (1 << (shift - 1))) >> shift)


def unpack(word):
    i = word & 0xFFF
    q = (word >> 12) & 0xFFF
    return i - ((i & 0x800) << 1), q - ((q & 0x800) << 1)


def pack(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


# Symbol mapper

def map_symbol(bits, mod16):
    """Gray mapping: QPSK takes I from bit 0 and Q from bit 1, 16-QAM I from bits 1:0 and Q from 3:2."""
    if mod16:
        return QAM16_LEVELS[bits & 3], QAM16_LEVELS[(bits >> 2) & 3]
    i = QPSK_LEVEL if bits & 1 else -QPSK_LEVEL
    q = QPSK_LEVEL if bits & 2 else -QPSK_LEVEL
    return i, q


def byte_symbols(byte, mod16):
    width = 4 if mod16 else 2
    return [map_symbol(byte >> (width * k), mod16) for k in range(8 // width)]


def packets_of(data, lasts):
    packets = []
    current = []
    for index, last in enumerate(lasts):
        current.append(index)
        if last:
            packets.append(current)
            current = []
    if current:
        raise ValueError("the last packet has no sym_last byte")
    return packets


def map_symbols(data, lasts, mod16, starts=None, late=None):
    """Symbol slots from the first one after reset (out_stb in cycle 2 + 256 k of slot k).

    mod16 is cfg_mod16 at each byte's handshake (a list) or one value, and only a packet's first
    byte counts. starts gives the slot of each packet's first symbol (default: the earliest), and
    late[b] the slots that go missing before byte b (tagged zeros with an underrun pulse).
    Returns lists of {Q, I} words, tags and underrun pulses, one entry a slot.
    """
    if not isinstance(mod16, (list, tuple)):
        mod16 = [mod16] * len(data)
    late = late or [0] * len(data)
    words = []
    tags = []
    underrun = []

    def emit(i, q, tag, missing=0):
        words.append(pack(i, q))
        tags.append(tag)
        underrun.append(missing)

    for _ in range(FLUSH_SYMBOLS):
        emit(0, 0, 0)
    for number, packet in enumerate(packets_of(data, lasts)):
        start = len(words) if starts is None else starts[number]
        if start < len(words):
            raise ValueError(f"packet {number} cannot start in slot {start}")
        while len(words) < start:
            emit(0, 0, 0)
        mode = mod16[packet[0]]
        for position, index in enumerate(packet):
            if position == 0 and late[index]:
                raise ValueError("a first byte cannot be late")
            for _ in range(late[index]):
                emit(0, 0, 1, 1)
            for i, q in byte_symbols(data[index], mode):
                emit(i, q, 1)
        for _ in range(TAIL_SYMBOLS):
            emit(0, 0, 1)
        for _ in range(GAP_SYMBOLS):
            emit(0, 0, 0)
    return words, tags, underrun


def map_timed(data, lasts, mod16, offers):
    """Handshake timing of a source that raises sym_valid for byte b in cycle offers[b] and holds it.

    Cycle 0 is the first cycle after reset. Returns the handshake cycles and the map_symbols
    arguments (starts, late) that follow from them.
    """
    if not isinstance(mod16, (list, tuple)):
        mod16 = [mod16] * len(data)
    accepted = [0] * len(data)
    late = [0] * len(data)
    starts = []
    earliest = FLUSH_SYMBOLS
    for packet in packets_of(data, lasts):
        width = 4 if mod16[packet[0]] else 2
        per_byte = 8 // width
        first = packet[0]
        slot = max(earliest, -(-offers[first] // SYMBOL_PERIOD))
        accepted[first] = slot * SYMBOL_PERIOD
        starts.append(slot)
        # slot in which each byte leaves the holding register, and its last symbol's slot
        moved = slot
        end = slot + per_byte - 1
        for index in packet[1:]:
            accepted[index] = max(offers[index], moved * SYMBOL_PERIOD + 2)
            moved = max(end + 1, -(-accepted[index] // SYMBOL_PERIOD))
            late[index] = moved - end - 1
            end = moved + per_byte - 1
        earliest = end + TAIL_SYMBOLS + GAP_SYMBOLS + 1
    return accepted, starts, late


def map_cycle(slot):
    """Cycle of the mapper's out_stb for a slot, counted from the first cycle after reset."""
    return MAP_LATENCY + SYMBOL_PERIOD * slot


# RRC interpolator

def rrc_component(samples):
    taps = len(RRC_TAPS)
    history = [0] * ((taps + RRC_FACTOR - 1) // RRC_FACTOR)
    out = []
    for x in samples:
        history = [int(x)] + history[:-1]
        for phase in range(RRC_FACTOR):
            acc = sum(RRC_TAPS[RRC_FACTOR * k + phase] * history[k]
                      for k in range(len(history)) if RRC_FACTOR * k + phase < taps)
            out.append(round_shift(acc, RRC_FRACTION))
    return out


def rrc_tags(tags):
    history = [0] * (RRC_CENTER + 1)
    out = []
    for tag in tags:
        history = [int(tag)] + history[:-1]
        out += [history[RRC_CENTER]] * RRC_FACTOR
    return out


def rrc_interp(data, tags):
    """Packed {Q, I} symbols and tags in, four times as many out, from a zero history."""
    pairs = [unpack(word) for word in data]
    out_i = rrc_component([p[0] for p in pairs])
    out_q = rrc_component([p[1] for p in pairs])
    return [pack(i, q) for i, q in zip(out_i, out_q)], rrc_tags(tags)


def rrc_cycles(in_cycles):
    """Output strobe cycles for a list of input strobe cycles."""
    return [t + RRC_LATENCY + RRC_OUT_PERIOD * p for t in in_cycles for p in range(RRC_FACTOR)]


# Serial halfbands

def halfband_component(samples, stage):
    """y(2n) interpolates between x(n-K) and x(n-K+1), y(2n+1) is x(n-K+1)."""
    coefs = HB_COEFS[stage]
    half = len(coefs)
    history = [0] * (2 * half)
    out = []
    for x in samples:
        history = [int(x)] + history[:-1]
        acc = sum(c * (history[half - 1 - j] + history[half + j]) for j, c in enumerate(coefs))
        out.append(round_shift(acc, HB_FRACTION[stage]))
        out.append(history[half - 1])
    return out


def halfband_tags(tags, stage):
    half = len(HB_COEFS[stage])
    history = [0] * (half + 1)
    out = []
    for tag in tags:
        history = [int(tag)] + history[:-1]
        out += [history[half], history[half - 1]]
    return out


def halfband(stage, data, tags):
    """Packed {Q, I} words and tags in, twice as many out, from a zero history."""
    pairs = [unpack(word) for word in data]
    out_i = halfband_component([p[0] for p in pairs], stage)
    out_q = halfband_component([p[1] for p in pairs], stage)
    return [pack(i, q) for i, q in zip(out_i, out_q)], halfband_tags(tags, stage)


def halfband_cycles(stage, in_cycles):
    half_period = HB_IN_PERIOD[stage] // 2
    return [t + HB_LATENCY[stage] + half_period * p for t in in_cycles for p in range(2)]


def first_tag_delay(stages=(1, 2, 3, 4), cfr_delay=0):
    """Cycles from a packet's first-byte handshake to the first tagged output of the last stage.

    The RRC's first tagged output is the one centered on the first symbol. A halfband's is the
    center sample of the first tagged input, the second output of the pair that the input K - 1
    places later starts. CFR sits between hb3 and hb4, and cfr_delay is the cycles from its first
    tagged input strobe to its first tagged output strobe (its sample delay times 8 plus its latency).
    """
    cycles = MAP_LATENCY + RRC_CENTER * RRC_IN_PERIOD + RRC_LATENCY
    for stage in stages:
        if stage == 4:
            cycles += cfr_delay
        period = HB_IN_PERIOD[stage]
        cycles += (len(HB_COEFS[stage]) - 1) * period + period // 2 + HB_LATENCY[stage]
    return cycles


# Coefficient design (floating point, only to derive and check the integer constants above)

def design_rrc(beta=0.25, factor=RRC_FACTOR, span=8, fraction=RRC_FRACTION):
    import numpy as np
    t = np.arange(-span * factor // 2, span * factor // 2 + 1) / factor
    h = np.empty(len(t))
    for n, x in enumerate(t):
        if x == 0:
            h[n] = 1 - beta + 4 * beta / np.pi
        elif abs(abs(4 * beta * x) - 1) < 1e-12:
            h[n] = beta / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * beta))
                                        + (1 - 2 / np.pi) * np.cos(np.pi / (4 * beta)))
        else:
            h[n] = (np.sin(np.pi * x * (1 - beta)) + 4 * beta * x * np.cos(np.pi * x * (1 + beta))) \
                / (np.pi * x * (1 - (4 * beta * x) ** 2))
    # unity gain for each output phase on average
    h *= factor / h.sum()
    return tuple(int(v) for v in np.round(h * (1 << fraction)))


def halfband_figures(stage, passband_hz=2.5e6):
    """Worst passband deviation (dB) and worst image level (dB) of a halfband, at its output rate."""
    import numpy as np
    out_rate = 1024e6 / (HB_IN_PERIOD[stage] // 2)
    coefs = HB_COEFS[stage]
    scale = 1 << HB_FRACTION[stage]

    def response(f):
        w = 2 * np.pi * f / out_rate
        return 0.5 + sum(c / scale * np.cos((2 * j + 1) * w) for j, c in enumerate(coefs))

    passband = response(np.linspace(0, passband_hz, 400))
    image = response(np.linspace(out_rate / 2 - passband_hz, out_rate / 2, 400))
    ripple = 20 * np.log10(np.abs(passband)).max() - 20 * np.log10(np.abs(passband)).min()
    return ripple, 20 * np.log10(np.abs(image).max())
