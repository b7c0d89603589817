#!/usr/bin/env python3
"""Mutants of the derivative's delay detector logic, each of which the unit bench must catch."""

import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

# Name, text of the patched update_engine.sv, its replacement, and the tap counts whose cases run against it.
# Every point of the logic that the detector patch adds has at least one mutant here.
MUTANTS = [
    ("main tap takes the largest delay",
     "if (active_delays[4*m +: 4] < active_delays[4*int'(main_next) +: 4]) begin",
     "if (active_delays[4*m +: 4] > active_delays[4*int'(main_next) +: 4]) begin", "23"),
    ("main tap compared with tap 0 alone",
     "if (active_delays[4*m +: 4] < active_delays[4*int'(main_next) +: 4]) begin",
     "if (active_delays[4*m +: 4] < active_delays[3:0]) begin", "3"),
    ("main tap search stops before the last tap",
     "for (int m = 1; m < MEM_TAPS; m++) begin\n      if (active_delays",
     "for (int m = 1; m < MEM_TAPS - 1; m++) begin\n      if (active_delays", "23"),
    ("main tap never loaded",
     "      main_tap <= main_next;",
     "      main_tap <= '0;", "23"),
    ("main tap register bit 0 stuck at 1",
     "      main_tap <= main_next;",
     "      main_tap <= main_next | TAP_BITS'(1);", "123"),
    ("basis order ignores the main tap",
     "assign main_col = 4'(3 * int'(main_tap) + int'(col) % 3);",
     "assign main_col = 4'(int'(col) % 3);", "23"),
    ("basis of the coefficient's own tap",
     "assign main_col = 4'(3 * int'(main_tap) + int'(col) % 3);",
     "assign main_col = 4'(3 * int'(main_tap) + int'(col));", "23"),
    ("real part on the coefficient's own basis",
     "b_re   = row[0] ? u_re_main : u_re_col;",
     "b_re   = u_re_col;", "23"),
    ("imaginary part on the coefficient's own basis",
     "b_im   = row[0] ? u_im_main : u_im_col;",
     "b_im   = u_im_col;", "23"),
    ("invalid result steps",
     "assign mu_step = invalid ? 2'b00 : step_checked;",
     "assign mu_step = step_checked;", "2"),
    ("valid result held",
     "assign mu_step = invalid ? 2'b00 : step_checked;",
     "assign mu_step = !invalid ? 2'b00 : step_checked;", "12"),
]


def build(source_dir, bench_dir, taps):
    sources = [os.path.join(HERE, "update_engine_tb.sv"), os.path.join(HERE, "icg.sv"),
               os.path.join(source_dir, "update_engine.sv")]
    sources += sorted(os.path.join(source_dir, name) for name in os.listdir(source_dir) if name.startswith("upd_"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-WIDTH", "-GMEM_TAPS=%s" % taps,
               "--top-module", "update_engine_tb", "-j", "1", "-Mdir", bench_dir] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode == 0, result.stderr[-2000:]


def run_mutant(job):
    """Returns (name, verdict, detail): caught when a case fails, survived when all pass, error on a broken build."""
    number, (name, old, new, taps), rtl, cases, work = job
    folder = os.path.join(work, "mutant_%02d" % number)
    shutil.rmtree(folder, ignore_errors=True)
    source_dir = os.path.join(folder, "rtl")
    os.makedirs(source_dir)
    for item in os.listdir(rtl):
        if item == "update_engine.sv" or item.startswith("upd_"):
            shutil.copy(os.path.join(rtl, item), source_dir)
    path = os.path.join(source_dir, "update_engine.sv")
    text = open(path).read()
    if old is not None:
        if text.count(old) != 1:
            return name, "error", "the text to change occurs %d times" % text.count(old)
        text = text.replace(old, new)
        open(path, "w").write(text)
    for count in taps:
        built, log = build(source_dir, os.path.join(folder, "m" + count), count)
        if not built:
            return name, "error", "the bench at MEM_TAPS %s does not build: %s" % (count, log)
    result = subprocess.run([sys.executable, os.path.join(HERE, "run.py"), "--build", folder, "--cases", cases,
                             "--taps", taps], capture_output=True, text=True)
    failing = [line.split()[0] for line in result.stdout.splitlines() if line.rstrip().endswith("FAIL")]
    summary = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
    if result.returncode == 0:
        return name, "survived", summary
    if not failing:
        return name, "error", "run.py failed without a failing case: " + summary
    return name, "caught", "%s (%s)" % (summary, " ".join(os.path.basename(case) for case in failing))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the derivative's patched RTL")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "update_engine_taps2"))
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = [(0, ("no mutant", None, None, "123"), args.rtl, args.cases, args.build)]
    jobs += [(number, mutant, args.rtl, args.cases, args.build) for number, mutant in enumerate(MUTANTS, 1)]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(run_mutant, jobs))

    failures = 0
    for number, (name, verdict, detail) in enumerate(results):
        expected = "survived" if number == 0 else "caught"
        passed = verdict == expected
        failures += not passed
        label = "clean copy" if number == 0 else "mutant %d" % number
        print("%-10s %-46s %-8s %s  %s" % (label, name, verdict, "pass" if passed else "FAIL", detail))
    caught = sum(1 for name, verdict, _ in results[1:] if verdict == "caught")
    print("%d of %d mutants caught" % (caught, len(MUTANTS)))
    print("DETECTOR MUTANTS %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
