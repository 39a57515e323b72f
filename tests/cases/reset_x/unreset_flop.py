#!/usr/bin/env python3
# ============================================================================
# unreset_flop.py  Take the reset off the flop behind one output
# ============================================================================
"""Copy a layout netlist and feed the flop that drives an output port, through
buffers and inverters, from its own QN, so that no reset reaches it and it
toggles from X."""

import re
import sys

source, port, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()

instances = list(re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL))
driver = {}
for match in instances:
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    for pin in ("Y", "QN", "Q"):
        if pins.get(pin):
            driver[pins[pin].strip()] = (match, pin, pins)

net = port
for _ in range(16):
    if net not in driver:
        sys.exit(f"unreset_flop: nothing drives {net}")
    match, pin, pins = driver[net]
    if pin in ("QN", "Q") and "D" in pins:
        break
    if set(pins) - {"A", "Y"}:
        sys.exit(f"unreset_flop: {match.group(2)} ({match.group(1)}) is neither a buffer nor a flop")
    net = pins["A"].strip()
else:
    sys.exit(f"unreset_flop: no flop within 16 cells of {port}")

body = match.group(3)
loop = pins.get("QN", pins.get("Q")).strip()
cut, count = re.subn(r"\.D\([^()]*\)", f".D({loop})", body, count=1)
if count != 1:
    sys.exit(f"unreset_flop: {match.group(2)} has no D connection")
text = text[:match.start(3)] + cut + text[match.end(3):]
with open(target, "w") as handle:
    handle.write(text)
print(f"unreset_flop: {match.group(2)} ({match.group(1)}) behind {port} now takes D from {loop}")
