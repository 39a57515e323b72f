#!/usr/bin/env python3
# ============================================================================
# find_withdrawn_shape.py  Search views for the withdrawn 256x128 macro
# ============================================================================
"""Search the kit copy and the layout views of both levels for the
withdrawn fakeram_256x128 macro, by its name and by its outline or area."""

import argparse
import gzip
import mmap
import os
import re
import sys

NAME         = re.compile(rb"256x128", re.IGNORECASE)
WORD         = re.compile(rb"[A-Za-z0-9_$\\]")
OUTLINE_UM   = (16.720, 84.000)
LIBERTY_AREA = 1375.941
TOLERANCE    = 0.001

KINDS = [
    ("netlist", (".v", ".vg", ".sv", ".vh")),
    ("database", (".odb",)),
    ("def", (".def",)),
    ("gds", (".gds", ".gdsii")),
    ("lef", (".lef", ".tlef")),
    ("liberty", (".lib",)),
    ("spef", (".spef",)),
    ("constraints", (".sdc",)),
]
VIEW_KINDS = [kind for kind, _ in KINDS]


def kind_of(path):
    name = path.lower()
    if name.endswith(".gz"):
        name = name[:-3]
    for kind, endings in KINDS:
        if name.endswith(endings):
            return kind
    return "other"


def files_under(path):
    if os.path.isdir(path):
        for folder, folders, names in os.walk(path, followlinks=True):
            folders.sort()
            for name in sorted(names):
                yield os.path.join(folder, name)
    else:
        yield path


# ----------------------------------------------------------------------------
# Byte search for the name
# ----------------------------------------------------------------------------
def words_around(data, limit=6):
    found = []
    for hit in NAME.finditer(data):
        start, end = hit.start(), hit.end()
        while start > 0 and WORD.match(data[start - 1:start]):
            start -= 1
        while end < len(data) and WORD.match(data[end:end + 1]):
            end += 1
        word = bytes(data[start:end]).decode("ascii", "replace")
        if word not in found:
            found.append(word)
            if len(found) == limit:
                break
    return found


def read_bytes(path):
    if path.lower().endswith(".gz"):
        with gzip.open(path, "rb") as handle:
            return handle.read()
    with open(path, "rb") as handle:
        if os.fstat(handle.fileno()).st_size == 0:
            return b""
        return mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ)


def near(value, target):
    return abs(value - target) < TOLERANCE


