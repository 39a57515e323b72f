#!/usr/bin/env python3
# ============================================================================
# hash_count.py  XOR2 equivalents of the synthesized hash
# ============================================================================
import argparse
import re
import sys

# XOR2 equivalents per cell: a two-input XOR or XNOR counts one, a three-input
# one counts two. Synthesis maps three-input parity to the full adder, whose
# sum is a three-input XOR, so it counts two as well. Every other cell is
# listed but not counted.
XOR_WEIGHTS = {"XOR2": 1, "XNOR2": 1, "XOR3": 2, "XNOR3": 2, "FA": 2}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell census of the synthesized hash")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    census = {}
    line_pattern = re.compile(r"^\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_[RLS]L?)\s*$")
    for line in open(args.cells):
        match = line_pattern.match(line)
        if match:
            census[match.group(2)] = census.get(match.group(2), 0) + int(match.group(1))
    if not census:
        print("hash_count: no cell line could be read from %s" % args.cells)
        return 1

    xor_equivalents = 0
    for cell, count in census.items():
        base = re.sub(r"x[\dp]+_ASAP7.*$", "", cell)
        xor_equivalents += XOR_WEIGHTS.get(base, 0) * count
    registers = sum(count for cell, count in census.items() if cell.startswith(("DFF", "SDF")))
    total = sum(census.values())

    with open(args.out, "w") as report:
        report.write("hash cells          %d\n" % total)
        report.write("hash registers      %d\n" % registers)
        report.write("XOR2 equivalents    %d\n" % xor_equivalents)
        for cell in sorted(census, key=lambda name: -census[name])[:12]:
            report.write("  %-28s %d\n" % (cell, census[cell]))
    print(open(args.out).read(), end="")
    if xor_equivalents == 0:
        print("hash_count: no XOR cell was counted")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
