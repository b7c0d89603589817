"""Checks the gain chain of model/cfr.py over every normalized mantissa against the RTL word widths."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import cfr  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--error-limit", type=float, default=5e-4, help="largest relative error of r1")
    args = parser.parse_args()

    table = np.array(cfr.RSQRT_TABLE, dtype=np.int64)
    n = np.arange(1 << 22, 1 << 24, dtype=np.int64)
    r0 = table[n >> 18]
    nfm = (1023 - n) >> 11
    q1 = (r0 * r0 + 128) >> 8
    t3 = (cfr.NEWTON_OFFSET + nfm * q1) >> 11
    r1 = (r0 * t3 + 512) >> 10

    # Same chain as the model, sampled
    picks = n[:: (1 << 24) // 4099]
    scalar = np.array([cfr.reciprocal_root(int(v)) for v in picks])
    checks = [
        ("model and vector chain agree", np.array_equal(scalar, r1[picks - (1 << 22)])),
        ("seed fits 10 bits", 0 < r0.min() and r0.max() < 1 << 10),
        ("-mantissa fits 14 bits signed", -(1 << 13) <= nfm.min() and nfm.max() < 0),
        ("r0^2 fits operand b", 0 <= q1.min() and q1.max() < 1 << 14),
        ("3 - f r0^2 fits operand b", 0 <= t3.min() and t3.max() < 1 << 14),
        ("r1 fits operand b", 0 <= r1.min() and r1.max() < 1 << 14),
        ("level r1 plus half fits 25 bits", 4095 * int(r1.max()) + (1 << 11) < 1 << 25),
    ]
    error = (r1 * np.sqrt(n / float(1 << 22)) - 8192.0) / 8192.0
    worst = float(np.abs(error).max())
    checks.append((f"r1 relative error {worst:.2e} within {args.error_limit:.1e}", worst <= args.error_limit))

    for index in range(64):
        expected = 0 if index < 16 else round(8192 / (index ** 0.5 + (index + 1) ** 0.5))
        if cfr.RSQRT_TABLE[index] != expected:
            checks.append((f"table entry {index}", False))

    failed = 0
    for name, passed in checks:
        print(("ok   " if passed else "FAIL ") + name)
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
