"""Runs the register-file unit bench at each MEM_TAPS, from a zero start and from random starts."""

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
CASES = ROOT / "tests" / "cases" / "registers"
TAPS = (1, 2, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="obj_dir")
    parser.add_argument("--flip", action="store_true", help="change one expected value; every run must fail")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--cases", default=str(CASES), help="folder of the vector files")
    args = parser.parse_args()

    starts = [["+verilator+rand+reset+0"]]
    starts += [["+verilator+rand+reset+2", f"+verilator+seed+{seed}"] for seed in range(1, args.seeds + 1)]
    cases = pathlib.Path(args.cases).resolve()
    failures = 0
    runs = [(taps, start) for taps in TAPS for start in starts]
    for taps, start in runs:
        binary = HERE / args.build / f"taps{taps}" / "Vtb_registers"
        command = [str(binary), f"+vectors={cases / f'accesses_taps{taps}.hex'}"] + start
        if args.flip:
            command.append("+corrupt=1")
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=ROOT)
            lines = (result.stdout + result.stderr).strip().splitlines()
            passed = result.returncode == 0 and "BENCH PASS" in result.stdout and "BENCH FAIL" not in result.stdout
        except (OSError, subprocess.TimeoutExpired) as error:
            passed = False
            lines = [str(error)]
        name = f"MEM_TAPS {taps} " + " ".join(start)
        if passed == args.flip:
            failures += 1
            print(f"FAIL {name}")
            print("\n".join(lines[-12:]))
        else:
            summary = [line for line in lines if "checks" in line or "BENCH" in line]
            print(f"ok   {name}: {summary[-1] if summary else 'failed as required'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
