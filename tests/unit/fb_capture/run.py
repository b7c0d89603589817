"""Runs the fb_align, capture and wrapper unit benches on the cases in tests/cases/fb_capture."""

import argparse
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE.parents[1] / "cases" / "fb_capture"

# Expected-word fields of the capture bench
READ_CHECK = 128
CHECK = 137
PULSES = (130, 131)
WRAPPER_FLIP = 5


def body_lines(lines):
    return [n for n, line in enumerate(lines) if not line.startswith("//")]


def flipped_copy(path, folder, choose):
    """A copy of an expected file with one bit of one line inverted; choose(word) gives the bit or None."""
    lines = path.read_text().splitlines(keepends=True)
    body = body_lines(lines)
    candidates = [(n, bit) for n in body if (bit := choose(int(lines[n], 16))) is not None]
    line, bit = candidates[len(candidates) // 2]
    width = len(lines[line].strip())
    lines[line] = f"{int(lines[line], 16) ^ (1 << bit):0{width}x}\n"
    copy = pathlib.Path(folder) / path.name
    copy.write_text("".join(lines))
    return copy


def fb_choice(word):
    return 5 if word >> 36 and (word >> 32) & 1 else None


def read_choice(word):
    return 77 if (word >> READ_CHECK) & 1 else None


def pulse_choice(word):
    if not (word >> CHECK) & 1:
        return None
    return next((bit for bit in PULSES if (word >> bit) & 1), None)


def cases(flip, folder):
    """(name, command) for every run."""
    build = HERE / ARGS.build
    runs = []
    table = [line.split() for line in (CASES / "cases.txt").read_text().splitlines() if line and line[0] != "#"]
    for index, (name, cycles, *_rest) in enumerate(table):
        expected = CASES / f"{name}.exp"
        if name == "fb_align":
            binary = build / "fb_align" / "Vtb_fb_align"
            if flip:
                expected = flipped_copy(expected, folder, fb_choice)
        else:
            binary = build / "capture" / "Vtb_capture"
            if flip:
                expected = flipped_copy(expected, folder, read_choice if index % 2 else pulse_choice)
        runs.append((name, [str(binary), f"+name={name}", f"+stim={CASES / (name + '.stim')}", f"+exp={expected}",
                            f"+cycles={cycles}"]))
    wrappers = [str(build / "wrappers" / "Vtb_wrappers")]
    runs.append(("wrappers", wrappers + ([f"+flip={WRAPPER_FLIP}"] if flip else [])))
    return runs


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        runs = cases(ARGS.flip, folder)
        for name, command in runs:
            command += ["+verilator+rand+reset+2", f"+verilator+seed+{ARGS.seed}"]
            try:
                result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=HERE)
                lines = [line for line in result.stdout.splitlines() if not line.startswith("-")]
                passed = result.returncode == 0 and bool(lines) and lines[-1].endswith("PASS")
                summary = next((line for line in lines if line.startswith(name + ":")), "")
            except (OSError, subprocess.TimeoutExpired) as error:
                passed, summary = False, f"did not run: {error}"
            if ARGS.flip:
                verdict = "failed as it must" if not passed else "PASSED WITH A WRONG EXPECTED VALUE"
                failures += passed
            else:
                verdict = "pass" if passed else "FAIL"
                failures += not passed
            print(f"{name:20s} {verdict:34s} {summary}")
    print(f"{len(runs) - failures} of {len(runs)} runs as required")
    return 1 if failures else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="obj_dir")
    parser.add_argument("--flip", action="store_true", help="change one expected value; each run must fail")
    parser.add_argument("--seed", type=int, default=1)
    ARGS = parser.parse_args()
    sys.exit(main())