# ----------------------------------------------------------------------------
# Searches by kind beyond the name
# ----------------------------------------------------------------------------
def lef_outlines(data):
    found = []
    for match in re.finditer(rb"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", data, re.MULTILINE | re.DOTALL):
        size = re.search(rb"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.MULTILINE)
        if size and near(float(size.group(1)), OUTLINE_UM[0]) and near(float(size.group(2)), OUTLINE_UM[1]):
            found.append(f"macro {match.group(1).decode()} has the withdrawn outline")
    return found


def liberty_areas(data):
    found = []
    for match in re.finditer(rb"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", data):
        if near(float(match.group(2)), LIBERTY_AREA):
            found.append(f"cell {match.group(1).decode()} has the withdrawn area")
    return found


def gds_cells(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    cells = 0
    found = []
    for cell in layout.each_cell():
        cells += 1
        if NAME.search(cell.name.encode()):
            found.append(f"cell {cell.name}")
        box = cell.dbbox()
        if not box.empty() and near(box.width(), OUTLINE_UM[0]) and near(box.height(), OUTLINE_UM[1]):
            found.append(f"cell {cell.name} has the withdrawn outline")
    return cells, found


def database_listing(path, listings):
    """Masters of one database from its listing; None if it has no whole one."""
    listing = listings.get(os.path.realpath(path))
    if listing is None:
        return None, ["no listing of its masters"]
    with open(listing) as handle:
        lines = handle.read().splitlines()
    end = re.match(r"end (\d+) masters (\d+) instances$", lines[-1]) if lines else None
    masters = [line.split() for line in lines[1:-1]]
    if not end or int(end.group(1)) != len(masters) or any(len(m) != 7 or m[0] != "master" for m in masters):
        return None, [f"listing {listing} is not whole"]
    found = []
    for _, library, name, width, height, kind, count in masters:
        named = NAME.search(name.encode())
        shaped = kind == "block" and near(float(width), OUTLINE_UM[0]) and near(float(height), OUTLINE_UM[1])
        if named or shaped:
            why = "master" if named else "master of the withdrawn outline"
            found.append(f"{why} {name} in library {library}, {count} placed")
    return (len(masters), int(end.group(2))), found


def read_listings(folder):
    listings = {}
    if not folder:
        return listings
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        with open(path) as handle:
            first = handle.readline().split(maxsplit=1)
        if len(first) == 2 and first[0] == "database":
            listings[os.path.realpath(first[1].strip())] = path
    return listings


# ----------------------------------------------------------------------------
# One file
# ----------------------------------------------------------------------------
def search(path, kind, listings):
    """Returns (result, details): result is clean, FOUND or UNREAD."""
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        return "UNREAD", ["can't be read"]
    details = []
    found = []
    try:
        data = read_bytes(path)
        found += [f"names {word}" for word in words_around(data)]
        if kind == "lef":
            found += lef_outlines(data)
        elif kind == "liberty":
            found += liberty_areas(data)
        if isinstance(data, mmap.mmap):
            data.close()
        if kind == "gds":
            cells, more = gds_cells(path)
            found += more
            details.append(f"{cells} cells")
        elif kind == "database":
            counts, more = database_listing(path, listings)
            if counts is None:
                return "UNREAD", more
            found += more
            details.append(f"{counts[0]} masters, {counts[1]} instances")
    except Exception as error:  # a view that can't be parsed fails like one that can't be read
        return "UNREAD", [f"{type(error).__name__}: {error}"]
    if NAME.search(os.path.basename(path).encode()):
        found.append("file named for the withdrawn macro")
    return ("FOUND", found) if found else ("clean", details)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--every", nargs="*", default=[], help="folders or files whose every file is searched")
    parser.add_argument("--views", nargs="*", default=[], help="folders or files whose views are searched")
    parser.add_argument("--require", nargs="*", default=[], help="files that must be among those searched")
    parser.add_argument("--listings", help="folder of database listings from find_withdrawn_shape.tcl")
    parser.add_argument("--databases", action="store_true", help="print the databases to list, and stop")
    parser.add_argument("--out", help="the whole listing of files searched")
    args = parser.parse_args()

    # Files to search
    chosen = []
    missing = []
    for root in args.every + args.views:
        if not os.path.exists(root):
            missing.append(root)
            continue
        for path in files_under(root):
            kind = kind_of(path)
            if root in args.every or kind in VIEW_KINDS:
                chosen.append((path, kind))
    seen = set()
    chosen = [(path, kind) for path, kind in chosen if not (path in seen or seen.add(path))]

    if args.databases:
        for path, kind in chosen:
            if kind == "database":
                print(path)
        return 0

    # Search
    listings = read_listings(args.listings)
    rows = [(path, kind) + search(path, kind, listings) for path, kind in chosen]
    rows += [(root, "folder", "UNREAD", ["does not exist"]) for root in missing]
    searched = {os.path.realpath(path) for path, _, result, _ in rows if result != "UNREAD"}
    rows += [(path, kind_of(path), "UNREAD", ["required, not searched"])
             for path in args.require if os.path.realpath(path) not in searched]

    lines = [f"# Written by flow/find_withdrawn_shape.py: every file searched for the withdrawn macro"]
    for path, kind, result, details in rows:
        lines.append(f"{kind:<12} {result:<6} {path}" + (f"  ({'; '.join(details)})" if details else ""))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # Counts by kind, then every file that was not clean
    kinds = sorted({kind for _, kind, _, _ in rows})
    print(f"{'kind':<12} {'files':>6} {'clean':>6} {'found':>6} {'unread':>6}")
    for kind in kinds:
        results = [result for _, each, result, _ in rows if each == kind]
        print(f"{kind:<12} {len(results):>6} {results.count('clean'):>6} {results.count('FOUND'):>6} "
              f"{results.count('UNREAD'):>6}")
    for line in lines[1:]:
        if " clean  " not in line:
            print(line)

    found = sum(1 for row in rows if row[2] == "FOUND")
    unread = sum(1 for row in rows if row[2] == "UNREAD")
    if not rows:
        print("find_withdrawn_shape: nothing was searched")
        return 2
    if found:
        print(f"find_withdrawn_shape: the withdrawn macro was found in {found} of {len(rows)} files")
        return 1
    if unread:
        print(f"find_withdrawn_shape: {unread} of {len(rows)} files could not be searched")
        return 2
    print(f"find_withdrawn_shape: {len(rows)} files searched, none holds the withdrawn macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
