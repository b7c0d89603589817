"""Top-level reference model of titmouse_dpd, with the testbench's feedback loop."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import capture  # noqa: E402
import cfr  # noqa: E402
import fb_align  # noqa: E402
import frontend  # noqa: E402
import halfband_parallel  # noqa: E402
import predistorter  # noqa: E402
import registers  # noqa: E402
import update_engine  # noqa: E402

# Cycle 0 of the model is the first core cycle after the synchronized reset falls, which is SYNC_STAGES
# cycles after the cycle in which core_rst_n rises.
SYNC_STAGES = 2
FLUSH_CYCLES = frontend.FLUSH_SYMBOLS * frontend.SYMBOL_PERIOD
UPDATE_BOUND = 45000

CAPTURE_SAMPLES = 2048
CAPTURE_WORDS = 512

# Behavioural PA of the testbench: a lag of f/64 sample (a quarter by default), gain and mild AM/AM
# compression, or a linear one, and a phase turn of (cos + j sin)/4096 on either
PA_GAIN = 3900
PA_SHIFT = 11
PA_FRAC = 16
TURN_ONE = 4096


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    return signed(word, 12), signed(int(word) >> 12, 12)


def pack(i, q):
    return ((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF)


def saturate(value, bits=12):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# Front end

def stage_cycles(in_cycles, latency, period, factor):
    """Output strobe cycles of an interpolator by factor from its input strobe cycles."""
    step = period // factor
    return [t + latency + step * p for t in in_cycles for p in range(factor)]


def front_end(data, lasts, mod16, offers, cfr_level, cycles):
    """The chain up to the predistorter input, cycle by cycle.

    data and lasts are the bytes of all packets, offers[b] the first cycle in which the source offers byte b.
    Returns the handshake timing and the hb6 output register content in each of cycles cycles.
    """
    accepted, starts, late = frontend.map_timed(data, lasts, mod16, offers)
    words, tags, underrun = frontend.map_symbols(data, lasts, mod16, starts, late)
    slots = -(-cycles // frontend.SYMBOL_PERIOD) + 2
    while len(words) < slots:
        words.append(0)
        tags.append(0)
        underrun.append(0)
    slot_cycles = [frontend.map_cycle(k) for k in range(len(words))]

    rrc_data, rrc_tag = frontend.rrc_interp(words, tags)
    rrc_cyc = frontend.rrc_cycles(slot_cycles)

    hb_data, hb_tag, hb_cyc = rrc_data, rrc_tag, rrc_cyc
    for stage in (1, 2, 3):
        hb_data, hb_tag = frontend.halfband(stage, hb_data, hb_tag)
        hb_cyc = frontend.halfband_cycles(stage, hb_cyc)

    hb_data, hb_tag = cfr.process(hb_data, hb_tag, cfr_level)
    hb_cyc = [t + cfr.LATENCY for t in hb_cyc]

    hb_data, hb_tag = frontend.halfband(4, hb_data, hb_tag)
    hb_cyc = frontend.halfband_cycles(4, hb_cyc)

    for stage in (5, 6):
        hb_data, hb_tag = halfband_parallel.process(hb_data, hb_tag, stage)
        hb_cyc = stage_cycles(hb_cyc, halfband_parallel.LATENCY[stage], halfband_parallel.IN_PERIOD[stage], 2)

    first = hb_cyc[0]
    if hb_cyc[-1] - first != len(hb_cyc) - 1:
        raise RuntimeError("hb6 strobes are not one a cycle")
    x_i = np.zeros(cycles, np.int64)
    x_q = np.zeros(cycles, np.int64)
    tag = np.zeros(cycles, np.int64)
    stb = np.zeros(cycles, np.int64)
    count = min(len(hb_data), cycles - first)
    pairs = [unpack(w) for w in hb_data[:count]]
    x_i[first:first + count] = [p[0] for p in pairs]
    x_q[first:first + count] = [p[1] for p in pairs]
    tag[first:first + count] = hb_tag[:count]
    stb[first:first + count] = 1

    underrun_cycles = [slot_cycles[k] for k, pulse in enumerate(underrun) if pulse]
    return {"accepted": accepted, "starts": starts, "late": late, "x_i": x_i, "x_q": x_q, "tag": tag,
            "stb": stb, "underrun": underrun_cycles}


# Predistorter

def bank_control(tags, stb, events, mem_taps):
    """Staged and active banks by cycle, following the predistorter's commit and swap rule.

    events[c] lists what reaches the bank in cycle c: ("write", address, data) lands at the edge that ends c,
    ("commit",) arms the swap from c + 1, and ("cancel",), release 1.2's cancel, disarms it at that edge and
    stops a swap due in c.

    Returns the active bank index of each cycle, the list of banks, the commit-pending trace and the swap
    cycles, as predistorter.run gives them.
    """
    count = len(tags)
    staged = predistorter.identity_bank(mem_taps)
    banks = [staged]
    active_index = 0
    pending = 0
    quiet = 0
    active = np.zeros(count, np.int64)
    pending_trace = np.zeros(count, np.int64)
    swaps = []
    staged_at = {}
    for c in range(count):
        active[c] = active_index
        pending_trace[c] = pending
        commit = False
        cancel = False
        next_staged = staged
        for event in events.get(c, []):
            if event[0] == "write":
                next_staged = predistorter.write_bank(next_staged, event[1], event[2], mem_taps)
            elif event[0] == "commit":
                commit = True
            elif event[0] == "cancel":
                cancel = True
        swap = pending and quiet >= predistorter.SWAP_GAP and not cancel
        if swap:
            banks.append(staged)
            active_index = len(banks) - 1
            swaps.append(c + 1)
        staged = next_staged
        staged_at[c + 1] = staged
        pending = int(((pending and not swap) or commit) and not cancel)
        if stb[c]:
            quiet = 0 if tags[c] else min(quiet + 1, predistorter.SWAP_GAP)
    return active, banks, pending_trace, swaps


def transmit(chain, events, mem_taps):
    """rf_tx_valid and rf_tx_data in each cycle, with the bank traces of the predistorter."""
    x_i, x_q, tags, stb = chain["x_i"], chain["x_q"], chain["tag"], chain["stb"]
    count = len(tags)
    active, banks, pending, swaps = bank_control(tags, stb, events, mem_taps)
    picked = np.flatnonzero(stb)
    y_i = np.zeros(count, np.int64)
    y_q = np.zeros(count, np.int64)
    lookup = np.minimum(picked + predistorter.BANK_STAGE, count - 1)
    bank_of = active[lookup]
    for index in np.unique(bank_of):
        coefs, delays = banks[index]
        out_i, out_q = predistorter.predistort(x_i[picked], x_q[picked], coefs, delays)
        chosen = bank_of == index
        y_i[picked[chosen]] = out_i[chosen]
        y_q[picked[chosen]] = out_q[chosen]
    latency = predistorter.PD_LATENCY
    valid = np.zeros(count, np.int64)
    valid[latency:] = (stb & tags)[:count - latency]
    out_i = np.zeros(count, np.int64)
    out_q = np.zeros(count, np.int64)
    out_i[latency:] = y_i[:count - latency]
    out_q[latency:] = y_q[:count - latency]
    data = np.where(valid != 0, ((out_q & 0xFFF) << 12) | (out_i & 0xFFF), 0)
    return {"valid": valid, "data": data, "active": active, "banks": banks, "commit_pending": pending,
            "swap_cycles": swaps}


def transmit_reference(chain, events, mem_taps):
    """The same from the unit's own cycle model, which is exact but slow."""
    result = predistorter.run(chain["x_i"], chain["x_q"], chain["tag"], events, mem_taps, strobes=chain["stb"])
    valid = result["tag"]
    data = np.where(valid != 0, ((result["y_q"] & 0xFFF) << 12) | (result["y_i"] & 0xFFF), 0)
    return {"valid": valid, "data": data, "swap_cycles": result["swap_cycles"],
            "commit_pending": result["commit_pending"]}


