#!/usr/bin/env python3
# ============================================================================
# entries_design.py  Slice design file at another miss-status count
# ============================================================================
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/dtc_slice.json")
parser.add_argument("--entries", type=int, required=True)
parser.add_argument("--test", default="dr01")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The specification accepts 8 to 20 entries
if not 8 <= args.entries <= 20:
    raise SystemExit(f"entries_design: {args.entries} entries lies outside 8 to 20")

design = json.load(open(args.design))
if "defines" in design:
    raise SystemExit(f"entries_design: {args.design} already has defines")
design["defines"] = [f"DTC_MSHR_ENTRIES={args.entries}"]
design["bench"]["plusargs"] = [f"+test={args.test}"]

with open(args.out, "w") as handle:
    handle.write(json.dumps(design, indent=2) + "\n")
