#!/usr/bin/env python3
"""Closed-loop check that the update engine's mu_step walks the feedback alignment to the true delay."""

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fb_align  # noqa: E402
import update_engine as model  # noqa: E402

SAMPLES = 2048
SYMBOL = 256
SPAN = 10
MEM_TAPS = 1
DELAYS = 0
IDENTITY = 4096
K = 10
P0 = 8

# Loops: every phase turn, without and with the bench amplifier's compression
PHASES = (0.0, np.pi / 2, np.pi, 3 * np.pi / 2, 0.7)

# Required accuracy in 1/64 sample, from the fit's residual against the alignment error
ACCURACY_LINEAR = 4
ACCURACY_COMPRESSED = 16

# Walks: (name, true delay, start), both as D * 64 + MU
WALKS = (("carry", 16 * 64 + 16, 15 * 64 + 60), ("borrow", 15 * 64 + 48, 16 * 64 + 4))
WALK_UPDATES = 40
SETTLED = 16

# Sweep of whole-sample errors, each after WARM_UPDATES updates at the same alignment
SWEEP = range(-10, 11)
SWEEP_TRUTH = 15 * 64 + 16
WARM_UPDATES = 3


def rrc(x, beta=0.25):
    """Root raised cosine pulse at x symbols from its center."""
    out = np.empty_like(x)
    for n, v in enumerate(x):
        if abs(v) < 1e-9:
            out[n] = 1 - beta + 4 * beta / np.pi
        elif abs(abs(4 * beta * v) - 1) < 1e-9:
            out[n] = beta / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * beta))
                                          + (1 - 2 / np.pi) * np.cos(np.pi / (4 * beta)))
        else:
            out[n] = (np.sin(np.pi * v * (1 - beta)) + 4 * beta * v * np.cos(np.pi * v * (1 + beta))) \
                / (np.pi * v * (1 - (4 * beta * v) ** 2))
    return out


class Capture:
    """16-QAM at 256 samples a symbol, evaluated at any time so that delays are exact.

    The pulse is tapered to zero at the ends of its span, so that a delay moves no pulse edge across a sample.
    """

    def __init__(self, rng, level=700.0):
        self.count = (SAMPLES + 64) // SYMBOL + 2 * SPAN + 2
        levels = np.array([-3, -1, 1, 3]) / np.sqrt(5)
        self.symbols = rng.choice(levels, self.count) + 1j * rng.choice(levels, self.count)
        self.level = level

    def at(self, times):
        t = np.asarray(times, float) / SYMBOL + SPAN + 1
        y = np.zeros(len(t), complex)
        for k, a in enumerate(self.symbols):
            x = t - k
            near = np.abs(x) < SPAN / 2
            if near.any():
                y[near] += a * rrc(x[near]) * np.cos(np.pi * x[near] / SPAN) ** 2
        return y * self.level


def codes(y):
    return (np.clip(np.round(y.real), -2048, 2047).astype(np.int64),
            np.clip(np.round(y.imag), -2048, 2047).astype(np.int64))


def amplifier(y, loop):
    """Gain 3900/4096 and a phase turn; compression takes power/2^23 off the gain (the bench amplifier's), and
    AM/PM turns the phase by ampm radians at full scale."""
    power = np.abs(y) ** 2
    gain = (3900 - loop["compress"] * power / 2048) / 4096
    return y * gain * loop.get("scale", 1.0) * np.exp(1j * (loop["phase"] + loop["ampm"] * power / 2048 ** 2))


def pack_coefs(writes, old, mem_taps):
    """The active bank after a valid result: its staged coefficients, packed as the engine's input bus."""
    if not writes:
        return old
    value = 0
    for address, data in writes:
        if address < 3 * mem_taps:
            value |= ((((data >> 16) & 0x3FFF) << 14) | (data & 0x3FFF)) << (28 * address)
    return value


def one_update(rng, true_steps, alignment, coefs, loop):
    """One capture and update at alignment D * 64 + MU; returns (mu_step, C / E, next active bank)."""
    capture = Capture(rng)
    n = np.arange(SAMPLES)
    tx_i, tx_q = codes(capture.at(n))
    delay, mu = divmod(alignment, 64)
    span = np.arange(delay - 1, SAMPLES + delay + 3)
    rx_i, rx_q = codes(amplifier(capture.at(span - true_steps / 64), loop))
    tx = [(int(i) << 4, int(q) << 4) for i, q in zip(tx_i, tx_q)]
    fb = []
    for k in range(SAMPLES):
        fb.append((fb_align.interpolate(*(int(v) for v in rx_i[k:k + 4]), mu),
                   fb_align.interpolate(*(int(v) for v in rx_q[k:k + 4]), mu)))
    state = {}
    writes, _, step, _ = model.update(tx, fb, coefs, loop["delays"], K, P0, loop["taps"], state, loop["detector"])
    step = -step if loop["flip"] else step
    return step, state["corr"] / max(state["energy"], 1), pack_coefs(writes, coefs, loop["taps"])


