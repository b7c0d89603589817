"""Bit-exact reference model of the predistorter (u_pd)."""

import numpy as np

# Timing in core_clk cycles
PD_LATENCY = 13
BANK_STAGE = 6
SWAP_GAP = 21

# Formats
SAMPLE_BITS = 12
COEF_BITS = 14
BASIS_BITS = 16
DELAY_LINE = 16
DELAY_ADDRESS = 15
IDENTITY = 4096


def round_shift(value, shift):
    """Round half up and shift right arithmetically."""
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits, signed=True):
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    return np.clip(value, low, high)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def basis(x_i, x_q):
    """Return (b1, b3, b5) as pairs of int64 arrays (I, Q).

    b1 is the sample itself (Q0.11). The squared magnitude p is kept as an
    unsigned Q2.14 code and the fourth power q as an unsigned Q3.13 code, so
    b3 = x p comes out in Q1.14 and b5 = x q in Q2.13, each 16 bits signed.
    """
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)

    power = saturate(round_shift(x_i * x_i + x_q * x_q, 8), 16, signed=False)
    fourth = saturate(round_shift(power * power, 15), 16, signed=False)

    b3 = tuple(saturate(round_shift(x * power, 11), BASIS_BITS) for x in (x_i, x_q))
    b5 = tuple(saturate(round_shift(x * fourth, 11), BASIS_BITS) for x in (x_i, x_q))
    return (x_i, x_q), b3, b5


# Alignment of each order's products to 26 fraction bits
ORDER_SHIFT = (3, 0, 1)
SUM_FRACTION = 26


def predistort(x_i, x_q, coefs, delays, history=None):
    """Predistort a sample sequence with one bank.

    coefs holds 3*MEM_TAPS (c_i, c_q) codes in index order i = 3m + (k-1)/2,
    delays the MEM_TAPS tap delays. The basis line starts from zeros unless
    history gives the basis of earlier samples (as returned by basis()).
    """
    mem_taps = len(delays)
    orders = basis(x_i, x_q)
    count = len(orders[0][0])
    if history is None:
        offset = DELAY_LINE
        padded = [tuple(np.concatenate([np.zeros(offset, np.int64), b]) for b in order)
                  for order in orders]
    else:
        offset = len(history[0][0])
        padded = [tuple(np.concatenate([h, b]) for h, b in zip(past, order))
                  for past, order in zip(history, orders)]

    total_i = np.zeros(count, np.int64)
    total_q = np.zeros(count, np.int64)
    for m in range(mem_taps):
        start = offset - delays[m]
        for order in range(3):
            c_i, c_q = coefs[3 * m + order]
            b_i, b_q = (b[start:start + count] for b in padded[order])
            shift = ORDER_SHIFT[order]
            total_i += (c_i * b_i - c_q * b_q) << shift
            total_q += (c_i * b_q + c_q * b_i) << shift

    drop = SUM_FRACTION - (SAMPLE_BITS - 1)
    y_i = saturate(round_shift(total_i, drop), SAMPLE_BITS)
    y_q = saturate(round_shift(total_q, drop), SAMPLE_BITS)
    return y_i, y_q


# Banks

def identity_bank(mem_taps):
    coefs = [(0, 0)] * (3 * mem_taps)
    coefs[0] = (IDENTITY, 0)
    return coefs, list(range(mem_taps))


def write_bank(bank, address, wdata, mem_taps):
    coefs, delays = list(bank[0]), list(bank[1])
    if address < 3 * mem_taps:
        coefs[address] = (to_signed(wdata, COEF_BITS), to_signed(wdata >> 16, COEF_BITS))
    elif address == DELAY_ADDRESS:
        delays = [(wdata >> (8 * m)) & 0xF for m in range(mem_taps)]
    return coefs, delays


def read_bank(bank, address, mem_taps):
    coefs, delays = bank
    mask = (1 << COEF_BITS) - 1
    if address < 3 * mem_taps:
        c_i, c_q = coefs[address]
        return ((c_q & mask) << 16) | (c_i & mask)
    if address == DELAY_ADDRESS:
        return sum(d << (8 * m) for m, d in enumerate(delays))
    return 0


