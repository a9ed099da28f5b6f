#!/usr/bin/env python3
"""SLVT share of the standard cells."""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 35.0
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    """Master of every instance in a flat Verilog netlist or a DEF."""
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
        if not section:
            raise SystemExit(f"error: {path} has no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed DEF, or flat gate-level Verilog")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Count logic cells by flavor, leaving out taps, fill and decap
    print(f"reading {args.design}")
    counts = {}
    for master in masters(args.design):
        match = FLAVOR.search(master)
        if not match or master.startswith(PHYSICAL):
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if not total:
        print("FAIL no standard cell found")
        return 1

    for flavor in ("R", "L", "SL", "SRAM"):
        print(f"  {flavor:5s} {counts.get(flavor, 0):8d}")
    share = 100.0 * counts.get("SL", 0) / total
    print(f"SLVT share {share:.1f}% of {total} cells, limit {args.limit:.0f}%")
    if share > args.limit:
        print("FAIL SLVT share over the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
