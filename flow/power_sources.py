#!/usr/bin/env python3
# ============================================================================
# power_sources.py  Bump feed points on the routed top's M9 straps
# ============================================================================

import argparse
import math
import re
import sys

LAYER = "M9"
NETS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"power_sources: {message}")


def read_settings(path, names):
    values = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2).strip("{}").split()
    missing = [name for name in names if name not in values]
    if missing:
        fail(f"{path} sets no {', '.join(missing)}")
    return values


# ----------------------------------------------------------------------------
# DEF: die, units and the supply nets' straps
# ----------------------------------------------------------------------------
def read_def(path, nets):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not (units and die and section):
        fail(f"{path} has no units, die area or special nets")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    straps = {net: [] for net in nets}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in nets:
            continue
        # Each ROUTED or NEW starts a wire: layer, width, then its points
        for wire in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            fields = wire.split()
            if len(fields) < 2 or fields[0] != LAYER:
                continue
            width = int(fields[1]) / scale
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire)
            if len(points) != 2 or "SHAPE STRIPE" not in wire:
                continue
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
            if x0 != x1:
                fail(f"{path}: {name.group(1)} has a {LAYER} strap that is not vertical")
            straps[name.group(1)].append((x0, min(y0, y1), max(y0, y1), width))
    for net in nets:
        if not straps[net]:
            fail(f"{path} has no {LAYER} straps on {net}")
    return die, straps


# ----------------------------------------------------------------------------
# Bumps on a square grid, each on its rail's nearest strap
# ----------------------------------------------------------------------------
# The ground's rows sit half a pitch from the supply's, so that no two pads
# meet. A pad feeds its strap along its whole length, so every bump gives a
# point at each offset along the strap.
def bump_points(die, straps, pitch, pad, offsets, shift):
    x_low, y_low, x_high, y_high = die
    first = min(x for x, _, _, _ in straps)
    points = []
    missed = []
    columns = int(math.floor((x_high - first) / pitch)) + 1
    rows = int(math.floor((y_high - y_low) / pitch)) + 1
    for column in range(columns):
        bump_x = first + column * pitch
        for row in range(rows):
            bump_y = y_low + pitch / 4 + shift + row * pitch
            if bump_y >= y_high:
                continue
            landing = [strap for strap in straps if abs(strap[0] - bump_x) <= pad / 2
                       and any(strap[1] < bump_y + offset < strap[2] for offset in offsets)]
            if not landing:
                missed.append((bump_x, bump_y))
                continue
            x, bottom, top, _ = min(landing, key=lambda strap: abs(strap[0] - bump_x))
            points += [(x, bump_y + offset) for offset in offsets if bottom < bump_y + offset < top]
    return points, missed


def main():
    parser = argparse.ArgumentParser(description="Supply feed points for the IR check of the routed top")
    parser.add_argument("--def", dest="def_file", required=True, help="finished top DEF")
    parser.add_argument("--settings", required=True, help="top_settings.tcl")
    parser.add_argument("--out", required=True, help="TOML file with power.sources")
    args = parser.parse_args()

    settings = read_settings(args.settings, ("bump_pitch", "bump_pad", "bump_points"))
    pitch = float(settings["bump_pitch"][0])
    pad = float(settings["bump_pad"][0])
    offsets = [float(value) for value in settings["bump_points"]]
    if not 0 < pitch <= 50:
        fail(f"bump_pitch {pitch} um is not within the planned 50 um")

    die, straps = read_def(args.def_file, NETS)
    lines = [f"# Written by flow/power_sources.py from {args.def_file}: do not edit",
             f"# Bumps every {pitch:g} um on each rail's {LAYER} straps, points {offsets} um along a strap",
             "", "[power]"]
    for net in NETS:
        shift = pitch / 2 if net == "VSS" else 0.0
        points, missed = bump_points(die, straps[net], pitch, pad, offsets, shift)
        if not points:
            fail(f"no bump of {net} lands on a {LAYER} strap")
        for x, y in missed:
            print(f"power_sources: {net} bump at ({x:.3f}, {y:.3f}) lands on no {LAYER} strap")
        body = ",\n    ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [\n    {body}\n]")
        print(f"power_sources: {net}: {len(straps[net])} straps, {len(points)} points, {len(missed)} bumps off the straps")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