def apply_step(alignment, step):
    """core_csr's rule on D * 64 + MU: MU steps by one with carry into and borrow from D."""
    return alignment + step


def walk(job):
    """Successive updates from identity coefficients, each starting from the last valid result."""
    loop, seed, name, truth, start, updates = job
    rng = np.random.default_rng(seed)
    alignment = start
    coefs = IDENTITY
    errors = [alignment - truth]
    steps = []
    for _ in range(updates):
        step, _, coefs = one_update(rng, truth, alignment, coefs, loop)
        alignment = apply_step(alignment, step)
        steps.append(step)
        errors.append(alignment - truth)
    return errors, steps, start >> 6, alignment >> 6


def sweep_point(job):
    """One update at a whole-sample error, after WARM_UPDATES updates at the same alignment."""
    loop, seed, offset = job
    rng = np.random.default_rng(seed)
    alignment = SWEEP_TRUTH + 64 * offset
    coefs = IDENTITY
    for _ in range(WARM_UPDATES):
        _, _, coefs = one_update(rng, SWEEP_TRUTH, alignment, coefs, loop)
    step, ratio, _ = one_update(rng, SWEEP_TRUTH, alignment, coefs, loop)
    return step, ratio


# Gain of C/E: captures at each of these errors on the linear loop at 0.7 rad, each after WARM_UPDATES updates
GAIN_ERRORS = (-16, -8, 0, 8, 16)
GAIN_CAPTURES = 6


def gain_point(job):
    """C/E of one update at an alignment error, after WARM_UPDATES updates at the same alignment."""
    loop, seed, error = job
    rng = np.random.default_rng(seed)
    coefs = IDENTITY
    for _ in range(WARM_UPDATES):
        _, _, coefs = one_update(rng, SWEEP_TRUTH, SWEEP_TRUTH + error, coefs, loop)
    return error, one_update(rng, SWEEP_TRUTH, SWEEP_TRUTH + error, coefs, loop)[1]


def measure_gain(loop, workers):
    """C/E a step of alignment error (a straight-line fit), and its spread at zero error in steps."""
    jobs = [(loop, 100 * k + error + 5000, error) for error in GAIN_ERRORS for k in range(GAIN_CAPTURES)]
    with Pool(workers) as pool:
        points = pool.map(gain_point, jobs, chunksize=1)
    errors = np.array([e for e, _ in points], float)
    ratios = np.array([r for _, r in points])
    slope = np.polyfit(errors, ratios, 1)[0]
    spread = ratios[errors == 0].std()
    print("gain: C/E %.3e a step of error, spread at zero error %.2e (%.1f steps), %d captures" % (
        slope, spread, spread / abs(slope), len(points)))
    return 0 if slope < 0 else 1


# Weak loops: feedback between the detector's gate (1/32 of the transmit energy) and a valid fit from the identity
WEAK_SCALES = (0.19, 0.25)
WEAK_UPDATES = 12


def weak_walk(job):
    """Updates from the identity at the truth; returns the steps taken while the bank stayed the identity and the
    final error."""
    loop, seed = job
    rng = np.random.default_rng(seed)
    alignment = SWEEP_TRUTH
    coefs = IDENTITY
    held = []
    for _ in range(WEAK_UPDATES):
        step, _, new = one_update(rng, SWEEP_TRUTH, alignment, coefs, loop)
        if new == coefs == IDENTITY:
            held.append(step)
        coefs = new
        alignment = apply_step(alignment, step)
    return held, alignment - SWEEP_TRUTH


def weak_loops(base, workers):
    """Every update of a loop too weak for a valid fit must hold the alignment."""
    loops = [dict(base, phase=p, scale=scale) for scale in WEAK_SCALES for p in (0.0, 0.7, np.pi)]
    with Pool(workers) as pool:
        results = pool.map(weak_walk, [(loop, 7) for loop in loops], chunksize=1)
    failures = 0
    for loop, (held, error) in zip(loops, results):
        moved = sum(1 for step in held if step)
        passed = moved == 0 and abs(error) <= ACCURACY_LINEAR
        failures += not passed
        print("weak loop x%.2f, phase %.4f: %d of %d updates kept the identity, %d of them stepped, final error %+d"
              "  %s" % (loop["scale"], loop["phase"], len(held), WEAK_UPDATES, moved, error,
                        "pass" if passed else "FAIL"))
    print("CONVERGE %s" % ("FAIL (%d weak loops moved)" % failures if failures else "PASS"))
    return 1 if failures else 0


