#!/usr/bin/env python3
"""Spoiled copy of a placed DEF for the floorplan check to refuse."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    corner_x, corner_y = die[2] - 10000, die[3] - 10000

    # Move one standard cell into the keep-out
    text, moved = re.subn(r"(- \S+ (?:AND|NAND|INV|BUF)\w+ \+ PLACED \( )-?\d+ -?\d+( \) \S+)",
                          rf"\g<1>{corner_x} {corner_y}\g<2>", text, count=1)
    print(f"spoil_def: moved {moved} cell into the keep-out")

    # Add a row and an M2 supply wire in the keep-out
    text = re.sub(r"^(ROW .*\n)", rf"\1ROW ROW_SPOILED asap7sc7p5t {corner_x} {corner_y} N DO 10 BY 1 STEP 54 0 ;\n",
                  text, count=1, flags=re.M)
    text = text.replace("+ USE POWER\n      + ROUTED ",
                        f"+ USE POWER\n      + ROUTED M2 18 + SHAPE STRIPE ( {corner_x} {corner_y} ) "
                        f"( {corner_x + 2000} {corner_y} )\n      NEW ", 1)
    print("spoil_def: added a row and an M2 wire in the keep-out")

    # Turn the first sample bank the wrong way
    text, turned = re.subn(r"(- \S+ fakeram_256x128 \+ (?:FIRM|FIXED|PLACED) \( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1)
    print(f"spoil_def: turned {turned} sample bank")

    # Move src_valid to the south edge
    text, pins = re.subn(r"(- src_valid \+ NET src_valid .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))",
                         rf"\g<1>{die[2] // 4} 0\g<2>", text, count=1, flags=re.S)
    print(f"spoil_def: moved {pins} stream pin to the south edge")

    # Cut one chain at a flop's scan input
    nets = text.index("\nNETS ")
    match = re.search(r" \( (\S+) SI \)", text[nets:])
    if match:
        text = text[:nets] + text[nets:].replace(match.group(0), "", 1)
    print(f"spoil_def: cut {1 if match else 0} scan chain")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
