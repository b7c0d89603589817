"""Build and run the predistorter unit bench for each memory-tap count."""

import argparse
import filecmp
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "predistorter"
BENCH = ROOT / "tests" / "unit" / "predistorter" / "tb_predistorter.sv"


def sources():
    rtl = ROOT / "rtl"
    return [str(BENCH), str(rtl / "predistorter.sv")] + sorted(str(p) for p in rtl.glob("pd_*.sv"))


def build(verilator, folder, mem_taps):
    command = [verilator, "--binary", "--timing", "-j", "2", "--build-jobs", "2",
               "--x-initial", "unique", "--x-assign", "unique",
               f"-GMEM_TAPS={mem_taps}", "--top-module", "tb_predistorter",
               "-Mdir", str(folder)] + sources()
    done = subprocess.run(command, capture_output=True, text=True)
    if done.returncode != 0:
        print(done.stdout[-4000:], done.stderr[-4000:])
        sys.exit(f"build for MEM_TAPS={mem_taps} failed")
    return folder / "Vtb_predistorter"


def simulate(binary, vectors, start=()):
    command = [str(binary), f"+vectors={vectors}", *start]
    done = subprocess.run(command, capture_output=True, text=True, timeout=120)
    lines = [line for line in done.stdout.splitlines() if not line.startswith("-")]
    passed = done.returncode == 0 and lines and lines[-1] == "BENCH PASS"
    return passed, lines


def fresh_vectors():
    """Regenerate the vectors and confirm that the committed ones match the model."""
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(CASES / "generate.py"), "--out", folder],
                       check=True, capture_output=True)
        stale = [p.name for p in sorted(pathlib.Path(folder).glob("vectors_mt*.txt"))
                 if not filecmp.cmp(p, CASES / p.name, shallow=False)]
    if stale:
        sys.exit(f"vectors out of date with the model: {', '.join(stale)}")


def corrupted(vectors, folder):
    """Copy the vectors with one expected output sample changed in its last bit."""
    lines = vectors.read_text().split("\n")
    row = next(n for n in range(len(lines) // 2, len(lines)) if lines[n].split()[11] == "1")
    fields = lines[row].split()
    fields[10] = f"{int(fields[10], 16) ^ 1:06x}"
    lines[row] = " ".join(fields)
    bad = folder / f"bad_{vectors.name}"
    bad.write_text("\n".join(lines))
    return bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "unit" / "predistorter")
    parser.add_argument("--mem-taps", type=int, nargs="+", default=[1, 2, 3])
    args = parser.parse_args()

    fresh_vectors()
    failures = 0
    for mem_taps in args.mem_taps:
        folder = args.build / f"mt{mem_taps}"
        folder.mkdir(parents=True, exist_ok=True)
        binary = build(args.verilator, folder, mem_taps)
        vectors = CASES / f"vectors_mt{mem_taps}.txt"
        passed, lines = simulate(binary, vectors)
        print("\n".join(lines))
        if not passed:
            failures += 1
            print(f"FAIL MEM_TAPS={mem_taps}")
            continue

        # Registers without reset start from random values
        passed, lines = simulate(binary, vectors, ["+verilator+rand+reset+2", f"+verilator+seed+{mem_taps}"])
        if not passed:
            failures += 1
            print("\n".join(lines))
            print(f"FAIL MEM_TAPS={mem_taps} from a random start")
            continue
        print(f"MEM_TAPS={mem_taps}: passed from a random start too")

        # The bench must reject a wrong expected value
        caught, lines = simulate(binary, corrupted(vectors, folder))
        if caught:
            failures += 1
            print(f"FAIL MEM_TAPS={mem_taps}: the bench passed a corrupted expected value")
        else:
            print(f"MEM_TAPS={mem_taps}: corrupted vectors rejected ({lines[0]})")

    if failures:
        sys.exit(f"{failures} predistorter unit runs failed")
    print("predistorter unit bench: all runs passed")


if __name__ == "__main__":
    main()