def loop_name(loop):
    text = "phase %.4f" % loop["phase"]
    if loop["taps"] != MEM_TAPS:
        text += ", %d taps at %s" % (loop["taps"], ",".join(str((loop["delays"] >> (4 * m)) & 15)
                                                          for m in range(loop["taps"])))
    if loop["compress"]:
        text += ", compressing"
        if loop["ampm"]:
            text += ", AM/PM %.2f rad" % loop["ampm"]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phase", type=float, action="append", help="loop phase in radians (repeatable)")
    parser.add_argument("--linear", action="store_true", help="only loops without compression")
    parser.add_argument("--compress", action="store_true", help="only loops with compression")
    parser.add_argument("--ampm", type=float, default=0.0, help="AM/PM of the compressing loops at full scale")
    parser.add_argument("--flip", action="store_true", help="invert every mu_step (a detector of the wrong sign)")
    parser.add_argument("--updates", type=int, default=WALK_UPDATES, help="updates of each walk")
    parser.add_argument("--taps", type=int, default=MEM_TAPS, help="MEM_TAPS of the engine")
    parser.add_argument("--delays", default="0,1,2", help="tap delays d_m when --taps is 2 or 3")
    parser.add_argument("--detector", choices=("active", "collapsed"), default="active",
                        help="the detector's weights: release 1.3's, or the derivative's collapsed onto tap 0")
    parser.add_argument("--all-fail", action="store_true",
                        help="pass only if every walk and every sweep fails, as they must with --flip")
    parser.add_argument("--weak", action="store_true",
                        help="loops too weak for a valid fit, which must hold the alignment, instead of the walks")
    parser.add_argument("--gain", action="store_true",
                        help="measure C/E a step of error on the linear loop at 0.7 rad, instead of the walks")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    phases = args.phase or PHASES
    kinds = [0, 1]
    if args.linear and not args.compress:
        kinds = [0]
    elif args.compress and not args.linear:
        kinds = [1]
    delays = DELAYS
    if args.taps != MEM_TAPS:
        delays = sum(int(d) << (4 * m) for m, d in enumerate(args.delays.split(",")[:args.taps]))
    loops = [{"phase": p, "compress": c, "ampm": args.ampm if c else 0.0, "flip": args.flip, "taps": args.taps,
              "delays": delays, "detector": args.detector} for c in kinds for p in phases]
    base = {"phase": 0.7, "compress": 0, "ampm": 0.0, "flip": args.flip, "taps": args.taps, "delays": delays,
            "detector": args.detector}
    if args.weak:
        return weak_loops(base, args.workers)
    if args.gain:
        return measure_gain({"phase": 0.7, "compress": 0, "ampm": 0.0, "flip": args.flip, "taps": args.taps,
                             "delays": delays, "detector": args.detector}, args.workers)

    walk_jobs = []
    sweep_jobs = []
    for number, loop in enumerate(loops):
        for index, (name, truth, start) in enumerate(WALKS):
            walk_jobs.append((loop, 1000 * number + index, name, truth, start, args.updates))
        for offset in SWEEP:
            if offset:
                sweep_jobs.append((loop, 1000 * number + 100 + offset, offset))
    with Pool(args.workers) as pool:
        walks = pool.map(walk, walk_jobs, chunksize=1)
        sweeps = pool.map(sweep_point, sweep_jobs, chunksize=2)

    print("walks: alignment error in 1/64 sample after each update")
    failures = 0
    checks = 0
    ranges = {False: [], True: []}
    towards = 0
    for loop in loops:
        accuracy = ACCURACY_COMPRESSED if loop["compress"] else ACCURACY_LINEAR
        print(loop_name(loop))
        for job, (errors, steps, first, last) in zip(walk_jobs, walks):
            if job[0] is not loop:
                continue
            name = job[2]
            settled = errors[-SETTLED:]
            crossed = last > first if name == "carry" else last < first
            passed = crossed and all(abs(e) <= accuracy for e in settled)
            failures += not passed
            checks += 1
            ranges[bool(loop["compress"])] += settled
            print("  %-6s %+4d ->%s  last %d within %+d..%+d, %s  %s" % (
                name, errors[0], "".join(" %+d" % e for e in errors[1::4]), SETTLED, min(settled), max(settled),
                "crossed" if crossed else "NOT CROSSED", "pass" if passed else "FAIL"))
        wrong = []
        line = []
        for job, (step, ratio) in zip(sweep_jobs, sweeps):
            if job[0] is not loop:
                continue
            offset = job[2]
            if step != (-1 if offset > 0 else 1):
                wrong.append(offset)
            line.append("%+d%s" % (offset, "+0-"[1 - step]))
        failures += bool(wrong)
        checks += 1
        towards += len(line) - len(wrong)
        print("  sweep  %s  %d of %d towards the truth  %s" % (" ".join(line), len(line) - len(wrong), len(line),
                                                               "pass" if not wrong else "FAIL"))
    summary = []
    for compress, name in ((False, "linear"), (True, "compressing")):
        if ranges[compress]:
            summary.append("%s walks within %+d..%+d" % (name, min(ranges[compress]), max(ranges[compress])))
    summary.append("sweeps %d of %d towards the truth" % (towards, len(sweep_jobs)))
    print("summary: " + ", ".join(summary))
    if args.all_fail:
        if failures == checks:
            print("CONVERGE PASS (all %d walks and sweeps failed, as they must)" % checks)
            return 0
        print("CONVERGE FAIL (%d of %d walks and sweeps passed, where all must fail)" % (checks - failures, checks))
        return 1
    if failures:
        print("CONVERGE FAIL (%d failing walks or sweeps)" % failures)
        return 1
    print("CONVERGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