def packets_out(valid):
    """(first cycle, length) of every run of rf_tx_valid."""
    runs = []
    start = None
    for c, v in enumerate(valid):
        if v and start is None:
            start = c
        elif not v and start is not None:
            runs.append((start, c - start))
            start = None
    if start is not None:
        runs.append((start, len(valid) - start))
    return runs


# Feedback loop of the testbench

def pa_sample(now, previous, frac=PA_FRAC):
    n_i, n_q = unpack(now)
    p_i, p_q = unpack(previous)
    x_i = ((64 - frac) * n_i + frac * p_i + 32) >> 6
    x_q = ((64 - frac) * n_q + frac * p_q + 32) >> 6
    power = x_i * x_i + x_q * x_q
    gain = PA_GAIN - (power >> PA_SHIFT)
    return pack(saturate((x_i * gain + 2048) >> 12), saturate((x_q * gain + 2048) >> 12))


def turn_sample(word, turn):
    """The PA output turned by (cos + j sin)/4096, turn = (cos, sin)."""
    y_i, y_q = unpack(word)
    cos, sin = turn
    return pack(saturate((y_i * cos - y_q * sin + 2048) >> 12), saturate((y_i * sin + y_q * cos + 2048) >> 12))


def linear_sample(now, previous, frac, gain):
    """The linear PA: a delay of frac/64 sample by linear interpolation and a real gain of gain/4096."""
    n_i, n_q = unpack(now)
    p_i, p_q = unpack(previous)
    x_i = (64 - frac) * n_i + frac * p_i
    x_q = (64 - frac) * n_q + frac * p_q
    return pack(saturate((x_i * gain + (1 << 17)) >> 18), saturate((x_q * gain + (1 << 17)) >> 18))


