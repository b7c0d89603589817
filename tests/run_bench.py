"""Build the top-level testbench with Verilator and run each of its plusargs entries."""

import argparse
import json
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "bench"
PERIOD_NS = 0.9765625


def sources():
    # RTL, then the simulation models of the SRAM macro and the clock-gate cell
    files = sorted(str(p) for p in (ROOT / "rtl").glob("*.sv"))
    files += sorted(str(p) for p in (ROOT / "sim").glob("*.sv"))
    return files + [str(ROOT / "tb" / "titmouse_dpd_tb.sv")]


def build(threads):
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
               "--top-module", "titmouse_dpd_tb", "--Mdir", str(BUILD), "-o", "titmouse_dpd_tb"] + sources()
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        return False
    print(f"built in {time.time() - started:.0f} s")
    return True


def run(entry):
    command = [str(BUILD / "titmouse_dpd_tb")] + entry.split() + [f"+period_ns={PERIOD_NS}"]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    seconds = time.time() - started
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and \
        not any("BENCH FAIL" in line or "%Error" in line for line in lines)
    return passed, seconds, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("entries", nargs="*", help="plusargs entries (default: tb/runs.json)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()
    entries = args.entries or json.loads((ROOT / "tb" / "runs.json").read_text())
    if not args.no_build and not build(args.threads):
        return 1
    failed = 0
    total = 0.0
    for entry in entries:
        passed, seconds, lines = run(entry)
        total += seconds
        failed += not passed
        figures = [line for line in lines if line.startswith("FIGURE")]
        print(f"{'PASS' if passed else 'FAIL'} {entry:28s} {seconds:6.1f} s  {' '.join(figures)}")
        if args.verbose or not passed:
            for line in lines[-40:]:
                print("    " + line)
    print(f"{len(entries) - failed} of {len(entries)} runs passed, {total:.1f} s of simulation")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
