#!/usr/bin/env python3
"""Copy the RTL, testbench and design description of gpm and apply an ECO's patches to the copy.

The copy keeps the project's layout (rtl/, tb/), so that the patches apply with patch -p1 in
it. Its design.json and rtl/files.f name the copied files by their path from the project's
root, which is where sign-off and synthesis run. The case files stay where they are.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--patch", nargs="+", required=True, help="patches for patch -p1")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="give a clock of the copy's design description another period")
    parser.add_argument("--sdc", nargs="+", help="the copy's flow constraints, in place of the project's")
    args = parser.parse_args()

    copy = Path(args.copy)
    for folder in ("rtl", "tb"):
        if (copy / folder).exists():
            shutil.rmtree(copy / folder)
        shutil.copytree(folder, copy / folder)

    for patch in args.patch:
        if not Path(patch).is_file():
            sys.exit(f"eco-copy: {patch} is missing")
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(copy), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or list(copy.rglob("*.rej")) or list(copy.rglob("*.orig")):
            print(result.stderr.strip())
            sys.exit(f"eco-copy: {patch} does not apply cleanly")

    prefix = copy.as_posix() + "/"
    design = json.loads(Path("design.json").read_text())
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]

    # Set another clock period
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            sys.exit(f"eco-copy: the design has no clock {port}")
        try:
            clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
        except ValueError:
            sys.exit(f"eco-copy: {setting} gives no period in ns")
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    (copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    lines = []
    for line in (copy / "rtl" / "files.f").read_text().splitlines():
        stripped = line.strip()
        if stripped and not stripped.startswith(("//", "#")):
            line = prefix + stripped
        lines.append(line)
    (copy / "rtl" / "files.f").write_text("\n".join(lines) + "\n")
    print(f"eco-copy: {len(args.patch)} patches applied in {copy}")


if __name__ == "__main__":
    main()
