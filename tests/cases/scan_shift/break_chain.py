#!/usr/bin/env python3
# ============================================================================
# break_chain.py  Cut one scan chain of a layout netlist
# ============================================================================
"""Tie the scan input of one scan flop midway down the netlist low, which
cuts the chain that runs through it."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flops = [match for match in re.finditer(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s+\S+\s*\((.*?)\);", text,
                                        re.MULTILINE | re.DOTALL)]
if not flops:
    sys.exit(f"break_chain: {source} has no scan flop")
flop = flops[len(flops) // 2]
body = flop.group(1)
cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", body, count=1)
if count != 1:
    sys.exit("break_chain: the flop has no SI connection")
text = text[:flop.start(1)] + cut + text[flop.end(1):]
with open(target, "w") as handle:
    handle.write(text)
print(f"break_chain: SI of flop {len(flops) // 2} of {len(flops)} tied low")
