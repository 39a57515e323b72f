#!/usr/bin/env python3
# ============================================================================
# supply_pin_check.py  Supply straps of a layout as abstract pins
# ============================================================================
"""Checks that every strap of each supply net on the landing layer of a
finished DEF is a pin shape of that net in the abstract LEF, and that the
abstract's obstruction on that layer keeps the layer's spacing from every
pin and covers the rest of the die.

With --shapes every shape of the layer in the DEF is read, wires and vias
of all nets, and it is a miss for the obstruction to leave one of them
open outside the pins. Within a pin's spacing the obstruction may then
stand over such a shape, and nowhere else.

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
# DEF: every shape on one layer, wires and vias of all nets
# ----------------------------------------------------------------------------
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def tech_vias(path, scale):
    """Fixed vias of the technology LEF as {name: {layer: [rect]}}."""
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_read(f"{path}: {error.strerror}")
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        shapes = {}
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 5:
                x0, y0, x1, y1 = (round(float(value) * scale) for value in words[1:])
                shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] in ("RECT", "POLYGON", "VIARULE"):
                shapes = None
                break
        vias[name] = shapes
    return vias


def def_vias(path, text):
    """Vias of the DEF's VIAS section, fixed or from a via rule."""
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    vias = {}
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        shapes = {}
        for layer, x0, y0, x1, y1 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if "VIARULE" in entry:
            fields = dict(re.findall(r"\+\s*([A-Z]+)\s+([^+]*)", entry))
            if set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}:
                fail_to_read(f"{path}: unread via {name.group(1)}")
            try:
                cut_x, cut_y = (int(value) for value in fields["CUTSIZE"].split())
                bottom, _, top = fields["LAYERS"].split()
                step_x, step_y = (int(value) for value in fields["CUTSPACING"].split())
                enclosure = [int(value) for value in fields["ENCLOSURE"].split()]
                rows, columns = (int(value) for value in fields["ROWCOL"].split())
                origin = [int(value) for value in fields.get("ORIGIN", "0 0").split()]
                offset = [int(value) for value in fields.get("OFFSET", "0 0 0 0").split()]
            except (KeyError, ValueError):
                fail_to_read(f"{path}: unread via {name.group(1)}")
            width = columns * cut_x + (columns - 1) * step_x
            height = rows * cut_y + (rows - 1) * step_y
            for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, enclosure[:2], offset[:2]),
                                                                  (top, enclosure[2:], offset[2:])):
                x = origin[0] + shift_x
                y = origin[1] + shift_y
                shapes.setdefault(layer, []).append((x - width // 2 - grow_x, y - height // 2 - grow_y,
                                                     x + width - width // 2 + grow_x, y + height - height // 2 + grow_y))
        elif not shapes:
            fail_to_read(f"{path}: unread via {name.group(1)}")
        vias[name.group(1)] = shapes
    return vias


def wiring_shapes(path, layer, tokens, start, widths, flush_ends, vias):
    """Metal on one layer of one routed path: segments, vias and patches.
    Special wiring has flush ends, and regular wiring ends half its width
    out unless a point gives its own extension."""
    current = start
    rects = []
    points = []
    index = 0

    def segments():
        half = widths[current] // 2
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if current != layer or (x0, y0) == (x1, y1):
                continue
            begin = 0 if flush_ends else (half if e0 is None else e0)
            end = 0 if flush_ends else (half if e1 is None else e1)
            if x0 == x1:
                low, high = (y0 - begin, y1 + end) if y0 < y1 else (y1 - end, y0 + begin)
                rects.append((x0 - half, low, x0 + half, high))
            elif y0 == y1:
                low, high = (x0 - begin, x1 + end) if x0 < x1 else (x1 - end, x0 + begin)
                rects.append((low, y0 - half, high, y0 + half))
            else:
                fail_to_read(f"{path}: a wire on {current} is not straight")

    if current not in widths:
        fail_to_read(f"{path}: a wire on {current}, which is no routing layer")
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token.startswith("("):
            values = token.strip("() ").split()
            if len(values) not in (2, 3):
                fail_to_read(f"{path}: unread point {token}")
            previous = points[-1] if points else (None, None, None)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if x is None or y is None:
                fail_to_read(f"{path}: a wire on {current} starts with '*'")
            points.append((x, y, int(values[2]) if len(values) == 3 else None))
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 1
        elif token == "TAPER":
            continue
        elif token == "VIRTUAL":
            segments()
            points = []
        elif token == "RECT":
            values = tokens[index].strip("() ").split() if index < len(tokens) else []
            index += 1
            if not points or len(values) != 4:
                fail_to_read(f"{path}: unread patch on {current}")
            if current == layer:
                x, y = points[-1][:2]
                x0, y0, x1, y1 = (int(value) for value in values)
                rects.append((x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)))
        elif re.fullmatch(r"[A-Za-z_][\w.\[\]]*", token) and points:
            if vias.get(token) is None:
                fail_to_read(f"{path}: unread via {token}")
            offsets = [(0, 0)]
            if index < len(tokens) and tokens[index] in ORIENTS:
                if tokens[index] != "N":
                    fail_to_read(f"{path}: via {token} is turned {tokens[index]}")
                index += 1
            if tokens[index:index + 1] == ["DO"]:
                try:
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                except (IndexError, ValueError):
                    fail_to_read(f"{path}: unread via array {token}")
                offsets = [(column * step_x, row * step_y) for column in range(columns) for row in range(rows)]
                index += 7
            x, y = points[-1][:2]
            for shift_x, shift_y in offsets:
                for x0, y0, x1, y1 in vias[token].get(layer, []):
                    rects.append((x + shift_x + x0, y + shift_y + y0, x + shift_x + x1, y + shift_y + y1))
            segments()
            others = [name for name in vias[token] if name != current and name in widths]
            if len(others) == 1:
                current = others[0]
            points = [points[-1]]
        else:
            fail_to_read(f"{path}: unread item {token!r} in a wire on {current}")
    segments()
    return rects


def read_def_shapes(path, layer, tech_path, scale):
    """Every shape on the layer: regular and special wiring, vias, patches,
    rectangles and routing blockages, moved so that the die starts at the
    origin. Cells' own shapes are not read."""
    text = open(path).read()
    try:
        tech = open(tech_path).read()
    except OSError as error:
        fail_to_read(f"{tech_path}: {error.strerror}")
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+) (-?\d+)\s*\)", text)
    vias = tech_vias(tech_path, scale)
    vias.update(def_vias(path, text))

    # Wire widths: each routing layer's default, or a net's rule
    defaults = {name: round(float(width) * scale) for name, width in
                re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;.*?^\s*WIDTH\s+(\S+)\s*;", tech, re.M | re.S)}
    rules = {}
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name:
            rules[name.group(1)] = dict(defaults, **{rule_layer: int(width) for rule_layer, width in
                                                     re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry)})

    # Routing blockages on the layer count as the layout's own metal
    shapes = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        if not re.match(rf"\s*-\s+LAYER\s+{re.escape(layer)}\b", entry):
            continue
        if "POLYGON" in entry:
            fail_to_read(f"{path}: a blockage on {layer} is a polygon")
        for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            shapes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    for section_name, special in (("SPECIALNETS", True), ("NETS", False)):
        section = re.search(rf"\n{section_name} \d+ ;(.*?)\nEND {section_name}", text, re.S)
        if not section:
            fail_to_read(f"{path} has no {section_name} section")
        for entry in section.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            if re.search(r"\+\s*(POLYGON|SHIELD|FIXED|COVER|NOSHIELD)\b", entry):
                fail_to_read(f"{path}: unread wiring of {name.group(1)}")
            for rect_layer, x0, y0, x1, y1 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                if rect_layer == layer:
                    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                    shapes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            routed = re.search(r"\+\s*ROUTED\s(.*)", entry, re.S)
            if not routed:
                continue
            body = routed.group(1)
            if special:
                body = re.sub(r"\+\s*SHAPE\s+\S+", " ", body)
            body = re.split(r"\+\s*[A-Z]+\b", body)[0]
            rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
            if rule and rule.group(1) not in rules:
                fail_to_read(f"{path}: {name.group(1)} names an unknown rule {rule.group(1)}")
            widths = rules[rule.group(1)] if rule else defaults
            for path_text in re.split(r"\bNEW\b", body):
                tokens = re.findall(r"\([^)]*\)|\S+", path_text)
                if not tokens:
                    continue
                start, tokens = tokens[0], tokens[1:]
                if special:
                    if not tokens or not tokens[0].isdigit():
                        fail_to_read(f"{path}: a special wire of {name.group(1)} on {start} has no width")
                    wire_widths = {metal: int(tokens[0]) for metal in defaults}
                    shapes += wiring_shapes(path, layer, tokens[1:], start, wire_widths, True, vias)
                else:
                    shapes += wiring_shapes(path, layer, tokens, start, widths, False, vias)
    return [(x0 - int(die.group(1)), y0 - int(die.group(2)), x1 - int(die.group(1)), y1 - int(die.group(2)))
            for x0, y0, x1, y1 in shapes]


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


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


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
    parser.add_argument("--shapes", action="store_true",
                        help="read every shape of the layer in the DEF, which the obstruction must cover")
    args = parser.parse_args()

    scale, die, straps = read_def(args.def_file, args.layer)
    pins, obstructions = read_lef(args.lef, scale)
    spacing = read_spacing(args.tech, args.layer, scale)
    metal = read_def_shapes(args.def_file, args.layer, args.tech, scale) if args.shapes else []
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

    # Within each pin's spacing, the obstruction stands only over other metal
    other = [rect for rect in metal if not any(inside(rect, pin) for pin in pin_shapes)]
    intrusions = []
    for pin in pin_shapes:
        reach = spacing(min(pin[2] - pin[0], pin[3] - pin[1]), max(pin[2] - pin[0], pin[3] - pin[1]))
        margin = (pin[0] - reach, pin[1] - reach, pin[2] + reach, pin[3] + reach)
        for rect in blocks:
            if overlaps(rect, margin):
                piece = (max(rect[0], margin[0]), max(rect[1], margin[1]),
                         min(rect[2], margin[2]), min(rect[3], margin[3]))
                intrusions += [(gap, pin, reach) for gap in open_area(piece, [shape for shape in other
                                                                              if overlaps(shape, piece)])]
    text = f"{args.layer} obstruction clear of each pin shape by its spacing"
    text += ", but over the layout's own metal" if args.shapes else ""
    if intrusions:
        gap, pin, reach = intrusions[0]
        text = (f"{len(intrusions)} pieces of {args.layer} obstruction within a pin's spacing, such as "
                f"{microns(gap, scale)} within {reach / scale:g} um of {microns(pin, scale)}")
    ok &= verdict("margin", not intrusions, text)

    # Every other shape of the layer under the obstruction, outside the pins
    if args.shapes:
        opened = [(rect, gaps) for rect in other
                  for gaps in [open_area(rect, [cover for cover in blocks + pin_shapes if overlaps(cover, rect)])] if gaps]
        text = f"{len(other)} of {len(metal)} {args.layer} shapes lie outside the pins, each under the obstruction"
        if opened:
            area = sum((x1 - x0) * (y1 - y0) for _, gaps in opened for x0, y0, x1, y1 in gaps) / scale ** 2
            text = (f"{len(opened)} of {len(other)} {args.layer} shapes outside the pins are open over {area:g} um2, "
                    f"such as {microns(opened[0][0], scale)}")
        ok &= verdict("shapes", not opened, text)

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
