#!/usr/bin/env python3
# ============================================================================
# macro_map_check.py  Macro map against the routed slice netlist
# ============================================================================
"""Exit 0 when every macro instance that the map names stands in the netlist
as a macro of the given master and the netlist holds no other; 1 when one
is missing or left out of the map; 2 when a file is missing or gives no
names."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--master", default="fakeram7_128x64")
    args = parser.parse_args()

    try:
        text = open(args.map).read()
        netlist = open(args.netlist).read()
    except OSError as error:
        print(f"macro map: {error}")
        sys.exit(2)

    # Names in the map stand as literals of the form ``u_name.u_macro``
    mapped = re.findall(r"``(u_\w+\.u_macro)``", text)
    pattern = rf"^\s*{re.escape(args.master)}\s+\\?(\S+)\s*\("
    placed = re.findall(pattern, netlist, flags=re.MULTILINE)
    if not mapped:
        print(f"macro map: {args.map} names no macro instance")
        sys.exit(2)
    if not placed:
        print(f"macro map: {args.netlist} holds no {args.master} instance")
        sys.exit(2)

    faults = [f"FAIL  {name} is in the map, not in the netlist" for name in mapped if name not in placed]
    faults += [f"FAIL  {name} is in the netlist, not in the map" for name in placed if name not in mapped]
    faults += [f"FAIL  {name} is named {mapped.count(name)} times" for name in sorted(set(mapped))
               if mapped.count(name) > 1]
    for line in faults:
        print(line)
    verdict = "FAIL" if faults else "PASS"
    print(f"macro map: {verdict}, {len(mapped)} names in the map, {len(placed)} {args.master} in the netlist")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
