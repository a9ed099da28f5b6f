#!/usr/bin/env python3
"""Netlist copy without given output ports or physical cells."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")


def strip(text, ports):
    lines = text.splitlines()
    out = []
    in_header = False
    removed = 0
    for line in lines:
        stripped = line.strip()

        # Drop the ports from the module header
        if stripped.startswith("module "):
            in_header = True
        if in_header:
            for port in ports:
                line = re.sub(rf"(?<![\w\\]){re.escape(port)}\s*,\s*", "", line)
                line = re.sub(rf",\s*{re.escape(port)}\s*\)", ")", line)
            if line.strip() == "":
                continue
            if ");" in line:
                in_header = False
            out.append(line)
            continue

        # Declare the ports as plain wires
        match = re.match(r"^(\s*)output(\s+\[[^\]]+\])?\s+(\S+)\s*;", line)
        if match and match.group(3) in ports:
            out.append(f"{match.group(1)}wire{match.group(2) or ''} {match.group(3)};")
            continue

        # Drop the physical cells
        if PHYSICAL.match(line):
            removed += 1
            continue
        out.append(line)
    return "\n".join(out) + "\n", removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("ports", nargs="+", help="output ports to take off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text, removed = strip(Path(args.netlist).read_text(), set(args.ports))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"strip_ports: took off {' '.join(args.ports)} and {removed} physical cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
