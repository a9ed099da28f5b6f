#!/usr/bin/env python3
"""Fanout of the region and pair pipeline flops, counted through buffers and inverters."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from check_depth import SUPPLY_PINS, liberty_paths, read_liberty, read_outputs, read_verilog

LIMIT = 32
PATTERNS = ["u_region_path.*", "u_result_path.*pair*"]
PORT = "PIN"


def read_def(path):
    """Instances of a DEF as {name: (master, {pin: [nets]})}, and the nets on its pins."""
    text = Path(path).read_text()
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not components or not nets:
        raise SystemExit(f"error: {path} has no COMPONENTS or NETS section")
    instances = {}
    port_nets = set()
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            instances[words[1].replace("\\", "")] = (words[2], {})
    for statement in nets.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1].replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            instance = instance.replace("\\", "")
            if instance == PORT:
                port_nets.add(net)
                continue
            if instance not in instances:
                raise SystemExit(f"error: net {net} names an unknown component {instance}")
            bus_pin = re.sub(r"\[\d+\]$", "", pin.replace("\\", ""))
            instances[instance][1].setdefault(bus_pin, []).append(net)
    if not instances:
        raise SystemExit(f"error: no component found in {path}")
    return instances, port_nets


def count_loads(instances, cells, port_nets):
    """A function giving the loads of a net, with buffers and inverters looked through."""
    loads = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None and not pins:
            continue
        if cell is None:
            raise SystemExit(f"error: no Liberty view for {master} ({name})")
        for pin, nets in pins.items():
            direction = cell.pins.get(pin)
            if direction is None and pin in SUPPLY_PINS:
                continue
            if direction is None:
                raise SystemExit(f"error: {master} has no pin {pin} ({name})")
            if direction != "output":
                for net in nets:
                    loads.setdefault(net, []).append(name)

    # An output port counts as one load
    def count(net, seen):
        total = 1 if net in port_nets else 0
        for name in loads.get(net, []):
            master, pins = instances[name]
            cell = cells[master]
            if not cell.is_buffer():
                total += 1
                continue
            for next_net in pins.get(cell.outputs()[0], []):
                if next_net not in seen:
                    seen.add(next_net)
                    total += count(next_net, seen)
        return total

    return lambda net: count(net, {net})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed DEF, or flat gate-level Verilog (.v)")
    parser.add_argument("--liberty", nargs="+", help="Liberty files or patterns (default: the platform's SS views)")
    parser.add_argument("--flops", nargs="+", default=PATTERNS, help="flop name patterns (default: %(default)s)")
    parser.add_argument("--limit", type=int, default=LIMIT)
    args = parser.parse_args()

    print("reading Liberty")
    cells = read_liberty(liberty_paths(args.liberty))
    print(f"reading {args.design}")
    if args.design.endswith((".v", ".v.gz")):
        instances = read_verilog(args.design)
        port_nets = read_outputs(args.design)
    else:
        instances, port_nets = read_def(args.design)

    # Select the pipeline flops
    flops = sorted(name for name, (master, _) in instances.items()
                   if master in cells and cells[master].flop
                   and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.flops))
    print(f"pipeline flops: {len(flops)}")
    if not flops:
        print(f"FAIL no flop matches {' '.join(args.flops)}")
        return 1

    # Count each flop's loads
    loads_of = count_loads(instances, cells, port_nets)
    counts = []
    for flop in flops:
        master, pins = instances[flop]
        nets = [net for pin in cells[master].outputs() for net in pins.get(pin, [])]
        counts.append((sum(loads_of(net) for net in nets), flop))
    counts.sort(reverse=True)
    over = [(loads, flop) for loads, flop in counts if loads > args.limit]
    for loads, flop in counts[:10]:
        print(f"  {loads:5d}  {flop}")
    print(f"largest fanout {counts[0][0]}, limit {args.limit}")
    if over:
        print(f"FAIL {len(over)} flops over the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
