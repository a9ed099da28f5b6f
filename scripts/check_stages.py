#!/usr/bin/env python3
"""Balance of the region pipeline stages against the block's worst slack."""

import argparse
import re
import sys
from pathlib import Path

from flow_settings import read as read_settings

GROUP = re.compile(r"^(\w+)\s+(\d+)\s+(-?[\d.]+|1e\+09)\s+(-?[\d.]+)\s*$")
DESIGN = re.compile(r"^design wns (-?[\d.]+) ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="timing.rpt of a routed stage")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="settings files, each later one overriding the earlier")
    parser.add_argument("--out", help="file that gets the figures")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    stages = settings["balanced_stages"]
    limit = float(settings["stage_balance_limit"])

    # Read the worst slack of each path group and of the block
    print(f"reading {args.report}")
    groups = {}
    design = None
    for line in Path(args.report).read_text().splitlines():
        match = GROUP.match(line.strip())
        if match and match.group(1) != "group":
            groups[match.group(1)] = float(match.group(3))
            continue
        match = DESIGN.match(line.strip())
        if match and design is None:
            design = float(match.group(1))
    if design is None:
        print("FAIL the report has no worst slack of the block")
        return 1

    # Each stage must lie within the limit of the block's worst slack
    lines = [f"block worst slack {design:.1f} ps, limit {limit:.0f} ps above it"]
    failures = []
    for stage in stages:
        if stage not in groups:
            failures.append(f"stage {stage} is not in the report")
            continue
        gap = groups[stage] - design
        lines.append(f"  {stage:14s} worst slack {groups[stage]:8.1f} ps, {gap:6.1f} ps above the block's")
        if gap > limit:
            failures.append(f"stage {stage} has {gap:.1f} ps more slack than the block's worst, over {limit:.0f} ps")

    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n" + "".join(f"FAIL {failure}\n" for failure in failures))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
