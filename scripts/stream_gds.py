#!/usr/bin/env python3
"""GDS of a routed DEF, with the cells' own layouts placed as instances."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--top", default="gpm")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map and reader options from the technology
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # Take every macro from the cell layouts, never from its LEF geometry
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.gds
    options.lefdef_config = config

    # Read the DEF
    print(f"reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL no top cell {args.top}")
        return 1

    # Every placed master but the black boxes must have a layout
    empty = []
    placed = 0
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.name.startswith("VIA") or "_VIA" in child.name or child.name.startswith("via"):
            continue
        placed += 1
        if child.is_empty() and not any(child.name.startswith(name) for name in args.black_box):
            empty.append(child.name)
    print(f"stream: {top.child_instances()} instances of {placed} masters")
    if empty:
        print(f"FAIL masters without a layout: {' '.join(sorted(empty)[:20])}")
        return 1

    # Write without time stamps, so that the same database gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"stream: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
