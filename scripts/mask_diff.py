#!/usr/bin/env python3
"""XOR two streams of one block layer by layer, and list the layers that differ."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db


def layer_names(tech):
    """Read the layer names of the DEF layer map in the kit's technology file."""
    text = Path(tech).read_text()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        sys.exit(f"mask_diff: no layer map in {tech}")
    return names


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def region(cell, index):
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def texts(cell, index):
    if index is None:
        return Counter()
    return Counter((shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
                   for shape in cell.shapes(index).each() if shape.is_text())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the released stream")
    parser.add_argument("changed", help="the stream after the change")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for layer names")
    parser.add_argument("--allowed", default=r"^(M\d|V\d)", help="layers that may differ, as a pattern")
    parser.add_argument("--out", required=True, help="table of the layers that differ")
    parser.add_argument("--window", help="file for the box around every difference, in microns")
    args = parser.parse_args()

    names = layer_names(args.tech)
    layouts = []
    for path in (args.base, args.changed):
        if not Path(path).is_file():
            sys.exit(f"mask_diff: no stream {path}")
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"mask_diff: read {path}")
    base, changed = layouts
    if base.dbu != changed.dbu or base.top_cell().name != changed.top_cell().name:
        sys.exit("mask_diff: the streams differ in unit or top cell")
    problems = []

    # Compare every cell below the top, shape by shape
    base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base.top_cell().cell_index()}
    changed_cells = {cell.name: cell for cell in changed.each_cell()
                     if cell.cell_index() != changed.top_cell().cell_index()}
    if set(base_cells) != set(changed_cells):
        problems.append(f"cells only in one stream: {sorted(set(base_cells) ^ set(changed_cells))}")
    base_layers = layer_indexes(base)
    changed_layers = layer_indexes(changed)
    all_layers = sorted(set(base_layers) | set(changed_layers))
    for name in sorted(set(base_cells) & set(changed_cells)):
        for layer in all_layers:
            if not (region(base_cells[name], base_layers.get(layer))
                    ^ region(changed_cells[name], changed_layers.get(layer))).is_empty():
                problems.append(f"cell {name} differs on {names.get(layer, layer)}")
    print(f"mask_diff: compared {len(base_cells)} cells below the top")

    # Compare the placement of every cell but the vias, which the router draws as cells of their own
    def is_via(layout, cell):
        if not cell.is_leaf():
            return False
        used = [names.get((layout.get_info(index).layer, layout.get_info(index).datatype), "")
                for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        return bool(used) and all(re.match(r"^(M\d|V\d)", name) for name in used)

    def placements(layout):
        vias = {cell.cell_index() for cell in layout.each_cell() if is_via(layout, cell)}
        placed = Counter((layout.cell(instance.cell_index).name, str(instance.trans))
                         for instance in layout.top_cell().each_inst() if instance.cell_index not in vias)
        return placed, len(vias)
    base_placed, base_vias = placements(base)
    changed_placed, changed_vias = placements(changed)
    if base_placed != changed_placed:
        problems.append(f"{sum((base_placed - changed_placed).values())} cell instances removed or moved, "
                        f"{sum((changed_placed - base_placed).values())} added or moved")
    print(f"mask_diff: compared {sum(base_placed.values())} cell instances of the top cell, "
          f"with {base_vias} and {changed_vias} via cells aside")

    # XOR each layer over the whole hierarchy, vias included
    store = db.DeepShapeStore()
    store.threads = 4
    rows = []
    box = db.Box()
    for layer in all_layers:
        name = names.get(layer, f"{layer[0]}/{layer[1]}")
        old = db.Region(base.top_cell().begin_shapes_rec(base_layers[layer]), store) \
            if layer in base_layers else db.Region()
        new = db.Region(changed.top_cell().begin_shapes_rec(changed_layers[layer]), store) \
            if layer in changed_layers else db.Region()
        xor = old ^ new
        text_changes = texts(base.top_cell(), base_layers.get(layer)) != texts(changed.top_cell(),
                                                                               changed_layers.get(layer))
        if xor.is_empty() and not text_changes:
            continue
        removed = (old - new).merged().count()
        added = (new - old).merged().count()
        area = xor.area() * base.dbu * base.dbu
        rows.append((name, layer, removed, added, area, text_changes))
        box += xor.bbox()
        if not re.match(args.allowed, name):
            problems.append(f"layer {name} differs, and only {args.allowed} may")
        print(f"mask_diff: {name} differs")

    # Write the table
    lines = [f"{'layer':<8} {'gds':>6} {'removed':>8} {'added':>6} {'xor_um2':>9} texts"]
    for name, layer, removed, added, area, text_changes in rows:
        lines.append(f"{name:<8} {layer[0]:>3}/{layer[1]:<2} {removed:>8} {added:>6} {area:>9.3f} "
                     f"{'differ' if text_changes else 'same'}")
    if not box.empty():
        window = [value * base.dbu for value in (box.left, box.bottom, box.right, box.top)]
        lines.append("changes within " + " ".join(f"{value:.3f}" for value in window) + " um")
        if args.window:
            Path(args.window).write_text(" ".join(f"{value:.3f}" for value in window) + "\n")
    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"mask_diff: {line}")
    print(f"mask_diff: {len(rows)} layers differ")
    for problem in problems:
        print(f"mask_diff: FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
