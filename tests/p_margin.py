"""Largest imaginary part of an off-diagonal entry of the RLS matrix P that the model reaches, against P's limit."""

import argparse
import inspect
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases" / "top"))

import generate  # noqa: E402
import update_engine  # noqa: E402

SEED = 7
SCALE = 1 << update_engine.P_FRACTION
LIMIT = 1 << (update_engine.WIDE_BITS - 1)

largest = {"re": 0, "im": 0, "diagonal": 0, "entries": 0}
requantize = update_engine.requantize
clip = update_engine.Saturation.clip


def source_line(text):
    lines, first = inspect.getsourcelines(update_engine.update)
    found = [first + number for number, line in enumerate(lines) if text in line]
    if len(found) != 1:
        sys.exit(f"p_margin: expected one line with '{text}' in the model's update, found {len(found)}")
    return found[0]


OFF_DIAGONAL = source_line("new = requantize(acc, GAIN_FRACTION, WIDE_BITS, sat)")
DIAGONAL = source_line("new = (sat.clip(round_shift(acc[0], GAIN_FRACTION), WIDE_BITS), 0)")


# Off-diagonal P entries are the only results requantized on that line, so record them before saturation
def recording_requantize(value, shift, bits, sat):
    if sys._getframe(1).f_lineno == OFF_DIAGONAL:
        largest["re"] = max(largest["re"], abs(update_engine.round_shift(value[0], shift)))
        largest["im"] = max(largest["im"], abs(update_engine.round_shift(value[1], shift)))
        largest["entries"] += 1
    return requantize(value, shift, bits, sat)


def recording_clip(self, value, bits):
    if sys._getframe(1).f_lineno == DIAGONAL:
        largest["diagonal"] = max(largest["diagonal"], abs(value))
    return clip(self, value, bits)


def report(label):
    print(f"{label}: largest off-diagonal P {largest['re'] / SCALE:.3f} (real), {largest['im'] / SCALE:.6f} "
          f"({largest['im']} codes, imaginary), largest diagonal {largest['diagonal'] / SCALE:.3f}, "
          f"{largest['entries']} entries")
    if largest["entries"] == 0:
        sys.exit("p_margin: no off-diagonal P entry was recorded")
    return largest["im"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=LIMIT / SCALE, help="saturation limit of P, default the format's")
    args = parser.parse_args()
    update_engine.requantize = recording_requantize
    update_engine.Saturation.clip = recording_clip

    # Updates of the bench's runs, with the generator's seed
    for name in generate.RUNS:
        generate.RUNS[name](random.Random(f"{SEED}-{name}"))
    bench = report("bench runs")

    # Captures that let P grow most (K = 8, P0 = 9): a tone of one frequency, which leaves two of the three
    # regressor directions weakly excited, and single feedback samples after an all-zero capture
    largest.update(re=0, im=0, diagonal=0, entries=0)
    rng = random.Random(SEED)
    zeros = [(0, 0)] * (4 * update_engine.FITS)
    for amplitude in [1 << bit for bit in range(0, 15, 2)] + [32767]:
        fb = list(zeros)
        fb[-4] = (amplitude, amplitude)
        update_engine.update(zeros, fb, 1 << 12, 0, 8, 9, mem_taps=1)
        tone = [(int(amplitude * 0.7 * (1 if (n // 97) % 2 else -1)), int(amplitude * 0.7)) for n in range(len(zeros))]
        update_engine.update(tone, tone, 1 << 12, 0, 8, 9, mem_taps=1)
        noise = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in zeros]
        update_engine.update(noise, noise, 1 << 12, 0, 8, 9, mem_taps=1)
    search = report("search at K = 8, P0 = 9")
    print(f"limit {args.limit:.3f}")
    return 0 if max(bench, search) < args.limit * SCALE else 1


if __name__ == "__main__":
    sys.exit(main())
