#!/usr/bin/env python3
"""Timing tables of a run record, read from the sign-off command's reports."""

import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

import flow_settings

MODES = ("func", "scan")
CORNERS = ("SS", "FF")


def read_paths(report):
    """Split a timing report into paths with their end points, group, slack and timeline."""
    if not report.is_file():
        sys.exit(f"timing_record: no report {report}")
    paths = []
    for block in report.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            sys.exit(f"timing_record: a path in {report} could not be read")
        lines = [line for line in block.splitlines() if re.match(r"^\s*(\d+\s+[\d.]+\s+)?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ ", line)
                 or "external delay" in line or "clock uncertainty" in line or "library" in line]
        paths.append({"start": start, "end": end.group(1), "group": group.group(1).strip(),
                      "slack": float(slack.group(1)) * 1000, "text": block, "lines": lines})
    if not paths:
        sys.exit(f"timing_record: no path in {report}")
    return paths


def stage_group(path, groups):
    """Name the flow's path group of the end register, or the kind of path."""
    end = path["end"]
    for name, patterns in groups:
        if any(fnmatch(end, pattern.replace("*", "*", 1)) for pattern in patterns):
            return name
    if "/" not in path["start"] and "$" not in path["start"] and "." not in path["start"]:
        return "input port"
    if "." not in end and "$" not in end:
        return "output port"
    return "other"


def timeline(path):
    """Launch and capture clock arrival, data rows and end pin of a path."""
    row_pattern = r"^.*?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$"
    edge_pattern = r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)"
    launch_text, _, capture_text = path["text"].partition("data arrival time")
    rows = re.findall(row_pattern, launch_text, re.M)
    arrival = re.findall(r"^\s+(-?[\d.]+)\s*$", launch_text, re.M)
    external = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*input external delay", launch_text, re.M)
    clock_rows = [index for index, row in enumerate(rows) if row[3].endswith("/CLK")]
    if external:
        launch = float(external.group(2)) * 1000
        data_rows = [row for row in rows if launch_text.index(row[3]) > external.end()]
    else:
        launch = float(rows[clock_rows[0]][1]) * 1000 if clock_rows else None
        data_rows = rows[clock_rows[0] + 1:] if clock_rows else rows
    capture_rows = re.findall(row_pattern, capture_text, re.M)
    capture_clock = [row for row in capture_rows if row[3].endswith("/CLK")]
    edges = re.findall(edge_pattern, capture_text, re.M)
    capture = None
    if capture_clock:
        capture = float(capture_clock[-1][1]) * 1000 - (float(edges[0][1]) * 1000 if edges else 0.0)
    end_time = float(data_rows[-1][1]) * 1000 if data_rows else None
    return {"launch": launch, "capture": capture, "arrival": end_time, "cells": data_rows,
            "end_pin": data_rows[-1][3].rsplit("/", 1)[-1] if data_rows else ""}


def describe(path, check):
    """Say in a line what sets the slack of a path."""
    figures = timeline(path)
    launch, capture, arrival = figures["launch"], figures["capture"], figures["arrival"]
    cells = figures["cells"]
    words = []
    if arrival is not None and launch is not None:
        words.append(f"data {arrival - launch:.1f} ps in {len(cells)} stages to {figures['end_pin']}")
    if cells:
        slowest = max(cells, key=lambda row: float(row[0]))
        words.append(f"slowest {slowest[4].replace('_ASAP7_75t', '')} {float(slowest[0]) * 1000:.1f} ps")
    if launch is not None and capture is not None:
        words.append(f"capture clock {capture - launch:+.1f} ps from launch")
    return ", ".join(words)


def short(name, width=52):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def table(rows, headings):
    widths = [max(len(str(row[index])) for row in rows + [headings]) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(heading).ljust(width) for heading, width in zip(headings, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def worst_port_hold(facts):
    """Worst hold slack of the paths that start or end at a port, from the timer's fact table."""
    if not facts.is_file():
        sys.exit(f"timing_record: no fact table {facts}")
    worst = None
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        end, start = fields[5], fields[6] if len(fields) > 6 else ""
        at_port = fields[2] == "output" or ("/" not in start and start != "")
        if at_port:
            slack = float(fields[4]) * 1000
            if worst is None or slack < worst[0]:
                worst = (slack, start, end)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="output folder of a full sign-off run")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    timing = Path(args.signoff) / "timing"
    groups = [(name, patterns) for name, patterns in
              zip(*[iter(flow_settings.read(args.settings).get("path_groups", []))] * 2)]
    if not groups:
        groups = parse_groups(Path(args.settings))

    # Worst slack of each clock in each mode and corner
    print("timing_record: worst slack by clock", file=sys.stderr)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                worst = {}
                for path in read_paths(timing / mode / corner / f"{check}.rpt"):
                    if path["group"] in ("asynchronous", "path delay"):
                        continue
                    worst[path["group"]] = min(worst.get(path["group"], 1e9), path["slack"])
                for clock, slack in sorted(worst.items()):
                    rows.append((mode, corner, check, clock, f"{slack:.1f}"))
    print(table(rows, ("Mode", "Corner", "Check", "Clock", "Worst slack (ps)")))
    print()

    # Worst hold at a port in each mode at FF
    rows = []
    for mode in MODES:
        slack, start, end = worst_port_hold(timing / mode / "FF" / "sta.tsv")
        rows.append((mode, short(start, 30), short(end), f"{slack:.1f}"))
    print(table(rows, ("Mode", "Start", "End", "Port hold at FF (ps)")))
    print()

    # Worst paths with what sets them
    for mode, corner, check in (("func", "SS", "setup"), ("func", "FF", "hold"), ("scan", "FF", "hold")):
        print(f"timing_record: {args.count} worst {check} paths, {mode} at {corner}", file=sys.stderr)
        paths = sorted(read_paths(timing / mode / corner / f"{check}.rpt"), key=lambda path: path["slack"])
        rows = []
        for path in paths[:args.count]:
            rows.append((short(path["start"], 44), short(path["end"], 44), stage_group(path, groups),
                         f"{path['slack']:.1f}", describe(path, check)))
        print(f"{check.capitalize()}, {mode} mode at {corner}:")
        print()
        print(table(rows, ("Start", "End", "Group", "Slack (ps)", "What sets it")))
        print()
    return 0


def parse_groups(settings):
    """Read the path_groups list of the settings, which spans several lines."""
    text = settings.read_text()
    match = re.search(r"^set path_groups \{(.*?)^\}", text, re.M | re.S)
    if not match:
        sys.exit(f"timing_record: no path_groups in {settings}")
    groups = []
    for name, patterns in re.findall(r"^\s*(\w+)\s+\{([^}]*)\}", match.group(1), re.M):
        groups.append((name, patterns.split()))
    return groups


if __name__ == "__main__":
    sys.exit(main())
