#!/usr/bin/env python3
# ============================================================================
# top_gds_merge.py  Stream the top's DEF with cell and block layouts
# ============================================================================
"""Stream a routed DEF to GDS with the kit's cell layouts and the hardened blocks' GDS."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def lef_macros(files):
    names = set()
    for path in files:
        with open(path) as handle:
            names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    return names


def gds_top_cells(path):
    layout = db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.top_cells()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells' and blocks'")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the kit's cells")
    parser.add_argument("--block-gds", nargs="*", default=[], help="GDS of each hardened block")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="patterns of cells with no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # LEF paths are given whole, since relative ones count from the DEF's
    # folder and a lost via is only a warning. The options hand out a copy
    # of their LEF/DEF part, which is set back.
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"top_gds_merge: the DEF gives {len(top)} top cells")
    top = top[0]

    # Cells and blocks stand as their LEF views until their layouts replace them
    macros = lef_macros(args.lef)
    used = {layout.cell(index).name for index in top.called_cells()}
    masters = sorted(name for name in used if name in macros)
    for name in masters:
        layout.cell(name).clear()

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, merge)

    # A block's GDS holds the kit's cells too: each cell of the same name is
    # replaced rather than added to, so no shape stands twice
    blocks = []
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.block_gds:
        names = gds_top_cells(path)
        if len(names) != 1 or names[0] not in masters:
            sys.exit(f"top_gds_merge: {path} holds {names}, not one block of the design")
        layout.read(path, replace)
        blocks.append(names[0])

    empty = [name for name in masters if layout.cell(name).is_empty()]
    missing = [name for name in empty
               if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
    if missing:
        sys.exit(f"top_gds_merge: no layout for {len(missing)} cells, such as {missing[:5]}")

    # Library cells that the design does not use go
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    keep = set(top.called_cells()) | {top.cell_index()}
    stray = [index for index in range(layout.cells()) if layout.is_valid_cell_index(index)
             and index not in keep]
    if stray:
        sys.exit(f"top_gds_merge: {len(stray)} cells are left outside the design")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(args.out, save)
    print(f"top_gds_merge: {args.out}: {len(masters)} cells and blocks ({', '.join(blocks)}), "
          f"{len(empty)} without layout ({', '.join(empty)})")


if __name__ == "__main__":
    main()
