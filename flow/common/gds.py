#!/usr/bin/env python3
"""GDS merge"""

import argparse
import re
import sys
import time

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--gds", action="append", default=[], help="GDS with cell layouts, in order of precedence")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may lack a GDS")
    return parser.parse_args()


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    args = parse_args()
    start = time.time()

    # Read the DEF with the LEF views
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = list(args.lef)
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Replace the LEF views by the cells' layouts
    # A GDS given earlier wins, so a block's GDS keeps its own copies of the
    # kit cells, which are the same as the kit's.
    macros = macro_names(args.lef)
    used = {layout.cell(index).name for index in top.called_cells()}
    filled = set()
    read_options = db.LoadLayoutOptions()
    read_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in reversed(args.gds):
        names = set()
        source = db.Layout()
        source.read(path)
        for cell in source.each_cell():
            names.add(cell.name)
        layout.read(path, read_options)
        filled |= names & used
        print(f"gds: merged {path}, {len(names & used)} cells of the design")

    # Check every macro of the design
    missing = sorted(name for name in used & macros if name not in filled)
    allowed = [name for name in missing if args.allow_empty and re.fullmatch(args.allow_empty, name)]
    refused = [name for name in missing if name not in allowed]
    # Keep only the outline and pin labels of a macro without a layout
    # The kit's LEF draws a macro's signal pins 24 nm from its supply bars,
    # which as metal would break the M4 spacing rule, so the pin shapes are
    # left out, as the stock flow leaves such a cell empty.
    for name in allowed:
        cell = layout.cell(name)
        cleared = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == 2 or (info.layer, info.datatype) == (235, 0):
                continue
            cleared += cell.shapes(index).size()
            cell.shapes(index).clear()
        print(f"gds: {name} has no GDS, its outline and pin labels stand in ({cleared} pin shapes left out)")
    if refused:
        print(f"gds: no layout for {', '.join(refused)}", file=sys.stderr)
        return 1

    # Drop cells that the design does not use
    top = layout.cell(top.name)
    keep = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]
    layout.delete_cells(unused)

    # Name the DEF's own via cells after the level
    # Two levels can hold vias of the same name and another shape, so each
    # level's vias carry its name once its GDS goes into another level.
    renamed = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in macros or cell.name in filled:
            continue
        if cell.name.startswith(top.name + "_"):
            continue
        layout.rename_cell(cell.cell_index(), f"{top.name}_{cell.name}")
        renamed += 1

    layout.write(args.out)
    cells = sum(1 for _ in layout.each_cell())
    print(f"gds: wrote {args.out}, {cells} cells, {renamed} via cells renamed, {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
