#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 16
TESTBENCH = "tests/scan/shift_tb.sv"
MACRO_MODELS = ["sim/fakeram_256x128.sv", "sim/fakeram7_256x32.sv", "sim/fakeram7_64x256.sv"]
FLAVORS = ["L", "SL"]


def chain_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+length\s+(\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def scan_flops(netlist):
    text = Path(netlist).read_text()
    return len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s", text, re.M))


def cell_models(stdcell, folder):
    """Kit models as shipped, plus copies renamed for the other threshold flavors."""
    shipped = sorted(Path(stdcell).glob("asap7sc7p5t_*_RVT_*.v"))
    if not shipped:
        raise SystemExit(f"shift: no cell models in {stdcell}")
    empty = Path(stdcell) / "empty.v"
    if empty.exists():
        shipped.append(empty)
    models = [str(path) for path in shipped]
    folder.mkdir(parents=True, exist_ok=True)
    for flavor in FLAVORS:
        for path in shipped:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", path.read_text())
            copy = folder / f"{flavor}_{path.name}"
            copy.write_text(text)
            models.append(str(copy))
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="placed or routed gate-level Verilog of gpm")
    parser.add_argument("--chains", help="chain list of the stitcher (default: scan_chains.txt beside the netlist)")
    parser.add_argument("--command", required=True,
                        help="simulator command with {top}, {files} and {args} to fill in")
    parser.add_argument("--out", default="build/shift", help="folder for the file list, models and log")
    parser.add_argument("--stdcell", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    netlist = Path(args.netlist)
    chains = Path(args.chains) if args.chains else netlist.parent / "scan_chains.txt"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # check the chain list against the netlist
    lengths = chain_lengths(chains)
    print(f"shift: {len(lengths)} chains in {chains}, {sum(lengths.values())} flops")
    if sorted(lengths) != list(range(CHAINS)):
        print(f"SHIFT FAIL: expected chains 0 to {CHAINS - 1}, found {sorted(lengths)}")
        return 1
    flops = scan_flops(netlist)
    print(f"shift: {flops} scan flops in {netlist}")
    if flops != sum(lengths.values()):
        print(f"SHIFT FAIL: the chains hold {sum(lengths.values())} flops, the netlist {flops}")
        return 1

    # write the file list
    files = cell_models(args.stdcell, out / "models") + MACRO_MODELS + [str(netlist), TESTBENCH]
    file_list = out / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    plusargs = " ".join(f"+length_{chain}={lengths[chain]}" for chain in range(CHAINS))

    # run the simulation
    command = args.command.format(top="shift_tb", files=shlex.quote(str(file_list)), args=plusargs)
    print(f"shift: {command}", flush=True)
    log_path = out / "shift.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        passed = False
        for line in process.stdout:
            log.write(line)
            if line.startswith(("shift:", "chain ", "SHIFT")):
                print(line, end="", flush=True)
            passed = passed or line.startswith("SHIFT PASS")
        status = process.wait()
    if status != 0 or not passed:
        print(f"SHIFT FAIL: simulation exit {status}, see {log_path}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
