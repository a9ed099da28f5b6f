#!/usr/bin/env python3
"""Outline and pins of two abstracts of gpm."""

import argparse
import re
import sys
from pathlib import Path


def read_abstract(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstructions = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword in ("SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY") and pin is None and not in_obstructions:
            macro[keyword.lower()] = " ".join(words[1:])
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
        elif keyword == "OBS":
            in_obstructions = True
        elif keyword == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                box = tuple(round(float(value), 4) for value in words[1:5])
            except ValueError:
                sys.exit(f"compare_abstract: {path}:{number}: unreadable rectangle")
            if pin is not None:
                pin["shapes"].append((layer, box))
            elif in_obstructions:
                macro["obstructions"].setdefault(layer, []).append(box)
            else:
                sys.exit(f"compare_abstract: {path}:{number}: rectangle outside a pin or obstruction")
    if "name" not in macro or "size" not in macro or not macro["pins"]:
        sys.exit(f"compare_abstract: {path} holds no macro with a size and pins")
    return macro


def read_macros(path, masters):
    """Place and orientation of every component whose master is one of the macros."""
    text = Path(path).read_text()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"compare_abstract: {path} has no COMPONENTS section")
    places = {}
    for entry in text[start:end].split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-" and words[2] in masters:
            match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not match:
                sys.exit(f"compare_abstract: {path}: macro {words[1]} is not placed")
            places[words[1]] = (words[2],) + match.groups()[1:]
    if not places:
        sys.exit(f"compare_abstract: {path} holds none of the macros {sorted(masters)}")
    return places


def area(boxes):
    return sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the earlier release")
    parser.add_argument("candidate", help="abstract to hold against it")
    parser.add_argument("--def", nargs=2, dest="defs", metavar=("REFERENCE", "CANDIDATE"),
                        help="DEF files of both, whose macro places are compared too")
    parser.add_argument("--macros", nargs="+", default=["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"],
                        help="masters of the macros")
    args = parser.parse_args()

    # Read both abstracts
    reference = read_abstract(args.reference)
    candidate = read_abstract(args.candidate)
    print(f"compare_abstract: {len(reference['pins'])} pins in {args.reference}, "
          f"{len(candidate['pins'])} in {args.candidate}")
    differences = []

    # Compare the outline
    for key in ("name", "class", "foreign", "origin", "size", "symmetry"):
        if reference.get(key) != candidate.get(key):
            differences.append(f"{key}: {reference.get(key)} against {candidate.get(key)}")

    # Compare every pin and its shapes
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        old = reference["pins"].get(name)
        new = candidate["pins"].get(name)
        if old is None or new is None:
            differences.append(f"pin {name}: only in {'the candidate' if old is None else 'the reference'}")
            continue
        for key in ("direction", "use"):
            if old[key] != new[key]:
                differences.append(f"pin {name}: {key} {old[key]} against {new[key]}")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            differences.append(f"pin {name}: shapes {sorted(old['shapes'])} against {sorted(new['shapes'])}")

    # Compare the macros' places and orientations
    if args.defs:
        old_macros = read_macros(args.defs[0], set(args.macros))
        new_macros = read_macros(args.defs[1], set(args.macros))
        print(f"compare_abstract: {len(old_macros)} macros in {args.defs[0]}, {len(new_macros)} in {args.defs[1]}")
        for name in sorted(set(old_macros) | set(new_macros)):
            if old_macros.get(name) != new_macros.get(name):
                differences.append(f"macro {name}: {old_macros.get(name)} against {new_macros.get(name)}")

    # Report the obstructions, which follow the layout and may change
    for layer in sorted(set(reference["obstructions"]) | set(candidate["obstructions"])):
        old = reference["obstructions"].get(layer, [])
        new = candidate["obstructions"].get(layer, [])
        print(f"compare_abstract: obstruction {layer:6s} {len(old):6d} rectangles {area(old):10.2f} um2, "
              f"now {len(new):6d} {area(new):10.2f} um2")

    for line in differences:
        print(f"compare_abstract: differs: {line}")
    if differences:
        print(f"compare_abstract: FAIL {len(differences)} differences in outline or pins")
        return 1
    macros = " and the macros" if args.defs else ""
    print(f"compare_abstract: PASS outline {candidate['size']}, {len(candidate['pins'])} pins{macros} unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
