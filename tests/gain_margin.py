"""Largest RLS gain that the model reaches, against the gain's saturation limit."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases" / "top"))

import generate  # noqa: E402
import update_engine  # noqa: E402

SEED = 7
SCALE = 1 << update_engine.GAIN_FRACTION
LIMIT = 1 << (update_engine.GAIN_BITS - 1)

largest = {"re": 0, "im": 0, "gains": 0}
requantize = update_engine.requantize


# The gain is the only result requantized to GAIN_BITS, so record its magnitude before saturation
def recording_requantize(value, shift, bits, sat):
    if bits == update_engine.GAIN_BITS:
        largest["re"] = max(largest["re"], abs(update_engine.round_shift(value[0], shift)))
        largest["im"] = max(largest["im"], abs(update_engine.round_shift(value[1], shift)))
        largest["gains"] += 1
    return requantize(value, shift, bits, sat)


def main():
    update_engine.requantize = recording_requantize

    # Updates of the bench's runs, with the generator's seed
    for name in generate.RUNS:
        generate.RUNS[name](random.Random(f"{SEED}-{name}"))
    fits = largest["gains"] // 3
    print(f"bench runs: {fits // update_engine.FITS} updates, largest gain {largest['re'] / SCALE:.3f} (real), "
          f"{largest['im'] / SCALE:.3f} (imaginary)")
    bench = max(largest["re"], largest["im"])

    # One feedback sample after an all-zero capture, with P grown as far as the legal settings allow
    largest.update(re=0, im=0)
    tx = [(0, 0)] * (4 * update_engine.FITS)
    for amplitude in [1 << bit for bit in range(15)] + [32767]:
        for phase in ((1, 0), (1, 1)):
            fb = list(tx)
            fb[-4] = (amplitude * phase[0], amplitude * phase[1])
            update_engine.update(tx, fb, 1 << 12, 0, 8, 9, mem_taps=1)
    search = max(largest["re"], largest["im"])
    print(f"search at K = 8, P0 = 9: largest gain {search / SCALE:.3f}")
    print(f"limit {LIMIT / SCALE:.3f}")
    return 0 if max(bench, search) < LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
