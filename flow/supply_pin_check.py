#!/usr/bin/env python3
# ============================================================================
# supply_pin_check.py  Supply straps of a layout as abstract pins
# ============================================================================
"""Checks that every strap of each supply net on the landing layer of a
finished DEF is a pin shape of that net in the abstract LEF, and that the
abstract's obstruction on that layer leaves the pins open and covers the
rest of the die.

Prints one line per item, PASS or FAIL, and exits 1 on a miss and 2 when an
input can't be read.
"""

import argparse
import re
import sys


def fail_to_read(text):
    print(f"ERROR  {text}")
    sys.exit(2)


def verdict(item, ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {item:<16} {text}")
    return ok


# ----------------------------------------------------------------------------
# DEF: units, die and the supply nets' straps on one layer
# ----------------------------------------------------------------------------
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def path_rects(path, layer, width, text):
    """Rectangles of one special wire's path; its ends are flush."""
    tokens = re.findall(r"\([^)]*\)|\S+", text)
    points = []
    rects = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token.startswith("("):
            match = POINT.fullmatch(token)
            if not match:
                fail_to_read(f"{path}: unread point {token} on {layer}")
            previous = points[-1] if points else (None, None)
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            if x is None or y is None:
                fail_to_read(f"{path}: a wire on {layer} starts with '*'")
            points.append((x, y))
        elif re.fullmatch(r"[A-Za-z_][\w.\[\]]*", token) and points:
            # A via at the last point ends the metal drawn so far, and an
            # array of it takes DO n BY n STEP x y
            if tokens[index:index + 1] == ["DO"]:
                if len(tokens) < index + 7 or tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                    fail_to_read(f"{path}: unread via array {token} on {layer}")
                index += 7
            rects += segment_rects(path, layer, width, points)
            points = [points[-1]]
        else:
            fail_to_read(f"{path}: unread item {token!r} in a wire on {layer}")
    rects += segment_rects(path, layer, width, points)
    return rects


def segment_rects(path, layer, width, points):
    half = width // 2
    rects = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if (x0, y0) == (x1, y1):
            continue
        if x0 == x1:
            rects.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        elif y0 == y1:
            rects.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
        else:
            fail_to_read(f"{path}: a wire on {layer} is not straight")
    return rects


def read_def(path, layer):
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_read(f"{path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+) (-?\d+)\s*\)\s+\(\s*(-?\d+) (-?\d+)\s*\)", text)
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not (units and die and section):
        fail_to_read(f"{path} has no units, die area or special nets")
    die = tuple(int(value) for value in die.groups())

    straps = {}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or not re.search(r"\+\s*USE\s+(POWER|GROUND)\b", entry):
            continue
        net = name.group(1)
        straps[net] = []
        for kind, body in re.findall(r"(\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW|\+\s*RECT|\+\s*POLYGON)(.*?)"
                                     r"(?=\+\s*(?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|USE)\b|\bNEW\b|$)",
                                     entry, re.S):
            fields = body.split()
            if not fields or fields[0] != layer:
                continue
            if "POLYGON" in kind:
                fail_to_read(f"{path}: {net} has a polygon on {layer}")
            if "RECT" in kind:
                corners = [(int(x), int(y)) for x, y in POINT.findall(body)]
                if len(corners) != 2:
                    fail_to_read(f"{path}: unread rectangle of {net} on {layer}")
                (x0, y0), (x1, y1) = corners
                straps[net].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                continue
            if len(fields) < 2 or not fields[1].isdigit():
                fail_to_read(f"{path}: a wire of {net} on {layer} has no width")
            wiring = re.sub(r"\+\s*(SHAPE|STYLE)\s+\S+", " ", " ".join(fields[2:]))
            straps[net] += path_rects(path, layer, int(fields[1]), wiring)
    if not straps:
        fail_to_read(f"{path} has no supply net")
    for net, rects in straps.items():
        if not rects:
            fail_to_read(f"{path}: {net} has no strap on {layer}")
    shifted = {net: [(x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]) for x0, y0, x1, y1 in rects]
               for net, rects in straps.items()}
    return int(units.group(1)), (0, 0, die[2] - die[0], die[3] - die[1]), shifted


