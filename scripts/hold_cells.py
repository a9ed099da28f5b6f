#!/usr/bin/env python3
"""Hold cells by the paths they serve."""

import argparse
import sys
from collections import Counter
from pathlib import Path

COLUMNS = ["cell", "master", "scene", "slack_ps", "start", "start_kind", "end", "ends", "end_pins",
           "launch_clock", "capture_clock", "launch_gate", "capture_gate", "launch_leaf", "capture_leaf",
           "launch_ps", "capture_ps", "crpr_ps"]
SCENES = {"func_fast", "scan_fast"}
CLASSES = [
    ("hop_within", "Scan hop (SI), one clock-gate domain"),
    ("hop_across", "Scan hop (SI), across clock-gate domains"),
    ("functional", "Data pin of a functional path"),
    ("port", "Port path"),
    ("shared", "Other: one cell serves SI and data pins"),
]
BINS = [(None, 0, "<0"), (0, 10, "0-10"), (10, 20, "10-20"), (20, 30, "20-30"), (30, None, ">=30")]


class ReportError(Exception):
    pass


def read_rows(path):
    """Rows of the layout tool's raw file, refused on any line that does not parse."""
    if not Path(path).is_file():
        raise ReportError(f"{path}: missing")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ReportError(f"{path}:1: unexpected header")
    rows = []
    total = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if total is not None:
            raise ReportError(f"{path}:{number}: line after the total")
        if fields[0] == "total" and len(fields) == 2 and fields[1].isdigit():
            total = int(fields[1])
            continue
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if not row["cell"].startswith("hold"):
            raise ReportError(f"{path}:{number}: {row['cell']} is no hold cell")
        if row["scene"] not in SCENES | {"-"}:
            raise ReportError(f"{path}:{number}: unknown scene {row['scene']}")
        ends = row["ends"].split(",") if row["ends"] else []
        pins = row["end_pins"].split(",") if row["end_pins"] else []
        if len(ends) != len(pins):
            raise ReportError(f"{path}:{number}: {len(ends)} endpoints but {len(pins)} pin kinds")
        row["ends"], row["end_pins"] = ends, pins
        if row["scene"] != "-":
            if row["start_kind"] not in ("register", "port"):
                raise ReportError(f"{path}:{number}: unknown start kind {row['start_kind']}")
            try:
                for key in ("slack_ps", "launch_ps", "capture_ps", "crpr_ps"):
                    row[key] = float(row[key])
            except ValueError:
                raise ReportError(f"{path}:{number}: {key} is no number")
        rows.append(row)
    if total is None:
        raise ReportError(f"{path}: no total line, the report stopped early")
    if total != len(rows):
        raise ReportError(f"{path}: {len(rows)} rows for a total of {total}")
    return rows


def classify(row):
    """Class of a hold cell, or None with a reason when it has none."""
    if row["scene"] == "-":
        return None, "no hold path passes it in either fast scene"
    if not row["ends"]:
        return None, "its output reaches no endpoint"
    end_pin = row["end"].rsplit("/", 1)[-1] if "/" in row["end"] else None
    if row["end"] not in row["ends"] and "logic" not in row["end_pins"]:
        return None, f"its worst path ends at {row['end']}, which its output does not reach"
    if row["start_kind"] == "port" or end_pin is None or "port" in row["end_pins"]:
        return "port", ""
    for key in ("launch_gate", "capture_gate", "launch_leaf", "capture_leaf"):
        if row[key] == "-":
            return None, f"register path without {key}"
    scan = [pin == "SI" for pin in row["end_pins"]]
    if any(scan) and not all(scan):
        return "shared", ""
    if end_pin == "SI":
        return ("hop_within" if row["launch_gate"] == row["capture_gate"] else "hop_across"), ""
    if all(scan):
        return None, f"its output reaches only SI pins, but its worst path ends at {row['end']}"
    return "functional", ""


def bin_of(offset):
    for low, high, label in BINS:
        if (low is None or offset >= low) and (high is None or offset < high):
            return label
    raise ValueError(offset)


def table(headings, rows):
    widths = [max(len(str(line[index])) for line in rows + [headings]) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) for line in rows]
    return text + [rule]


