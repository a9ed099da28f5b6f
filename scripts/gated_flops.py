#!/usr/bin/env python3
"""Flops and macros of a netlist of gpm behind a clock gate."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "GCLK"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist written by the layout")
    args = parser.parse_args()

    # Read every instance with its pins
    driver = {}
    sinks = []
    text = open(args.netlist).read()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(CONNECTION.findall(body))
        for pin in OUTPUTS & pins.keys():
            driver[pins[pin].strip()] = (master, name, pins)
        if master.startswith(("SDF", "DFF", "ASYNC_DFF")) and "CLK" in pins:
            sinks.append(("flop", pins["CLK"].strip()))
        elif master.startswith("fakeram") and "clk" in pins:
            sinks.append(("macro", pins["clk"].strip()))
    if not sinks:
        sys.exit(f"gated_flops: no flop or macro in {args.netlist}")
    print(f"gated_flops: {len(sinks)} clock sinks in {args.netlist}")

    # Walk each clock pin back through buffers and inverters to a gate or a root
    counts = Counter()
    for kind, net in sinks:
        gated = False
        for _ in range(64):
            cell = driver.get(net)
            if cell is None:
                break
            master, _, pins = cell
            if master.startswith("ICG"):
                gated = True
                break
            if not master.startswith(("BUF", "INV", "AO22")):
                break
            net = pins.get("A", pins.get("A1", "")).strip()
        counts[kind, gated] += 1

    # Print the shares
    for kind in ("flop", "macro"):
        total = counts[kind, True] + counts[kind, False]
        if total == 0:
            continue
        share = 100.0 * counts[kind, True] / total
        print(f"{kind}s {total}, behind a clock gate {counts[kind, True]} ({share:.1f}%)")
    if counts["flop", True] + counts["flop", False] == 0:
        sys.exit("gated_flops: no flop found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
