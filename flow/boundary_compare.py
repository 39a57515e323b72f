#!/usr/bin/env python3
# ============================================================================
# boundary_compare.py  Hold at the top's endpoints, own view against flat
# ============================================================================
"""Compares the hold slack of each top endpoint in the top's own timing (the
slices by their Liberty views) and in flat timing (the slices' netlists), as
written by flow/top_flat_timing.tcl, and gives how much worse flat timing
reads it."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+) (-?\d+\.\d+)$")


def read_endpoints(path):
    if not path.is_file():
        sys.exit(f"boundary: {path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            sys.exit(f"boundary: {path}:{number} cannot be read: {line!r}")
        slacks[match.group(1)] = float(match.group(2))
    if not slacks:
        sys.exit(f"boundary: {path} holds no endpoint")
    return slacks


def endpoint_class(name):
    if name.count("/") == 0:
        return "output port"
    return "register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    rows = []
    worst = None
    for mode in args.modes:
        for corner in args.corners:
            own = read_endpoints(args.dir / f"{mode}.liberty.{corner}.endpoints.txt")
            flat = read_endpoints(args.dir / f"{mode}.netlist.{corner}.endpoints.txt")
            common = sorted(set(own) & set(flat))
            if not common:
                sys.exit(f"boundary: {mode} {corner} has no endpoint in both views")
            gaps = sorted(((own[name] - flat[name], name) for name in common), reverse=True)
            gap, name = gaps[0]
            rows.append((mode, corner, len(common), len(set(own) ^ set(flat)), gap, name,
                         own[name], flat[name], min(own.values()), min(flat.values())))
            if worst is None or gap > worst[0]:
                worst = (gap, name, mode, corner)

    lines = ["Hold slack of the top's endpoints under 50 ps, own view (slices by Liberty) against flat timing",
             "",
             f"{'Mode':<6} {'Corner':<6} {'Ends':>6} {'One view':>8} {'Flat worse':>10}  "
             f"{'Own':>7} {'Flat':>7} {'Own worst':>9} {'Flat worst':>10}  Endpoint"]
    for mode, corner, count, single, gap, name, own, flat, own_worst, flat_worst in rows:
        lines.append(f"{mode:<6} {corner:<6} {count:>6} {single:>8} {gap:>10.2f}  {own:>7.2f} {flat:>7.2f} "
                     f"{own_worst:>9.2f} {flat_worst:>10.2f}  {name}")
    gap, name, mode, corner = worst
    lines += ["", f"boundary: flat timing reads hold at most {gap:.2f} ps worse than the top's own view "
              f"({name}, {mode}, {corner})"]
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
