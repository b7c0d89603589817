"""Runs the cfr unit bench on every case in tests/cases/cfr."""

import argparse
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE.parents[1] / "cases" / "cfr"


def flipped_copy(path, index, folder):
    lines = path.read_text().splitlines(keepends=True)
    body = [n for n, line in enumerate(lines) if not line.startswith("#")]
    target = body[index]
    word, tag = lines[target].split()
    lines[target] = f"{int(word, 16) ^ 0x000001:06x} {tag}\n"
    copy = pathlib.Path(folder) / path.name
    copy.write_text("".join(lines))
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="obj_dir")
    parser.add_argument("--flip", action="store_true", help="change one expected word; each case must fail")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = HERE / args.build
    failures = 0
    count = 0
    with tempfile.TemporaryDirectory() as folder:
        for line in (CASES / "cases.txt").read_text().splitlines():
            if not line or line.startswith("#"):
                continue
            name, level, latency, skip, inputs = line.split()[:5]
            expected = CASES / f"{name}.exp"
            if args.flip:
                expected = flipped_copy(expected, int(skip) + int(inputs) // 2, folder)
            binary = build / "Vtb_cfr"
            command = [str(binary), f"+in={CASES / (name + '.in')}", f"+exp={expected}",
                       f"+latency={latency}", f"+skip={skip}", f"+level={level}",
                       "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
            try:
                result = subprocess.run(command, capture_output=True, text=True, timeout=120)
                passed = result.returncode == 0 and "PASS" in result.stdout
                report = (result.stdout + result.stderr).strip().splitlines()
            except (OSError, subprocess.TimeoutExpired) as error:
                passed = False
                report = [str(error)]
            count += 1
            if passed == args.flip:
                failures += 1
                print(f"FAIL {name}")
                print("\n".join(report[-8:]))
            else:
                summary = [line for line in report if line.startswith(("PASS", "FAIL"))]
                print(f"ok   {name}: {summary[0] if summary else 'failed as required'}")
    print(f"{count - failures} of {count} cases as required")
    return 1 if failures or count == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
