#!/usr/bin/env python3
"""Tell which of sign-off's DRC windows cover the region that an ECO changed."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# Gate and V1 to V8 of the kit's stream
SMALL_SHAPES = {(7, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off's DRC folder, with a windowN.gds for every window run")
    parser.add_argument("region", help="file with the changed region, x0 y0 x1 y1 in microns")
    args = parser.parse_args()

    values = [float(value) for value in Path(args.region).read_text().split()]
    if len(values) != 4:
        sys.exit(f"drc_sample: no region in {args.region}")
    region = db.DBox(*values)
    windows = sorted(Path(args.folder).glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if not windows:
        sys.exit(f"drc_sample: no window in {args.folder}")
    covered = db.Region()
    hits = []
    for path in windows:
        layout = db.Layout()
        layout.read(str(path))
        # Take the window's extent from its small shapes, gates and vias, since the
        # stream also keeps every long wire and strap that crosses it whole
        box = db.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in SMALL_SHAPES:
                box += layout.top_cell().dbbox_per_layer(index)
        if box.empty():
            sys.exit(f"drc_sample: no gate or via shape in {path}")
        if box.overlaps(region):
            hits.append(f"{path.stem} ({box.left:.1f}, {box.bottom:.1f})-({box.right:.1f}, {box.top:.1f})")
            covered.insert((box & region).to_itype(0.001))
    share = covered.merged().area() * 1e-6 / region.area() if hits else 0.0
    print(f"drc_sample: {len(windows)} windows run, {len(hits)} overlap the changed region "
          f"({region.left:.1f}, {region.bottom:.1f})-({region.right:.1f}, {region.top:.1f}) um")
    for hit in hits:
        print(f"drc_sample: {hit}")
    print(f"drc_sample: {100 * share:.1f}% of the changed region lies in a window that was run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
