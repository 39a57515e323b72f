#!/usr/bin/env python3
# ============================================================================
# cover_pin.py  Copy of an abstract with one supply pin covered again
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Puts one pin shape of a supply pin under the obstruction of its layer")
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--pin", default="VDD")
parser.add_argument("--layer", default="M6")
parser.add_argument("--index", type=int, default=13, help="pin shape on the layer, in the abstract's order")
args = parser.parse_args()

lines = open(args.lef).read().split("\n")
start = lines.index(f"  PIN {args.pin}")
end = lines.index(f"  END {args.pin}", start)
shapes = []
layer = None
for line in lines[start:end]:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and layer == args.layer:
        shapes.append(" ".join(words[1:5]))
obs = lines.index("  OBS")
obs_layer = lines.index(f"    LAYER {args.layer} ;", obs)
if args.index >= len(shapes) or not re.fullmatch(r"(\S+ ){3}\S+", shapes[args.index]):
    sys.exit(f"cover_pin: {args.pin} has no shape {args.index} on {args.layer}")
lines.insert(obs_layer + 1, f"     RECT  {shapes[args.index]} ;")
open(args.out, "w").write("\n".join(lines))
print(f"cover_pin: {args.pin} shape ({shapes[args.index]}) on {args.layer} put under the obstruction in {args.out}")