def pa_loop(tx_valid, tx_data, delay, gaps=(), linear=None, frac=PA_FRAC, turn=None):
    """rf_rx_valid and rf_rx_data in each cycle: the PA applied to rf_tx delay cycles earlier.

    gaps lists (first cycle, length) spans in which the testbench holds rf_rx_valid low. linear is None for
    the compressing PA (pa_sample with frac) or (frac, gain) for the linear one (linear_sample), over whole
    arrays. turn is None or (cos, sin) of a phase turn after either PA (turn_sample).
    """
    tx_valid = np.asarray(tx_valid, np.int64)
    count = len(tx_valid)
    now = np.where(tx_valid != 0, np.asarray(tx_data, np.int64), 0)
    previous = np.concatenate([np.zeros(1, np.int64), now[:-1]])

    def part(word, shift):
        value = (word >> shift) & 0xFFF
        return value - ((value & 0x800) << 1)

    if linear is None:
        x_i = ((64 - frac) * part(now, 0) + frac * part(previous, 0) + 32) >> 6
        x_q = ((64 - frac) * part(now, 12) + frac * part(previous, 12) + 32) >> 6
        gain = PA_GAIN - ((x_i * x_i + x_q * x_q) >> PA_SHIFT)
        y_i = np.clip((x_i * gain + 2048) >> 12, -2048, 2047)
        y_q = np.clip((x_q * gain + 2048) >> 12, -2048, 2047)
    else:
        frac, gain = linear
        x_i = (64 - frac) * part(now, 0) + frac * part(previous, 0)
        x_q = (64 - frac) * part(now, 12) + frac * part(previous, 12)
        y_i = np.clip((x_i * gain + (1 << 17)) >> 18, -2048, 2047)
        y_q = np.clip((x_q * gain + (1 << 17)) >> 18, -2048, 2047)
    if turn is not None:
        cos, sin = turn
        y_i, y_q = (np.clip((y_i * cos - y_q * sin + 2048) >> 12, -2048, 2047),
                    np.clip((y_i * sin + y_q * cos + 2048) >> 12, -2048, 2047))
    out = ((y_q & 0xFFF) << 12) | (y_i & 0xFFF)
    rx_valid = np.zeros(count, np.int64)
    rx_data = np.zeros(count, np.int64)
    rx_valid[delay:] = tx_valid[:count - delay]
    rx_data[delay:] = np.where(tx_valid[:count - delay] != 0, out[:count - delay], 0)
    for start, length in gaps:
        rx_valid[start:start + length] = 0
        rx_data[start:start + length] = 0
    return rx_valid, rx_data


