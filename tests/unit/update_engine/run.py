#!/usr/bin/env python3
"""Run every update engine case on the bench built for its tap count."""

import argparse
import glob
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=float, default=60.0)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "update_engine"),
                        help="folder of the cases")
    parser.add_argument("--taps", help="run only the cases of these tap counts, such as 23")
    args = parser.parse_args()

    cases = sorted(glob.glob(os.path.join(args.cases, "m*_*.hex")))
    if args.taps:
        cases = [case for case in cases if os.path.basename(case)[1] in args.taps]
    if not cases:
        print("no cases found")
        return 1
    failed = 0
    for case in cases:
        taps = os.path.basename(case)[1]
        bench = os.path.join(args.build, "m" + taps, "Vupdate_engine_tb")
        name = os.path.relpath(case, ROOT)
        try:
            result = subprocess.run([bench, "+case=" + case], cwd=ROOT, capture_output=True, text=True,
                                    timeout=args.timeout)
            lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH")]
            passed = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and \
                not any("FAIL" in line for line in lines)
        except (OSError, subprocess.TimeoutExpired) as error:
            lines = [str(error)]
            passed = False
        print("%-48s %s" % (name, "pass" if passed else "FAIL"))
        if not passed:
            failed += 1
            for line in lines:
                print("    " + line)
    print("%d of %d cases passed" % (len(cases) - failed, len(cases)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
