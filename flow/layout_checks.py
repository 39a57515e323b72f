#!/usr/bin/env python3
# ============================================================================
# layout_checks.py  Threshold share, utilization, layers, sizes and outline
# ============================================================================
"""Checks of a finished level that the sign-off command does not make.

Each prints one line per item, PASS or FAIL, and exits 1 on a miss and 2
when the input can't be read.
"""

import argparse
import re
import sys

CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")


def fail_to_read(text):
    print(f"ERROR  {text}")
    sys.exit(2)


def verdict(item, ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {item:<14} {text}")
    return ok


# A miss listed in the pending file with a bound ("KEY  at most N%: reason")
# is printed as open and passes while the figure stays within that bound
def pending_bound(path, key):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail_to_read(f"pending file {path} cannot be read")
    for line in lines:
        fields = line.split(None, 1)
        if not fields or fields[0] != key:
            continue
        match = re.match(r"at most ([0-9.]+)%: \S", fields[1] if len(fields) > 1 else "")
        if not match:
            fail_to_read(f"pending row {key} gives no bound ('at most N%: reason')")
        return float(match.group(1))
    return None


# ----------------------------------------------------------------------------
# Threshold share of a netlist
# ----------------------------------------------------------------------------
def netlist_cells(path):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.MULTILINE)
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s", text, re.MULTILINE):
        fail_to_read(f"{path} holds no module")
    for master, _ in instance.findall(text):
        if master in {"module", "input", "output", "wire", "inout", "assign"}:
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def check_vt(args):
    counts = netlist_cells(args.netlist)
    flavours = {}
    others = 0
    for master, count in counts.items():
        match = CELL.match(master)
        if match:
            flavours[match.group(2)] = flavours.get(match.group(2), 0) + count
        else:
            others += count
    cells = sum(flavours.values())
    if not cells:
        fail_to_read(f"{args.netlist} has no cell of the kit")
    share = 100.0 * flavours.get("SL", 0) / cells
    detail = ", ".join(f"{name} {flavours.get(name, 0)}" for name in ("R", "L", "SL"))
    ok = verdict("slvt share", share <= args.limit,
                 f"{share:.1f}% of {cells} cells (limit {args.limit:g}%; {detail}; {others} other instances)")
    return ok


# ----------------------------------------------------------------------------
# DEF and LEF reading
# ----------------------------------------------------------------------------
def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(\s+[A-Z]+)?", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
            if kind:
                classes[name] = (kind.group(1) + (kind.group(2) or "")).split()
    return sizes, classes


def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail_to_read(f"{path} has no UNITS line")
    return text, int(units.group(1))


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.MULTILINE | re.DOTALL)
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# Utilization: cells, taps and macros over the core, fillers left out
# ----------------------------------------------------------------------------
def check_utilization(args):
    text, dbu = def_sections(args.def_file)
    sizes, classes = lef_sizes(args.lef)
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.MULTILINE)
    if not rows:
        fail_to_read(f"{args.def_file} has no rows")
    site_box = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x), int(y)
        width = int(count_x) * int(step_x) if int(step_x) else 0
        height = int(count_y) * int(step_y) if int(step_y) else 0
        site_box.append((x, y, x + max(width, int(step_x)), y + max(height, int(step_y))))
    x0 = min(box[0] for box in site_box)
    y0 = min(box[1] for box in site_box)
    x1 = max(box[2] for box in site_box)
    # Row height is the site's: taken from the row spacing
    ys = sorted({box[1] for box in site_box})
    row_height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0
    y1 = max(box[1] for box in site_box) + row_height
    core = (x1 - x0) * (y1 - y0) / dbu / dbu

    components = section(text, "COMPONENTS")
    if components is None:
        fail_to_read(f"{args.def_file} has no COMPONENTS")
    used = 0.0
    counted = {"cells": 0, "taps": 0, "macros": 0, "fillers": 0}
    unknown = set()
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.MULTILINE):
        if master not in sizes:
            unknown.add(master)
            continue
        kind = classes.get(master, [])
        if "SPACER" in kind or re.match(args.filler, master):
            counted["fillers"] += 1
            continue
        used += sizes[master]
        if kind and kind[0] == "BLOCK":
            counted["macros"] += 1
        elif "WELLTAP" in kind or re.match(args.tap, master):
            counted["taps"] += 1
        else:
            counted["cells"] += 1
    if unknown:
        fail_to_read(f"no LEF size for {sorted(unknown)[:5]}")
    share = 100.0 * used / core
    detail = ", ".join(f"{count} {kind}" for kind, count in counted.items())
    text = f"{share:.1f}% of a {core:.0f} um2 core (target {args.target:g} +- {args.tolerance:g}; {detail})"
    if abs(share - args.target) <= args.tolerance:
        return verdict("utilization", True, text)
    bound = pending_bound(args.pending, args.pending_key) if args.pending_key else None
    if bound is not None and share <= bound:
        print(f"OPEN  {'utilization':<14} {text}, pending as {args.pending_key} up to {bound:g}%")
        return True
    return verdict("utilization", False, text)


