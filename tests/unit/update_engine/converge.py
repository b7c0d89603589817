#!/usr/bin/env python3
"""Closed-loop check that the update engine's mu_step walks the feedback alignment to the true delay."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fb_align  # noqa: E402
import update_engine as model  # noqa: E402

SAMPLES = 2048
SYMBOL = 256
SPAN = 10
MEM_TAPS = 2
DELAYS = 0 | (1 << 4)
UPDATES = 14
TOLERANCE = 2
SETTLED = 4
SWEEP = range(-10, 11)
IDENTITY = 4096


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
        self.table = {}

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


def amplifier(y, phase, compress):
    """Gain 3900/4096 and a phase turn, less power/2^23 (the bench's compression) when compress is set."""
    gain = (3900 - compress * np.abs(y) ** 2 / 2048) / 4096
    return y * gain * np.exp(1j * phase)


def one_update(rng, true_delay, delay, mu, phase=0.0, compress=0):
    """One capture and update at alignment delay + mu/64; returns (mu_step, C / E)."""
    capture = Capture(rng)
    n = np.arange(SAMPLES)
    tx_i, tx_q = codes(capture.at(n))
    span = np.arange(delay - 1, SAMPLES + delay + 3)
    rx_i, rx_q = codes(amplifier(capture.at(span - true_delay), phase, compress))
    tx = [(int(i) << 4, int(q) << 4) for i, q in zip(tx_i, tx_q)]
    fb = []
    for k in range(SAMPLES):
        fb.append((fb_align.interpolate(*(int(v) for v in rx_i[k:k + 4]), mu),
                   fb_align.interpolate(*(int(v) for v in rx_q[k:k + 4]), mu)))
    state = {}
    _, _, step, _ = model.update(tx, fb, IDENTITY, DELAYS, 10, 8, MEM_TAPS, state)
    return step, state["corr"] / state["energy"]


def apply_step(delay, mu, step):
    """core_csr's rule: MU steps by one with carry into and borrow from D."""
    mu += step
    if mu == 64:
        return delay + 1, 0
    if mu < 0:
        return delay - 1, 63
    return delay, mu


def walk(rng, name, true_steps, delay, mu, phase=0.0, compress=0):
    """Successive updates from delay + mu/64 towards a true delay of true_steps/64 samples."""
    errors = []
    trace = []
    for _ in range(UPDATES):
        error = 64 * delay + mu - true_steps
        errors.append(error)
        step, ratio = one_update(rng, true_steps / 64, delay, mu, phase, compress)
        trace.append("%+d%s" % (error, "+-0"[[1, -1, 0].index(step)]))
        delay, mu = apply_step(delay, mu, step)
    errors.append(64 * delay + mu - true_steps)
    settled = errors[-SETTLED:]
    passed = all(abs(e) <= TOLERANCE for e in settled)
    print("%-34s %s -> %+d  %s" % (name, " ".join(trace), errors[-1], "pass" if passed else "FAIL"))
    return passed


def sweep(rng, true_steps, phase=0.0, compress=0):
    """Single updates at whole-sample errors around the truth; each must step towards it."""
    wrong = []
    for offset in SWEEP:
        delay, mu = divmod(true_steps + 64 * offset, 64)
        step, ratio = one_update(rng, true_steps / 64, delay, mu, phase, compress)
        right = step == (-1 if offset > 0 else 1) if offset else True
        if not right:
            wrong.append(offset)
        print("  alignment error %+3d samples: mu_step %+d, C/E %+.3e" % (offset, step, ratio))
    print("%-34s %d of %d steps towards the truth  %s" % ("sweep of whole samples", len(SWEEP) - 1 - len(wrong),
                                                         len(SWEEP) - 1, "pass" if not wrong else "FAIL"))
    return not wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phase", type=float, default=0.0, help="phase turn of the loop in radians")
    parser.add_argument("--compress", action="store_true", help="apply the bench amplifier's compression")
    args = parser.parse_args()
    loop = {"phase": args.phase, "compress": int(args.compress)}

    rng = np.random.default_rng(7)
    results = []
    print("alignment error in 1/64 sample before each update, then the step taken (+, -, 0 for none)")
    true_steps = 15 * 64 + 17
    results.append(walk(rng, "true 15+17/64, start 5 steps early", true_steps, 15, 12, **loop))
    results.append(walk(rng, "true 15+17/64, start 5 steps late", true_steps, 15, 22, **loop))
    results.append(walk(rng, "true 16+2/64, carry from 15+60/64", 16 * 64 + 2, 15, 60, **loop))
    results.append(walk(rng, "true 15+62/64, borrow from 16+4/64", 15 * 64 + 62, 16, 4, **loop))
    results.append(sweep(rng, 15 * 64 + 16, **loop))
    if all(results):
        print("CONVERGE PASS")
        return 0
    print("CONVERGE FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
