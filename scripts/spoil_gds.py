#!/usr/bin/env python3
"""Clip a stream to a window and, unless asked not to, spoil it for the mask comparison's own test.

The spoiled copy carries a gate shape in the top cell and one standard cell moved by a site,
the two changes that a metal-only ECO must never make.
"""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--clip-only", action="store_true", help="clip without spoiling")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    clipped = layout.cell(layout.clip(top.cell_index(), db.DBox(*args.window).to_itype(layout.dbu)))
    layout.rename_cell(clipped.cell_index(), top.name)

    if not args.clip_only:
        # Draw a gate shape in the middle of the window
        gate = layout.layer(7, 0)
        middle = db.DBox(*args.window).center()
        clipped.shapes(gate).insert(db.DBox(middle.x, middle.y, middle.x + 0.054, middle.y + 0.216))

        # Move the first placed standard cell by one site
        moved = ""
        for instance in clipped.each_inst():
            master = layout.cell(instance.cell_index).name
            if master.endswith("_ASAP7_75t_R") and not master.startswith(("TAP", "FILL", "DECAP")):
                instance.transform(db.DTrans(0.054, 0.0))
                moved = master
                break
        if not moved:
            sys.exit("spoil_gds: no standard cell in the window to move")
        print(f"spoil_gds: drew a gate shape and moved one {moved}")

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(clipped.cell_index())
    layout.write(args.out, save)
    print(f"spoil_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