# ----------------------------------------------------------------------------
# Layers: signal and supply wiring at or below the top layers
# ----------------------------------------------------------------------------
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def wired_layers(block):
    lengths = {}
    if block is None:
        return lengths
    for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", block):
        lengths[layer] = lengths.get(layer, 0) + 1
    for layer in re.findall(r"\+\s+(?:PORT\s+\+\s+)?LAYER\s+(\w+)", block):
        lengths[layer] = lengths.get(layer, 0) + 1
    for layer in re.findall(r"(?:RECT|POLYGON)\s+(\w+)\s", block):
        lengths[layer] = lengths.get(layer, 0) + 1
    return lengths


def above(layer, top):
    if layer not in LAYER_ORDER:
        return False
    return LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)


def check_layers(args):
    text, _ = def_sections(args.def_file)
    nets = section(text, "NETS")
    special = section(text, "SPECIALNETS")
    pins = section(text, "PINS")
    if nets is None:
        fail_to_read(f"{args.def_file} has no NETS")
    ok = True
    signal = wired_layers(nets)
    if not signal:
        fail_to_read(f"{args.def_file} has no routed signal wire")
    for layer in list(signal) + list(wired_layers(pins)):
        if layer not in LAYER_ORDER and not layer.startswith("V"):
            fail_to_read(f"unknown layer {layer}")
    high = sorted({layer for layer in signal if above(layer, args.top_layer)})
    ok &= verdict("signal layers", not high,
                  f"{' '.join(f'{layer}:{signal[layer]}' for layer in sorted(signal))} (at most {args.top_layer}"
                  + (f"; above it: {' '.join(high)})" if high else ")"))
    # Supply pins are held to the supply layers, signal pins to the signal ones
    pin_entries = re.split(r"\n\s*-\s", pins or "")
    signal_pins = "\n".join(entry for entry in pin_entries if not re.search(r"USE\s+(POWER|GROUND)", entry))
    supply_pins = "\n".join(entry for entry in pin_entries if re.search(r"USE\s+(POWER|GROUND)", entry))
    pin_layers = wired_layers(signal_pins)
    high = sorted({layer for layer in pin_layers if above(layer, args.top_layer)})
    ok &= verdict("pin layers", not high, f"{' '.join(sorted(pin_layers))}" + (f"; above {args.top_layer}: {' '.join(high)}" if high else ""))
    supply = wired_layers(special)
    for layer, count in wired_layers(supply_pins).items():
        supply[layer] = supply.get(layer, 0) + count
    high = sorted({layer for layer in supply if above(layer, args.top_supply_layer)})
    ok &= verdict("supply layers", not high,
                  f"{' '.join(f'{layer}:{supply[layer]}' for layer in sorted(supply))} (at most {args.top_supply_layer}"
                  + (f"; above it: {' '.join(high)})" if high else ")"))
    return ok


