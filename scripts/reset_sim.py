#!/usr/bin/env python3
"""Four-state reset simulation of the RTL or a gate-level netlist of gpm."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from shift_sim import MACRO_MODELS, cell_models

TESTBENCH = "tests/reset/reset_tb.sv"


def rtl_sources(file_list):
    sources = []
    for line in Path(file_list).read_text().splitlines():
        line = re.sub(r"//.*|#.*", "", line).strip()
        if line:
            sources.append(line)
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl", help="file list of the RTL, such as rtl/files.f")
    design.add_argument("--netlist", help="synthesized, placed or routed gate-level Verilog")
    parser.add_argument("--command", required=True,
                        help="simulator command with {top}, {files} and {args} to fill in")
    parser.add_argument("--out", default="build/reset", help="folder for the file list, models and log")
    parser.add_argument("--stdcell", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # write the file list
    design = rtl_sources(args.rtl) if args.rtl else [args.netlist]
    files = cell_models(args.stdcell, out / "models") + MACRO_MODELS + design + [TESTBENCH]
    file_list = out / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    print(f"reset: {args.rtl or args.netlist}, {len(design)} design files")

    # run the simulation
    command = args.command.format(top="reset_tb", files=shlex.quote(str(file_list)), args="")
    print(f"reset: {command}", flush=True)
    log_path = out / "reset.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        passed = False
        for line in process.stdout:
            log.write(line)
            if line.startswith(("reset:", "RESET")):
                print(line, end="", flush=True)
            passed = passed or line.startswith("RESET PASS")
        status = process.wait()
    if status != 0 or not passed:
        print(f"RESET FAIL: simulation exit {status}, see {log_path}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