def report(rows, classes, source, limit):
    """Text of the classification with its offset bins."""
    labels = dict(CLASSES)
    bins = [label for _, _, label in BINS]
    by_class = {key: [row for row, found in zip(rows, classes) if found == key] for key, _ in CLASSES}
    lines = [f"Hold cells of {source}: {len(rows)}, limit {limit}", ""]
    lines.append("Offsets are the capture minus the launch clock arrival at the register clock pins of each")
    lines.append("cell's worst hold path at FF, late capture against early launch with propagated clocks, in ps.")
    lines.append("The path is the functional mode's unless scan mode times a tighter one. At a port the port's")
    lines.append("own input or output delay stands for the outside register. The last table adds the path's")
    lines.append("clock reconvergence credit, which takes the early and late spread of the shared clock path")
    lines.append("back out, and so gives the offset that the hold check sees.")
    lines.append("")

    # Count by class and offset
    body = []
    for key, label in CLASSES:
        members = by_class[key]
        counts = Counter(bin_of(row["capture_ps"] - row["launch_ps"]) for row in members)
        ends = len({row["end"] for row in members})
        body.append([label, len(members), ends] + [counts.get(name, 0) for name in bins])
    body.append(["Total", len(rows), len({row["end"] for row in rows if row["scene"] != "-"})]
                + ["" for _ in bins])
    lines += table(["Class", "Cells", "Ends"] + bins, body)
    lines.append("")

    # Split by a shared clock leaf
    body = []
    for key, label in CLASSES:
        if key == "port":
            continue
        for shared in (True, False):
            members = [row for row in by_class[key] if (row["launch_leaf"] == row["capture_leaf"]) == shared]
            counts = Counter(bin_of(row["capture_ps"] - row["launch_ps"]) for row in members)
            body.append([label, "shared" if shared else "apart", len(members)]
                        + [counts.get(name, 0) for name in bins])
    lines += table(["Class", "Leaf", "Cells"] + bins, body)
    lines.append("")

    # Count again with the reconvergence credit
    body = []
    for key, label in CLASSES:
        members = by_class[key]
        counts = Counter(bin_of(row["capture_ps"] - row["launch_ps"] + row["crpr_ps"]) for row in members)
        body.append([label, len(members)] + [counts.get(name, 0) for name in bins])
    lines += table(["Class, offset with credit", "Cells"] + bins, body)
    lines.append("")

    # Name the pins behind the functional class and the scan-scene rows
    pins = Counter(row["end"].rsplit("/", 1)[-1].split("[")[0] for row in by_class["functional"])
    lines.append("Functional end pins: " + ", ".join(f"{pin} {count}" for pin, count in pins.most_common()))
    for title, keep in (("Paths from scan mode", lambda row: row["scene"] == "scan_fast"),
                        ("Paths between two clocks", lambda row: row["launch_clock"] != row["capture_clock"])):
        counts = Counter(labels.get(found, "without a class") for row, found in zip(rows, classes)
                         if row["scene"] != "-" and keep(row))
        lines.append(f"{title}: " + (", ".join(f"{label} {count}" for label, count in counts.most_common())
                                     or "none"))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="hold_cells.tsv of the hold report")
    parser.add_argument("--database", required=True, help="database that the report was made from")
    parser.add_argument("--limit", type=int, required=True, help="most hold cells allowed")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    print(f"hold_cells: reading {args.raw}")
    try:
        rows = read_rows(args.raw)
    except ReportError as error:
        print(f"hold_cells: FAIL {error}")
        return 1

    classes = []
    failures = []
    for row in rows:
        found, reason = classify(row)
        classes.append(found)
        if found is None:
            failures.append(f"{row['cell']}: {reason}")

    lines = report(rows, classes, Path(args.database).resolve(), args.limit)
    if failures:
        lines += ["", f"{len(failures)} hold cells without a class:"] + failures
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
        print(f"hold_cells: wrote {args.out}")
    print(text, end="")

    status = 0
    if failures:
        print(f"hold_cells: FAIL {len(failures)} hold cells without a class")
        status = 1
    if len(rows) > args.limit:
        print(f"hold_cells: FAIL {len(rows)} hold cells, more than {args.limit}")
        status = 1
    if status == 0:
        print(f"hold_cells: PASS {len(rows)} hold cells, at most {args.limit}")
    return status


if __name__ == "__main__":
    sys.exit(main())