# ----------------------------------------------------------------------------
# Placed instances of the whole design: the top's own and each slice's
# ----------------------------------------------------------------------------
def placed_kinds(def_file, lefs, filler, tap):
    text, _ = def_sections(def_file)
    _, classes = lef_sizes(lefs)
    components = section(text, "COMPONENTS")
    if components is None:
        fail_to_read(f"{def_file} has no COMPONENTS")
    counted = {"cells": 0, "taps": 0, "fillers": 0, "blocks": 0, "unplaced": 0}
    unknown = set()
    for master, rest in re.findall(r"^\s*-\s+\S+\s+(\S+)([^;]*);", components, re.MULTILINE):
        status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b", rest)
        status = status.group(1) if status else None
        if master not in classes:
            unknown.add(master)
            continue
        kind = classes[master]
        if status not in ("PLACED", "FIXED", "COVER"):
            counted["unplaced"] += 1
        elif kind[0] == "BLOCK":
            counted["blocks"] += 1
        elif "SPACER" in kind or re.match(filler, master):
            counted["fillers"] += 1
        elif "WELLTAP" in kind or re.match(tap, master):
            counted["taps"] += 1
        else:
            counted["cells"] += 1
    if unknown:
        fail_to_read(f"{def_file}: no LEF class for {sorted(unknown)[:5]}")
    return counted


def check_instances(args):
    slice_counts = placed_kinds(args.slice_def, args.lef, args.filler, args.tap)
    top_counts = placed_kinds(args.top_def, args.lef, args.filler, args.tap)
    ok = True
    for name, counts, plan in (("slice", slice_counts, args.slice_plan), ("top", top_counts, args.top_plan)):
        if counts["unplaced"]:
            ok &= verdict(f"{name} placed", False, f"{counts['unplaced']} instances are not placed")
        if not counts["cells"]:
            fail_to_read(f"the {name} DEF has no placed cell")
        print(f"NOTE  {name + ' cells':<14} {counts['cells']} against {plan} planned ({100.0 * counts['cells'] / plan - 100:+.0f}%); "
              f"besides: {counts['taps']} taps, {counts['fillers']} fillers and decaps, {counts['blocks']} blocks")
    total = top_counts["cells"] + args.slices * slice_counts["cells"]
    with_taps = total + top_counts["taps"] + args.slices * slice_counts["taps"]
    plan = args.top_plan + args.slices * args.slice_plan
    low = args.target * (1 - args.below / 100)
    high = args.target * (1 + args.above / 100)
    ok &= verdict("design cells", low <= total <= high,
                  f"{total} = {top_counts['cells']} + {args.slices} x {slice_counts['cells']} "
                  f"({100.0 * total / args.target - 100:+.0f}% of {args.target}; band {low:.0f} to {high:.0f}; "
                  f"plan {plan}; {with_taps} with taps)")
    return ok


