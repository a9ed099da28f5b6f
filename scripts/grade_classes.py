#!/usr/bin/env python3
"""Failing setup endpoints by path class."""

import argparse
import csv
import statistics
import sys
from fnmatch import fnmatch

# Classes by end register; ports, SRAMs and clock gates are taken first, and the rest is control.
# Skew is the capture clock's early arrival less the launch clock's late one.
CLASSES = [
    ("accumulators", ["*u_split.sum*", "*u_array.total_sum*"]),
    ("region prefix", ["*u_front_end.g_set*", "*u_split.pick_q*", "*u_split.select_q*",
                       "*u_split.first_q*"]),
    ("pair stage and running minimum", ["*u_result_path.u_pair.*"]),
]
ORDER = ["accumulators", "region prefix", "pair stage and running minimum", "SRAM reads and writes",
         "stream and result ports", "clock-gate enables", "control"]


def class_of(row):
    if "port" in (row["start_kind"], row["end_kind"]):
        return "stream and result ports"
    if "memory" in (row["start_kind"], row["end_kind"]):
        return "SRAM reads and writes"
    if row["end_kind"] == "clock_gate":
        return "clock-gate enables"
    for name, patterns in CLASSES:
        if any(fnmatch(row["end"], pattern) for pattern in patterns):
            return name
    return "control"


def number(text, field, line):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"grade_classes: line {line}: {field} is not a number: {text!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="grade_classes.tsv")
    parser.add_argument("--out", help="write the summary here as well")
    args = parser.parse_args()

    fields = ["start", "start_kind", "end", "end_kind", "slack_ps", "launch_ps", "capture_ps", "depth",
              "cell_ps", "wire_ps"]
    groups = {name: [] for name in ORDER}
    with open(args.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != fields:
            sys.exit(f"grade_classes: unexpected columns {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            if None in row.values() or None in row:
                sys.exit(f"grade_classes: line {line} has the wrong number of fields")
            slack = number(row["slack_ps"], "slack_ps", line)
            if slack >= 0:
                sys.exit(f"grade_classes: line {line} does not fail ({slack} ps)")
            skew = None
            if row["launch_ps"] != "-" and row["capture_ps"] != "-":
                skew = number(row["capture_ps"], "capture_ps", line) - number(row["launch_ps"], "launch_ps", line)
            groups[class_of(row)].append({
                "slack": slack, "depth": number(row["depth"], "depth", line),
                "cell": number(row["cell_ps"], "cell_ps", line), "wire": number(row["wire_ps"], "wire_ps", line),
                "skew": skew})

    lines = [f"{'class':32} {'ends':>5} {'wns_ps':>8} {'tns_ps':>10} {'depth':>6} {'cell_ps':>8} "
             f"{'wire_ps':>8} {'skew_ps':>8}"]
    total = 0
    for name in ORDER:
        rows = groups[name]
        total += len(rows)
        if not rows:
            lines.append(f"{name:32} {0:>5} {'-':>8} {'-':>10} {'-':>6} {'-':>8} {'-':>8} {'-':>8}")
            continue
        skews = [row["skew"] for row in rows if row["skew"] is not None]
        lines.append(
            f"{name:32} {len(rows):>5} {min(row['slack'] for row in rows):>8.1f} "
            f"{sum(row['slack'] for row in rows):>10.1f} {statistics.mean(row['depth'] for row in rows):>6.1f} "
            f"{statistics.mean(row['cell'] for row in rows):>8.1f} {statistics.mean(row['wire'] for row in rows):>8.1f} "
            f"{(statistics.mean(skews) if skews else float('nan')):>8.1f}")
    lines.append(f"{'all':32} {total:>5}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
