#!/usr/bin/env python3
"""Power of gpm by group of cells, from sign-off's table of instances."""

import argparse
import csv
import re
import sys
from collections import defaultdict

# Groups in the order of the table, each with a rule on name or master
GROUPS = [
    ("SRAM macros", lambda name, cell: cell.startswith("fakeram")),
    ("Clock tree and gates", lambda name, cell: name.startswith("clkbuf") or cell.startswith("ICG")),
    ("Hold cells", lambda name, cell: re.match(r"hold\d+$", name) is not None),
    ("Spare cells", lambda name, cell: name.startswith("spare_")),
    ("Scan-enable tree", lambda name, cell: name.startswith("scan_enable_")),
    ("Flops", lambda name, cell: cell.startswith(("SDF", "DFF", "ASYNC_DFF"))),
    ("Fill, decap and taps", lambda name, cell: cell.startswith(("FILLER", "DECAP", "TAPCELL"))),
    ("Other logic", lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instances.tsv of sign-off's power check")
    args = parser.parse_args()

    # Sum each group
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    with open(args.instances) as table:
        reader = csv.DictReader(table, delimiter="\t")
        wanted = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            sys.exit(f"power_groups: {args.instances} lacks the columns {sorted(wanted)}")
        for row in reader:
            name = row["instance"].replace("\\", "")
            try:
                values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (TypeError, ValueError):
                sys.exit(f"power_groups: unreadable row {row}")
            group = next(label for label, rule in GROUPS if rule(name, row["cell"]))
            entry = totals[group]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
    if not totals:
        sys.exit(f"power_groups: {args.instances} holds no instances")

    # Print the table in mW
    total = sum(entry[4] for entry in totals.values())
    print(f"{'Group':24s} {'Cells':>7s} {'Internal':>9s} {'Switching':>9s} {'Leakage':>9s} {'Total':>9s} {'Share':>6s}")
    for label, rule in GROUPS:
        if label not in totals:
            continue
        count, internal, switching, leakage, whole = totals[label]
        print(f"{label:24s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:9.3f} "
              f"{whole * 1e3:9.3f} {100 * whole / total:5.1f}%")
    print(f"{'All':24s} {sum(entry[0] for entry in totals.values()):7d} {'':9s} {'':9s} {'':9s} {total * 1e3:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
