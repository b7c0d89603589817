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


def sources(src, rtl):
    # RTL, then the simulation models of the SRAM macro and the clock-gate cell
    files = sorted(str(p) for p in (rtl or src / "rtl").glob("*.sv"))
    if not files:
        raise SystemExit(f"run_bench: no RTL in {rtl or src / 'rtl'}")
    files += sorted(str(p) for p in (ROOT / "sim").glob("*.sv"))
    return files + [str(src / "tb" / "titmouse_dpd_tb.sv")]


def build(threads, build_dir, files):
    build_dir.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
               "--top-module", "titmouse_dpd_tb", "--Mdir", str(build_dir), "-o", "titmouse_dpd_tb"] + files
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        return False
    print(f"built in {time.time() - started:.0f} s")
    return True


def run(entry, build_dir, cases):
    command = [str(build_dir / "titmouse_dpd_tb")] + entry.split() + [f"+period_ns={PERIOD_NS}"]
    if cases:
        command.append(f"+cases={cases.as_posix().rstrip('/')}/")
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
    parser.add_argument("--src", type=pathlib.Path, default=ROOT,
                        help="folder holding rtl/ and tb/, e.g. build/fast/src (default: the repository)")
    parser.add_argument("--rtl", type=pathlib.Path,
                        help="RTL folder in place of SRC/rtl (default for the repository: build/src/rtl, which make src "
                             "writes)")
    parser.add_argument("--cases", type=pathlib.Path,
                        help="vector folder passed to the testbench as +cases (a testbench that knows it)")
    parser.add_argument("--runs", type=pathlib.Path, default=ROOT / "tb" / "runs.json",
                        help="list of plusargs entries, or a design description with bench.plusargs")
    parser.add_argument("--build", type=pathlib.Path,
                        help="build folder (default build/bench, build/bench_src with --src, build/bench_mixed with --rtl)")
    args = parser.parse_args()
    src = args.src.resolve()
    rtl = args.rtl.resolve() if args.rtl else None
    build_dir = args.build.resolve() if args.build else BUILD
    if not args.build and rtl:
        build_dir = BUILD.parent / "bench_mixed"
    elif not args.build and src != ROOT:
        build_dir = BUILD.parent / "bench_src"
    # The repository's own RTL is the frozen base of the patches, so the bench takes the patched copy
    if rtl is None and src == ROOT:
        rtl = ROOT / "build" / "src" / "rtl"
        if not rtl.is_dir():
            raise SystemExit("run_bench: no patched RTL in build/src/rtl (make src writes it)")
    listed = json.loads((ROOT / args.runs).read_text())
    if isinstance(listed, dict):
        listed = listed["bench"]["plusargs"]
    entries = args.entries or listed
    if not args.no_build and not build(args.threads, build_dir, sources(src, rtl)):
        return 1
    failed = 0
    total = 0.0
    for entry in entries:
        passed, seconds, lines = run(entry, build_dir, args.cases)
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