# ----------------------------------------------------------------------------
# Outline of the top: die aspect and the channels between slices in a row
# ----------------------------------------------------------------------------
def check_outline(args):
    text, dbu = def_sections(args.def_file)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not die:
        fail_to_read(f"{args.def_file} has no rectangular DIEAREA")
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    width, height = x1 - x0, y1 - y0
    sizes = {}
    with open(args.block_lef) as handle:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", handle.read(), re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))

    ok = verdict("die aspect", abs(height * args.aspect - width) <= args.aspect_tolerance * args.aspect,
                 f"{width:.3f} x {height:.3f} um, {width / height:.4f}:1 (target {args.aspect:g}:1, height within "
                 f"{args.aspect_tolerance:g} um of width / {args.aspect:g})")

    components = section(text, "COMPONENTS")
    if components is None:
        fail_to_read(f"{args.def_file} has no COMPONENTS")
    boxes = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            components, re.MULTILINE):
        if not re.fullmatch(args.blocks, name):
            continue
        if master not in sizes:
            fail_to_read(f"{name} is a {master}, which {args.block_lef} does not size")
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        left, bottom = int(x) / dbu, int(y) / dbu
        boxes[name] = (left, bottom, left + size_x, bottom + size_y)
    if len(boxes) != args.count:
        fail_to_read(f"{len(boxes)} placed instances match {args.blocks}, not {args.count}")

    # Slices whose vertical spans overlap stand in one row
    rows = []
    for name in sorted(boxes, key=lambda item: boxes[item][1]):
        box = boxes[name]
        for row in rows:
            if box[1] < boxes[row[0]][3] and boxes[row[0]][1] < box[3]:
                row.append(name)
                break
        else:
            rows.append([name])
    for row in rows:
        row.sort(key=lambda item: boxes[item][0])
        gaps = [(left, right, boxes[right][0] - boxes[left][2]) for left, right in zip(row, row[1:])]
        text = ", ".join(f"{left}-{right} {gap:.3f}" for left, right, gap in gaps) or "a single slice"
        widest = max((gap for _, _, gap in gaps), default=0.0)
        narrowest = min((gap for _, _, gap in gaps), default=0.0)
        ok &= verdict("channels", narrowest >= 0 and widest <= args.channel + 0.0005,
                      f"row at y {boxes[row[0]][1]:.3f}: {text} um (at most {args.channel:g}"
                      + ("; slices overlap)" if narrowest < 0 else ")"))
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    vt = commands.add_parser("vt", help="share of SLVT cells in a netlist")
    vt.add_argument("--netlist", required=True)
    vt.add_argument("--limit", type=float, default=35.0, help="largest share in percent")

    utilization = commands.add_parser("utilization", help="cells, taps and macros over the core")
    utilization.add_argument("--def", dest="def_file", required=True)
    utilization.add_argument("--lef", nargs="+", required=True)
    utilization.add_argument("--target", type=float, required=True, help="percent")
    utilization.add_argument("--tolerance", type=float, required=True, help="percentage points")
    utilization.add_argument("--filler", default=r"^(FILLER|DECAP)")
    utilization.add_argument("--tap", default=r"^TAPCELL")
    utilization.add_argument("--pending", default="signoff/pending")
    utilization.add_argument("--pending-key", help="row of the pending file that may list a miss")

    layers = commands.add_parser("layers", help="routing and supply layers")
    layers.add_argument("--def", dest="def_file", required=True)
    layers.add_argument("--top-layer", required=True)
    layers.add_argument("--top-supply-layer", required=True)

    instances = commands.add_parser("instances", help="placed cells of the top and the slices against the plan")
    instances.add_argument("--top-def", required=True)
    instances.add_argument("--slice-def", required=True)
    instances.add_argument("--lef", nargs="+", required=True)
    instances.add_argument("--slices", type=int, default=8)
    instances.add_argument("--slice-plan", type=int, required=True)
    instances.add_argument("--top-plan", type=int, required=True)
    instances.add_argument("--target", type=int, required=True, help="the design's figure")
    instances.add_argument("--below", type=float, required=True, help="band under the target, percent")
    instances.add_argument("--above", type=float, required=True, help="band over the target, percent")
    instances.add_argument("--filler", default=r"^(FILLER|DECAP)")
    instances.add_argument("--tap", default=r"^TAPCELL")

    outline = commands.add_parser("outline", help="die aspect and channels between blocks in a row")
    outline.add_argument("--def", dest="def_file", required=True)
    outline.add_argument("--block-lef", required=True)
    outline.add_argument("--blocks", default=r"u_slice_\d+", help="instance names, a regular expression")
    outline.add_argument("--count", type=int, default=8)
    outline.add_argument("--aspect", type=float, default=2.0, help="width over height")
    outline.add_argument("--aspect-tolerance", type=float, required=True, help="um of height")
    outline.add_argument("--channel", type=float, required=True, help="widest channel, um")

    args = parser.parse_args()
    ok = {"vt": check_vt, "utilization": check_utilization, "layers": check_layers,
          "instances": check_instances, "outline": check_outline}[args.command](args)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