def pack_coefs(bank):
    mask = (1 << COEF_BITS) - 1
    return sum((((c_q & mask) << COEF_BITS) | (c_i & mask)) << (28 * i)
               for i, (c_i, c_q) in enumerate(bank[0]))


def pack_delays(bank):
    return sum(d << (4 * m) for m, d in enumerate(bank[1]))


def encode_coef(c_i, c_q):
    mask = (1 << COEF_BITS) - 1
    return ((c_q & mask) << 16) | (c_i & mask)


def encode_delays(delays):
    return sum(d << (8 * m) for m, d in enumerate(delays))


# Cycle timing of the stream and the swap

def run(x_i, x_q, tags, events, mem_taps, strobes=None):
    """Run the unit cycle by cycle on a tagged stream.

    Index c of every input array is the content of the in_data register in
    cycle c, the first cycle after reset. events maps a cycle to a list of
    ("write", address, wdata) and ("commit",) entries, which are the
    bank_we and commit_set inputs of that cycle. Index c of every output
    array is the value of that output in cycle c. Output data of slots
    without a strobe is not defined and is returned as 0.
    """
    count = len(x_i)
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    tags = np.asarray(tags, dtype=np.int64)
    strobes = np.ones(count, np.int64) if strobes is None else np.asarray(strobes, np.int64)

    staged = identity_bank(mem_taps)
    active = identity_bank(mem_taps)
    pending = 0
    quiet = 0

    staged_trace, active_trace = [], []
    pending_trace = np.zeros(count, np.int64)
    swap_trace = np.zeros(count, np.int64)
    swap_cycles = []
    for c in range(count):
        staged_trace.append(staged)
        active_trace.append(active)
        pending_trace[c] = pending

        swap = pending and quiet >= SWAP_GAP
        commit = False
        next_staged = staged
        for event in events.get(c, []):
            if event[0] == "write":
                next_staged = write_bank(next_staged, event[1], event[2], mem_taps)
            elif event[0] == "commit":
                commit = True

        if swap:
            active = staged
            swap_cycles.append(c + 1)
        staged = next_staged
        pending = int((pending and not swap) or commit)
        if c + 1 < count:
            swap_trace[c + 1] = int(swap)
        if strobes[c]:
            quiet = 0 if tags[c] else min(quiet + 1, SWAP_GAP)

    # Each strobed sample takes the bank that is active BANK_STAGE cycles later
    picked = np.flatnonzero(strobes)
    orders = basis(x_i[picked], x_q[picked])
    zeros = np.zeros(DELAY_LINE, np.int64)
    padded = [tuple(np.concatenate([zeros, b]) for b in order) for order in orders]
    y_i = np.zeros(count, np.int64)
    y_q = np.zeros(count, np.int64)
    for position, cycle in enumerate(picked):
        out = cycle + PD_LATENCY
        if out >= count:
            break
        bank = active_trace[cycle + BANK_STAGE]
        history = [tuple(b[position:position + DELAY_LINE] for b in order) for order in padded]
        sample_i, sample_q = predistort(x_i[cycle:cycle + 1], x_q[cycle:cycle + 1],
                                        bank[0], bank[1], history=history)
        y_i[out] = sample_i[0]
        y_q[out] = sample_q[0]

    out_stb = np.zeros(count, np.int64)
    out_tag = np.zeros(count, np.int64)
    out_stb[PD_LATENCY:] = strobes[:count - PD_LATENCY]
    out_tag[PD_LATENCY:] = (strobes & tags)[:count - PD_LATENCY]
    return {
        "y_i": y_i, "y_q": y_q, "stb": out_stb, "tag": out_tag,
        "commit_pending": pending_trace, "swap_done": swap_trace, "swap_cycles": swap_cycles,
        "staged": staged_trace, "active": active_trace,
    }