# ----------------------------------------------------------------------------
# LEF: the macro's pin shapes and obstructions, by layer
# ----------------------------------------------------------------------------
def read_lef(path, scale):
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_read(f"{path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    if not re.search(r"^\s*MACRO\s+\S+", text, re.M):
        fail_to_read(f"{path} holds no macro")

    pins = {}
    obstructions = {}
    owner = None
    layer = None
    for statement in re.split(r";|\n", text):
        words = statement.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            owner = pins.setdefault(words[1], {})
        elif words[0] == "OBS":
            owner = obstructions
        elif words[0] == "END" and len(words) == 2 and owner is not obstructions:
            owner, layer = None, None
        elif words[0] == "END" and len(words) == 1 and owner is obstructions:
            owner, layer = None, None
        elif words[0] == "LAYER" and owner is not None:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and owner is not None:
            numbers = [value for value in words[1:] if value not in ("MASK",)]
            if words[0] == "POLYGON" or len(numbers) not in (4, 5) or layer is None:
                fail_to_read(f"{path}: unread shape '{statement.strip()}'")
            values = [round(float(value) * scale) for value in numbers[-4:]]
            x0, y0, x1, y1 = values
            owner.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return pins, obstructions


# ----------------------------------------------------------------------------
# Tech LEF: the spacing that a layer asks of a wide, long shape
# ----------------------------------------------------------------------------
def read_spacing(path, layer, scale):
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_read(f"{path}: {error.strerror}")
    block = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}\s*$", text, re.M | re.S)
    if not block:
        fail_to_read(f"{path} has no layer {layer}")
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", block.group(1))
    if not table:
        fail_to_read(f"{path}: layer {layer} has no parallel-run spacing table")
    rows = re.split(r"\bWIDTH\b", table.group(1))
    lengths = [float(value) for value in rows[0].split()]
    widths = []
    for row in rows[1:]:
        values = [float(value) for value in row.split()]
        if len(values) != len(lengths) + 1:
            fail_to_read(f"{path}: unread row of {layer}'s spacing table")
        widths.append(values)

    def spacing(width, length):
        row = [values for values in widths if values[0] < width / scale][-1]
        column = [index for index, value in enumerate(lengths) if value < length / scale][-1]
        return round(row[1 + column] * scale)
    return spacing


# ----------------------------------------------------------------------------
# Geometry: overlap, and whether rectangles cover a box
# ----------------------------------------------------------------------------
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def open_area(box, rects):
    """Parts of box that no rectangle covers, column by column."""
    x0, y0, x1, y1 = box
    edges = sorted({x0, x1} | {min(max(value, x0), x1) for rect in rects for value in (rect[0], rect[2])})
    gaps = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((max(rect[1], y0), min(rect[3], y1)) for rect in rects if rect[0] < right and rect[2] > left)
        y = y0
        for low, high in spans:
            if low > y:
                gaps.append((left, y, right, low))
            y = max(y, high)
        if y < y1:
            gaps.append((left, y, right, y1))
    return gaps


def microns(rect, scale):
    return "(" + " ".join(f"{value / scale:g}" for value in rect) + ")"


def main():
    parser = argparse.ArgumentParser(description="Supply straps of a layout as pins of its abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="finished DEF")
    parser.add_argument("--lef", required=True, help="abstract LEF of the same layout")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer's spacing")
    parser.add_argument("--layer", default="M9", help="layer on which the supply is fed")
    args = parser.parse_args()

    scale, die, straps = read_def(args.def_file, args.layer)
    pins, obstructions = read_lef(args.lef, scale)
    spacing = read_spacing(args.tech, args.layer, scale)
    ok = True

    # Each strap a pin shape of its own net, and no other shape there
    pin_shapes = []
    for net in sorted(straps):
        given = set(pins.get(net, {}).get(args.layer, []))
        missing = [rect for rect in straps[net] if rect not in given]
        extra = sorted(given - set(straps[net]))
        text = f"{len(straps[net]) - len(missing)} of {len(straps[net])} {args.layer} straps are pin shapes"
        if missing:
            text += f", missing {microns(missing[0], scale)}"
        if extra:
            text += f", {len(extra)} pin shapes are no strap of {net}, such as {microns(extra[0], scale)}"
        if net not in pins:
            text += f", and the abstract has no pin {net}"
        ok &= verdict(f"pins {net}", not missing and not extra, text)
        pin_shapes += sorted(given)

    # The obstruction leaves every pin shape open
    blocks = obstructions.get(args.layer, [])
    covered = [(pin, rect) for pin in pin_shapes for rect in blocks if overlaps(pin, rect)]
    text = f"{len(blocks)} {args.layer} obstruction rectangles over none of {len(pin_shapes)} pin shapes"
    if covered:
        text = (f"{len(covered)} overlaps of {args.layer} obstructions with pin shapes, such as "
                f"{microns(covered[0][1], scale)} over {microns(covered[0][0], scale)}")
    ok &= verdict("obstruction", not covered, text)

    # Outside each strap and its spacing, the layer is blocked over the die
    cleared = []
    for rects in straps.values():
        for rect in rects:
            width = min(rect[2] - rect[0], rect[3] - rect[1])
            length = max(rect[2] - rect[0], rect[3] - rect[1])
            reach = spacing(width, length)
            cleared.append((rect[0] - reach, rect[1] - reach, rect[2] + reach, rect[3] + reach))
    gaps = open_area(die, blocks + cleared)
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in gaps) / scale ** 2
    text = f"{args.layer} open over {area:g} um2 beyond the straps' spacing"
    if gaps:
        text += f", such as {microns(max(gaps, key=lambda gap: (gap[2] - gap[0]) * (gap[3] - gap[1])), scale)}"
    ok &= verdict("blocked", not gaps, text)

    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
