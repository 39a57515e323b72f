#!/usr/bin/env python3
# ============================================================================
# and_to_or.py  Turn the AND2 before one output's flop into an OR2
# ============================================================================
"""Copy a layout netlist, follow an output port back through buffers and
inverters to its flop, and give the AND2 that drives the flop's D pin the
OR2 master of the same drive and threshold."""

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

# Output port back to its flop
net = port
for _ in range(16):
    if net not in driver:
        sys.exit(f"and_to_or: nothing drives {net}")
    match, pin, pins = driver[net]
    if pin in ("QN", "Q") and "D" in pins:
        break
    if set(pins) - {"A", "Y"}:
        sys.exit(f"and_to_or: {match.group(2)} ({match.group(1)}) is neither a buffer nor a flop")
    net = pins["A"].strip()
else:
    sys.exit(f"and_to_or: no flop within 16 cells of {port}")
flop = match.group(2)

# The gate on the flop's D pin
data = pins["D"].strip()
if data not in driver:
    sys.exit(f"and_to_or: nothing drives D of {flop}")
gate = driver[data][0]
master = re.fullmatch(r"AND2(x\d+_ASAP7_75t_\w+)", gate.group(1))
if not master:
    sys.exit(f"and_to_or: D of {flop} comes from {gate.group(2)} ({gate.group(1)}), not an AND2")

replacement = "OR2" + master.group(1)
text = text[:gate.start(1)] + replacement + text[gate.end(1):]
with open(target, "w") as handle:
    handle.write(text)
print(f"and_to_or: {gate.group(2)} on D of {flop} behind {port} is now {replacement}, was {gate.group(1)}")
