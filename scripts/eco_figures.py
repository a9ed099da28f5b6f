#!/usr/bin/env python3
"""Spare cells, nets and wire of an ECO, from the DEF before and after it."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"eco_figures: no {name} section")
    return match.group(1)


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def wire_length(routing):
    """Length of the wire segments of a net's routing, in database units."""
    total = 0
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", routing)[1:]:
        part = re.sub(r"RECT\s*\([^)]*\)", "", part)
        points = []
        for x, y in POINT.findall(part):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            total += abs(x1 - x0) + abs(y1 - y0)
    return total


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    for statement in statements(section(text, "COMPONENTS")):
        name, master = statement.split()[:2]
        cells[name.replace("\\", "")] = master
    nets = {}
    for statement in statements(section(text, "NETS")):
        name = statement.split()[0].replace("\\", "")
        head, _, routing = statement.partition("+")
        pins = frozenset((inst.replace("\\", ""), pin)
                         for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(None, 1)[1]
                                                     if len(head.split(None, 1)) > 1 else ""))
        wiring = " ".join(routing.split())
        nets[name] = (pins, wiring, wire_length(routing))
    return units, cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the released database")
    parser.add_argument("changed", help="DEF after the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, base_cells, base_nets = read_def(args.base)
    print(f"eco_figures: read {args.base}, {len(base_cells)} cells and {len(base_nets)} nets")
    _, changed_cells, changed_nets = read_def(args.changed)
    print(f"eco_figures: read {args.changed}, {len(changed_cells)} cells and {len(changed_nets)} nets")
    lines = []

    # Find the spare cells whose inputs left their group's ties
    connections = defaultdict(set)
    for name, (pins, _, _) in changed_nets.items():
        for inst, pin in pins:
            connections[inst].add((pin, name))
    used = defaultdict(list)
    spares = Counter()
    for inst, master in changed_cells.items():
        match = SPARE.match(inst)
        if not match:
            continue
        group, kind = match.groups()
        spares[group] += 1
        ties = {f"spare_{group}_high", f"spare_{group}_low"}
        if kind.startswith("TIE"):
            continue
        if any(net not in ties for pin, net in connections[inst]):
            used[group].append(kind)
    total = sum(spares.values())
    count = sum(len(kinds) for kinds in used.values())
    lines.append("Spare cells used")
    for group in sorted(used):
        lines.append(f"  group {group}: {', '.join(sorted(used[group]))}")
    lines.append(f"  {count} of {total} spare cells used, {total - count} left, "
                 f"{len(spares) - len(used)} of {len(spares)} groups untouched")

    # Sort the nets by what the change did to them
    added = sorted(set(changed_nets) - set(base_nets))
    removed = sorted(set(base_nets) - set(changed_nets))
    lost_pins = sorted(name for name in set(base_nets) & set(changed_nets)
                       if base_nets[name][0] - changed_nets[name][0])
    gained_pins = sorted(name for name in set(base_nets) & set(changed_nets)
                         if changed_nets[name][0] - base_nets[name][0])
    rerouted = sorted(name for name in set(base_nets) & set(changed_nets)
                      if base_nets[name][1] != changed_nets[name][1])
    unplanned = sorted(set(rerouted) - set(lost_pins) - set(gained_pins))
    lines.append("Nets")
    lines.append(f"  added: {len(added)} ({', '.join(added)})")
    lines.append(f"  removed: {len(removed)}")
    lines.append(f"  cut (lost a pin): {len(lost_pins)} ({', '.join(lost_pins)})")
    lines.append(f"  joined (gained a pin): {len(gained_pins)} ({', '.join(gained_pins)})")
    lines.append(f"  existing nets rerouted: {len(rerouted)}, of which {len(unplanned)} kept their pins "
                 f"({', '.join(unplanned) or 'none'})")

    # Sum the wire that the change added
    before = sum(base_nets[name][2] for name in rerouted)
    after = sum(changed_nets[name][2] for name in rerouted)
    new = sum(changed_nets[name][2] for name in added)
    lines.append("Wire")
    lines.append(f"  rerouted nets: {before / units:.1f} um before, {after / units:.1f} um after")
    lines.append(f"  new nets: {new / units:.1f} um")
    lines.append(f"  added in all: {(after - before + new) / units:.1f} um")
    for name in added + rerouted:
        length_before = base_nets[name][2] / units if name in base_nets else 0.0
        lines.append(f"    {name:<26} {length_before:8.1f} {changed_nets[name][2] / units:8.1f} um")

    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"eco_figures: {line}")
    if removed or set(base_cells) != set(changed_cells):
        print("eco_figures: FAIL nets removed or cells changed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
