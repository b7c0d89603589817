"""Port slacks through the hand-off timing model against the block's own, port by port."""
import argparse
import csv
import re
import sys


def read_slacks(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"compare_port_slacks: {path} lists no port")
    slacks = {}
    for row in rows:
        for side in ("setup", "hold"):
            text = row[f"{side}_ps"]
            slacks[(row["port"], side)] = (row["direction"], None if text == "-" else float(text))
    return slacks


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", help="per-port slacks of the flat block")
    parser.add_argument("model", help="per-port slacks through the timing model")
    parser.add_argument("--label", default="")
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="ps by which the model may read better than the block")
    args = parser.parse_args()

    block = read_slacks(args.block)
    model = read_slacks(args.model)
    failures = []
    if set(block) != set(model):
        missing = sorted({port for port, _ in set(block) ^ set(model)})
        failures.append(f"ports in one list only: {' '.join(missing[:8])}")

    # Worst slack of each port group, and the largest difference within it
    groups = {}
    for key in sorted(set(block) & set(model)):
        port, side = key
        direction, block_slack = block[key]
        model_slack = model[key][1]
        if block_slack is None and model_slack is None:
            continue
        if (block_slack is None) != (model_slack is None):
            failures.append(f"{port} {side}: timed on one side only (block {block_slack}, model {model_slack})")
            continue
        difference = model_slack - block_slack
        if difference > args.tolerance:
            failures.append(f"{port} {side}: model {model_slack:.2f} ps, block {block_slack:.2f} ps, "
                            f"optimistic by {difference:.2f} ps")
        entry = groups.setdefault((group_of(port), direction, side), [None, None, None, ""])
        if entry[0] is None or block_slack < entry[0]:
            entry[0] = block_slack
        if entry[1] is None or model_slack < entry[1]:
            entry[1] = model_slack
        if entry[2] is None or abs(difference) > abs(entry[2]):
            entry[2] = difference
            entry[3] = port

    print(f"{'group':<16}{'dir':<8}{'check':<7}{'block':>10}{'model':>10}{'largest difference':>20}  port")
    for (group, direction, side), (block_worst, model_worst, difference, port) in sorted(groups.items()):
        print(f"{group:<16}{direction:<8}{side:<7}{block_worst:>10.2f}{model_worst:>10.2f}{difference:>20.2f}  {port}")
    for side in ("setup", "hold"):
        worst = [(block[key][1], model[key][1]) for key in set(block) & set(model)
                 if key[1] == side and block[key][1] is not None and model[key][1] is not None]
        if worst:
            print(f"compare_port_slacks {args.label} worst {side}: block {min(b for b, _ in worst):.2f} ps,"
                  f" model {min(m for _, m in worst):.2f} ps")
    for failure in failures:
        print(f"compare_port_slacks {args.label} FAIL {failure}")
    print(f"compare_port_slacks {args.label} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
