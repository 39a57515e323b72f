#!/usr/bin/env python3
# ============================================================================
# cut_slice_link.py  Tie one slice's scan input low in a top netlist
# ============================================================================
"""Copy the top's layout netlist and tie bit 0 of scan_in of one slice
instance low, which cuts chain 0 where it enters that slice."""

import re
import sys

source, instance, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()

found = re.search(rf"\bdtc_slice\s+{re.escape(instance)}\s*\((.*?)\);", text, re.DOTALL)
if not found:
    sys.exit(f"cut_slice_link: {source} has no slice {instance}")
body = found.group(1)
link = re.search(r"\.scan_in\(\{(.*?)\}\)", body, re.DOTALL)
if not link:
    sys.exit(f"cut_slice_link: {instance} has no scan_in bus")

# The bus is written most significant bit first
bits = [bit.strip() for bit in link.group(1).split(",")]
cut = bits[-1]
bits[-1] = "1'b0"
body = body[:link.start(1)] + ", ".join(bits) + body[link.end(1):]
text = text[:found.start(1)] + body + text[found.end(1):]
with open(target, "w") as handle:
    handle.write(text)
print(f"cut_slice_link: scan_in[0] of {instance} tied low, {cut} left without its load")
