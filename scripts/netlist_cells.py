#!/usr/bin/env python3
"""Cell count and area of a flat gate netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def count(netlist, lefs):
    sizes, classes = lef_sizes(lefs)
    masters = {}
    for line in Path(netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        masters[match.group(1)] = masters.get(match.group(1), 0) + 1

    # Sort the cells into standard cells and macros
    figures = {"cells": 0, "cell_area_um2": 0.0, "macros": 0, "macro_area_um2": 0.0,
               "flops": 0, "slvt_cells": 0, "unknown": []}
    for master, number in sorted(masters.items()):
        if master not in sizes:
            figures["unknown"].append(master)
            continue
        if classes.get(master) == "BLOCK":
            figures["macros"] += number
            figures["macro_area_um2"] += number * sizes[master]
            continue
        figures["cells"] += number
        figures["cell_area_um2"] += number * sizes[master]
        if master.startswith(("DFF", "SDF", "ASYNC")):
            figures["flops"] += number
        if master.endswith("_SL"):
            figures["slvt_cells"] += number
    figures["slvt_share"] = figures["slvt_cells"] / max(figures["cells"], 1)
    figures["cell_area_um2"] = round(figures["cell_area_um2"], 3)
    figures["macro_area_um2"] = round(figures["macro_area_um2"], 3)
    figures["slvt_share"] = round(figures["slvt_share"], 4)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", help="JSON file for the figures")
    args = parser.parse_args()

    figures = count(args.netlist, args.lef)
    for key in ("cells", "flops", "cell_area_um2", "macros", "macro_area_um2", "slvt_share"):
        print(f"{key:16s} {figures[key]}")
    if figures["unknown"]:
        print("cells without a LEF view: " + " ".join(figures["unknown"]))
        return 1
    if args.out:
        Path(args.out).write_text(json.dumps(figures, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
