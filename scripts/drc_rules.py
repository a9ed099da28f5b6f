#!/usr/bin/env python3
"""DRC of the whole die, or of a window, on a chosen set of the kit's rules."""

import argparse
import html
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from fnmatch import fnmatch
from pathlib import Path

import klayout.db as db


def rule_name(line):
    match = re.search(r'\.output\(\s*"([^"]+)"', line)
    return match.group(1) if match else None


def build_deck(kit_deck, patterns, threads, flat=False):
    """Keep the deck's set-up and the rules whose names match, and report which rules were kept."""
    text = ElementTree.parse(kit_deck).getroot().findtext("text")
    if not text:
        raise SystemExit(f"drc_rules: no deck text in {kit_deck}")
    text = html.unescape(text)
    kept_lines = []
    kept_rules = []
    for line in text.splitlines():
        name = rule_name(line)
        if name is None:
            line = re.sub(r"^threads\(\d+\)", f"threads({threads})", line)
            if flat and line.strip() == "deep":
                line = "flat"
            kept_lines.append(line)
        elif any(fnmatch(name, pattern) for pattern in patterns):
            kept_lines.append(line)
            kept_rules.append(name)
    return "\n".join(kept_lines) + "\n", kept_rules


def count_markers(report):
    """Count the markers of each rule in a KLayout report database."""
    root = ElementTree.parse(report).getroot()
    counts = Counter()
    for item in root.iter("item"):
        category = item.findtext("category")
        if category is None:
            raise SystemExit(f"drc_rules: a marker without a rule in {report}")
        counts[category.strip("'")] += 1
    return counts


def clip_layout(gds, window, out_file, flat=False):
    """Write the part of the layout inside a window, in microns, as a layout of its own."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    box = db.DBox(*window).to_itype(layout.dbu)
    clipped = layout.clip(top.cell_index(), box)
    layout.rename_cell(clipped, top.name)

    # Flatten the window, as sign-off does
    # Run on the hierarchy, even in flat mode, the deck reported 2 of the 210
    # V5.M6.AUX.2 markers of a 10 um window, since it judges a via cell once.
    if flat:
        layout.cell(clipped).flatten(True)
    save = db.SaveLayoutOptions()
    save.select_cell(clipped)
    save.gds2_write_timestamps = False
    layout.write(str(out_file), save)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--deck", required=True, help="the kit's KLayout deck")
    parser.add_argument("--rules", nargs="+", required=True, help="rule names or patterns, such as M8.*")
    parser.add_argument("--out", required=True, help="folder for the deck, report and counts")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--flat", action="store_true",
                        help="run the deck flat, so that every marker is counted where it lies, not once per cell")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="check only this part of the die, in microns")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not Path(args.gds).is_file():
        sys.exit(f"drc_rules: no layout {args.gds}")

    # Write the reduced deck
    deck, kept = build_deck(args.deck, args.rules, args.threads, args.flat)
    if args.flat and "\nflat\n" not in deck:
        sys.exit("drc_rules: the deck has no deep line to make flat")
    if args.flat and not args.window:
        sys.exit("drc_rules: --flat needs a window")
    for pattern in args.rules:
        if not any(fnmatch(name, pattern) for name in kept):
            sys.exit(f"drc_rules: no rule of the deck matches {pattern}")
    deck_file = out / "rules.drc"
    deck_file.write_text(deck)
    print(f"drc_rules: {len(kept)} rules kept for {' '.join(args.rules)}")

    # Clip the layout to the window
    # Shapes cut by the window's edge can give markers of their own there, so compare windows only with each other.
    gds = Path(args.gds)
    if args.window:
        gds = out / "window.gds"
        clip_layout(args.gds, args.window, gds, args.flat)
        print(f"drc_rules: clipped {args.gds} to {' '.join(str(value) for value in args.window)}")

    # Run it on the layout
    report = out / "report.lyrdb"
    report.unlink(missing_ok=True)
    command = [args.klayout, "-b", "-r", str(deck_file),
               "-rd", f"in_gds={gds.resolve()}", "-rd", f"report_file={report.resolve()}"]
    print("drc_rules: running", " ".join(command))
    with open(out / "klayout.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.is_file():
        sys.exit(f"drc_rules: the run failed with status {status}, see {out / 'klayout.log'}")

    # Count the markers of every kept rule, zeros included
    counts = count_markers(report)
    unknown = set(counts) - set(kept)
    if unknown:
        sys.exit(f"drc_rules: markers of rules that were not kept: {sorted(unknown)}")
    lines = [f"{name} {counts.get(name, 0)}" for name in kept]
    (out / "counts.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"drc_rules: {line}")
    total = sum(counts.values())
    print(f"drc_rules: {total} markers in all")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
