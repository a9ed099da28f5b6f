#!/usr/bin/env python3
"""Compare the markers of one DRC window before and after an ECO; the ECO may add no marker."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path


def read_counts(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            sys.exit(f"drc_compare: unparsed line in {path}: {line!r}")
        counts[fields[0]] = int(fields[1])
    if not counts:
        sys.exit(f"drc_compare: no rule in {path}")
    return counts


def read_markers(path):
    """Each marker of a KLayout report database as its rule and its shapes."""
    markers = Counter()
    for item in ElementTree.parse(path).getroot().iter("item"):
        rule = item.findtext("category")
        if rule is None:
            sys.exit(f"drc_compare: a marker without a rule in {path}")
        markers[(rule.strip("'"), tuple(value.text for value in item.iter("value")))] += 1
    return markers


def edge_counts(path, window, margin):
    """Markers of each rule that lie within margin um of the window's edge, where clipping cuts shapes."""
    x0, y0, x1, y1 = window
    counts = Counter()
    for item in ElementTree.parse(path).getroot().iter("item"):
        rule = item.findtext("category").strip("'")
        numbers = []
        for value in item.iter("value"):
            numbers += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.text.split(":", 1)[-1])]
        if len(numbers) < 2 or len(numbers) % 2:
            sys.exit(f"drc_compare: unparsed marker of {rule} in {path}")
        xs, ys = numbers[0::2], numbers[1::2]
        if min(min(xs) - x0, min(ys) - y0, x1 - max(xs), y1 - max(ys)) < margin:
            counts[rule] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="counts of the released stream")
    parser.add_argument("changed", help="counts of the stream after the ECO")
    parser.add_argument("--reports", nargs=2, metavar=("BASE", "CHANGED"),
                        help="the two report databases, to compare the markers by place too")
    parser.add_argument("--stock", help="sign-off's list of the markers of rules that stock blocks break too, "
                        "from its run on the released layout")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the window that both runs checked, in um, to count the markers at its edge")
    parser.add_argument("--edge", type=float, default=0.3, help="width of the window's edge, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stock = set()
    if args.stock:
        lines = [line.split() for line in Path(args.stock).read_text().splitlines() if line.strip()]
        if not lines or any(len(fields) != 5 for fields in lines):
            sys.exit(f"drc_compare: no marker list in {args.stock}")
        stock = {fields[0] for fields in lines}

    base = read_counts(args.base)
    changed = read_counts(args.changed)
    if set(base) != set(changed):
        sys.exit(f"drc_compare: the runs checked different rules: {sorted(set(base) ^ set(changed))}")
    at_edge = None
    if args.window and args.reports:
        at_edge = [edge_counts(path, args.window, args.edge) for path in args.reports]
    lines = [f"{'rule':<16} {'base':>6} {'eco':>6}" + (f"  at the window's edge ({args.edge} um): base, eco"
                                                       if at_edge else "")]
    added = []
    for rule in base:
        if base[rule] or changed[rule]:
            lines.append(f"{rule:<16} {base[rule]:>6} {changed[rule]:>6}" +
                         (f"  {at_edge[0][rule]:>6} {at_edge[1][rule]:>6}" if at_edge else ""))
        if changed[rule] > base[rule]:
            added.append(rule)
    lines.append(f"{len(base)} rules, {sum(base.values())} markers before and {sum(changed.values())} after")
    if args.reports:
        before, after = (read_markers(path) for path in args.reports)
        new = after - before
        lines.append(f"{sum(new.values())} markers at new places, {sum((before - after).values())} gone")
        added += sorted({rule for rule, _ in new} - set(added))
    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"drc_compare: {line}")
    added_stock = [rule for rule in added if rule in stock]
    added = [rule for rule in added if rule not in stock]
    lines.append("stock rules (" + ", ".join(sorted(stock)) + "): " + (", ".join(
        f"{rule} +{changed[rule] - base[rule]}" for rule in added_stock) or "no marker added"))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"drc_compare: {lines[-1]}")
    if added:
        print(f"drc_compare: FAIL the ECO adds markers of {', '.join(added)}")
        return 1
    if added_stock:
        print(f"drc_compare: the ECO adds markers only of rules that stock blocks break too: {', '.join(added_stock)}")
    else:
        print("drc_compare: the ECO adds no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
