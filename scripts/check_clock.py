#!/usr/bin/env python3
"""Skew and insertion delay of each clock tree."""

import argparse
import re
import sys
from pathlib import Path

from flow_settings import read as read_settings

HEADING = re.compile(r"^== scene (\S+) clock (\S+)$")
LATENCY = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$")
ROOT = re.compile(r"^hclk registers (\d+) buffers (\d+) shared_with_core_clk (\d+)$")


def pairs(values):
    """{name: number} from a flat Tcl list of names and numbers."""
    return {values[index]: float(values[index + 1]) for index in range(0, len(values), 2)}


def read_report(path):
    """{(scene, clock): (earliest, latest)} of the rise edge, and the hclk root line."""
    found = {}
    root = None
    heading = None
    for line in Path(path).read_text().splitlines():
        match = HEADING.match(line)
        if match:
            heading = (match.group(1), match.group(2))
            continue
        match = LATENCY.match(line)
        if match and heading and heading not in found:
            found[heading] = (float(match.group(1)), float(match.group(2)))
            continue
        match = ROOT.match(line)
        if match:
            root = tuple(int(group) for group in match.groups())
    return found, root


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock.rpt of a stage")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="settings files, each later one overriding the earlier")
    parser.add_argument("--out", help="file that gets the figures")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    skew_limits = pairs(settings["clock_skew_limit"])
    latency_limits = pairs(settings["clock_latency_limit"])

    # Read the latencies of every scene
    print(f"reading {args.report}")
    found, root = read_report(args.report)
    if not found:
        print("FAIL no clock latency in the report")
        return 1

    # Judge each clock in each scene
    lines = [f"{'scene':10s} {'clock':9s} {'earliest':>9s} {'latest':>9s} {'skew':>7s} {'limit':>6s} "
             f"{'latency limit':>14s}"]
    failures = []
    for clock in skew_limits:
        if not any(key[1] == clock for key in found):
            failures.append(f"{clock} is in no scene of the report")
    for (scene, clock), (earliest, latest) in sorted(found.items()):
        skew = latest - earliest
        skew_limit = skew_limits.get(clock)
        latency_limit = latency_limits.get(clock)
        if skew_limit is None or latency_limit is None:
            failures.append(f"{clock} has no limit in {' '.join(args.settings)}")
            continue
        lines.append(f"{scene:10s} {clock:9s} {earliest:9.1f} {latest:9.1f} {skew:7.1f} {skew_limit:6.0f} "
                     f"{latency_limit:14.0f}")
        if skew > skew_limit:
            failures.append(f"{clock} in {scene}: skew {skew:.1f} ps over {skew_limit:.0f} ps")
        if latest > latency_limit:
            failures.append(f"{clock} in {scene}: insertion delay {latest:.1f} ps over {latency_limit:.0f} ps")

    # The bus domain must hang behind the test clock mux alone
    if root is None:
        failures.append("the report has no count of the hclk tree")
    else:
        registers, buffers, shared = root
        lines.append(f"hclk tree: {registers} registers, {buffers} cells behind the clock mux, {shared} of core_clk's")
        if registers == 0 or shared:
            failures.append("the hclk registers are not on a tree of their own behind the clock mux")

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
