#!/usr/bin/env python3
# ============================================================================
# hold_slice_clock.py  Routed top netlist with one slice's clock held low
# ============================================================================
import re
import sys

source, instance, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
text, count = re.subn(rf"(\bdtc_slice\s+{re.escape(instance)}\s*\(\s*\.clk\()[^)]*\)", r"\g<1>1'b0)", text)
if count != 1:
    sys.exit(f"hold_slice_clock: {count} clock pins of {instance} found in {source}, not 1")
with open(target, "w") as handle:
    handle.write(f"// Written by tests/cases/workload/hold_slice_clock.py from {source}: {instance}.clk held low\n")
    handle.write(text)
