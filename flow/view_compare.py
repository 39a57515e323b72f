#!/usr/bin/env python3
# ============================================================================
# view_compare.py  Slice view against flat timing, pin by pin
# ============================================================================
"""Exit 0 when no pin's slack through the Liberty view exceeds its flat
slack by more than the tolerance, 1 when one does (the view is optimistic
there), 2 when a table is missing, unparsed or has a pin without slack."""
import argparse
import math
import sys

CHECKS = (("input", "setup_ps", "input setup"), ("input", "hold_ps", "input hold"),
          ("output", "setup_ps", "clock to output, late"), ("output", "hold_ps", "clock to output, early"))


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"view compare: {error}")
        sys.exit(2)
    if not lines or lines[0].split("\t") != ["port", "direction", "setup_ps", "hold_ps"]:
        print(f"view compare: {path} has no header")
        sys.exit(2)
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            port, direction, setup, hold = fields
            rows[port] = (direction, float(setup), float(hold))
        except ValueError:
            print(f"view compare: {path}:{number} unparsed: {line!r}")
            sys.exit(2)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = ["# Written by flow/view_compare.py",
              "# Slack through the view minus flat slack, in ps: above zero the view is optimistic",
              f"{'Corner':<7}{'Check':<24}{'Pins':>6}{'Most optimistic':>17}  {'Pin':<24}"
              f"{'Most pessimistic':>17}  {'Pin':<24}"]
    optimistic = []
    for corner in args.corners:
        model = read_table(f"{args.dir}/model.{corner}.tsv")
        flat = read_table(f"{args.dir}/flat.{corner}.tsv")
        if set(model) != set(flat) or not model:
            print(f"view compare: the two {corner} tables list different pins")
            sys.exit(2)
        for direction, column, label in CHECKS:
            index = 1 if column == "setup_ps" else 2
            ports = [port for port in sorted(model) if model[port][0] == direction]
            # A pin without a path in both, such as an unread input, has no gap
            untimed = [port for port in ports if math.isinf(model[port][index]) and math.isinf(flat[port][index])]
            gaps = [(model[port][index] - flat[port][index], port) for port in ports if port not in untimed]
            if untimed:
                report.append(f"{corner:<7}{label:<24}untimed in both: {' '.join(untimed)}")
            if not gaps:
                print(f"view compare: no {direction} pins at {corner}")
                sys.exit(2)
            high = max(gaps)
            low = min(gaps)
            report.append(f"{corner:<7}{label:<24}{len(gaps):>6}{high[0]:>17.1f}  {high[1]:<24}"
                          f"{low[0]:>17.1f}  {low[1]:<24}")
            optimistic += [(gap, corner, label, port) for gap, port in gaps if gap > args.tolerance]

    optimistic.sort(reverse=True)
    report.append(f"Pins where the view is optimistic by more than {args.tolerance} ps: {len(optimistic)}")
    for gap, corner, label, port in optimistic[:20]:
        report.append(f"  {corner} {label}: {port} {gap:+.1f} ps")
    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if optimistic else 0)


if __name__ == "__main__":
    main()