def pa_loop_scheduled(tx_valid, tx_data, settings, gaps=(), turn=None):
    """pa_loop with the PA changing over time.

    settings lists (first cycle, delay) or (first cycle, delay, frac) for the compressing PA, or (first cycle,
    delay, frac, gain) for the linear one.
    """
    count = len(tx_valid)
    rx_valid = np.zeros(count, np.int64)
    rx_data = np.zeros(count, np.int64)
    bounds = [entry[0] for entry in settings[1:]] + [count]
    for entry, end in zip(settings, bounds):
        start, delay = entry[:2]
        linear = tuple(entry[2:]) if len(entry) > 3 else None
        frac = entry[2] if len(entry) == 3 else PA_FRAC
        part_valid, part_data = pa_loop(tx_valid[:end], tx_data[:end], delay, linear=linear, frac=frac,
                                        turn=turn)
        rx_valid[start:end] = part_valid[start:end]
        rx_data[start:end] = part_data[start:end]
    for start, length in gaps:
        rx_valid[start:start + length] = 0
        rx_data[start:start + length] = 0
    return rx_valid, rx_data


# Feedback alignment and capture

def align_span(rx_valid, rx_data, mu, first, last):
    """fb_valid and fb_data of fb_align for cycles first to last, mu a per-cycle array."""
    margin = fb_align.LATENCY + len(fb_align.WINDOW) + fb_align.MU_LATENCY
    base = max(0, first - margin)
    valid = [bool(v) for v in rx_valid[base:last + 1]]
    data = [int(d) for d in rx_data[base:last + 1]]
    steps = [int(m) for m in mu[base:last + 1]]
    out_valid, out_data = fb_align.align(valid, data, steps)
    # Cycles too close to the span's start lack their history; they are outside first .. last
    return out_valid[first - base:], out_data[first - base:]


def capture_window(tx, rx_valid, rx_data, mu, start, delay, cancel=None):
    """One capture started by cap_start in cycle start, with integer delay D.

    Returns the outcome ("done", "abort", "waiting" or "cancelled"), the first cycle of its transmit window,
    the cycle of its last or offending sample, and the 512 transmit and 512 feedback words. cancel is the cycle
    in which cap_cancel reaches the capture unit, if any. A cancelled capture gives the words that it wrote
    and None for the others.
    """
    count = len(tx["valid"])
    first_guess = start + capture.START_LATENCY
    last_needed = min(count - 1, first_guess + delay + capture.WINDOW + 4096)
    fb_valid, fb_data = align_span(rx_valid, rx_data, mu, first_guess, last_needed)
    fb_ok = np.zeros(count, bool)
    fb_ok[first_guess:first_guess + len(fb_valid)] = fb_valid
    tx_ok = tx["valid"] != 0
    outcome, first, last = capture.windows(tx_ok, fb_ok, start, delay)
    tx_count = fb_count = CAPTURE_WORDS
    if cancel is not None and cancel > start and (outcome == "waiting" or cancel <= last):
        outcome, last = "cancelled", None
        tx_count, fb_count = capture.words_before(first, delay, cancel)
    elif outcome != "done":
        return outcome, first, last, None, None
    tx_words = []
    fb_words = []
    for w in range(CAPTURE_WORDS):
        lanes = [capture.tx_sample(int(tx["data"][first + 4 * w + k])) for k in range(4)] if w < tx_count else None
        tx_words.append(capture.pack_word(lanes) if lanes else None)
        lanes = [fb_data[first + delay + 4 * w + k - first_guess] for k in range(4)] if w < fb_count else None
        fb_words.append(capture.pack_word(lanes) if lanes else None)
    return outcome, first, last, tx_words, fb_words


def run_update(tx_words, fb_words, bank, k, p0, mem_taps, state=None, detector="active"):
    """The update engine on one capture, starting from the given active bank; state and detector as in
    update_engine.update."""
    coefs = predistorter.pack_coefs(bank)
    delays = predistorter.pack_delays(bank)
    result = update_engine.update(tx_words, fb_words, coefs, delays, k, p0, mem_taps, state, detector)
    writes, invalid, mu_step, cycles = result[:4]
    return writes, invalid, mu_step, cycles
