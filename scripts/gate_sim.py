#!/usr/bin/env python3
"""Clock gate activity simulation of the RTL of gpm, through every bench run."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

from reset_sim import rtl_sources
from shift_sim import MACRO_MODELS, cell_models

TESTBENCH = "tb/gpm_tb.sv"
CHECKER = "tests/gating/gate_check.sv"
SHOWN_FAILURES = 5


def verdict_word(checker):
    """Word of a checker's verdict lines: GATE for gate_check.sv, SRAM GATE for sram_gate_check.sv."""
    return Path(checker).stem.removesuffix("_check").replace("_", " ").upper()


def patched_copy(sources, patch, folder, root):
    """Copy the listed sources into folder and apply the patch there."""
    if folder.exists():
        shutil.rmtree(folder)
    copies = []
    for source in sources:
        copy = folder / source
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, copy)
        copies.append(str(copy))
    command = ["patch", "-p1", "--batch", "--forward", "-d", str(folder / root), "-i", str(Path(patch).resolve())]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        raise SystemExit(f"GATE FAIL: {patch} does not apply to the RTL")
    return copies


def simulate(command, log_path, words):
    """Run one simulation and return its exit status, the bench's and each checker's verdict, the failure
    lines and the summary."""
    bench = None
    verdicts = {}
    failures = []
    summary = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if line == "BENCH PASS" and bench is None:
                bench = "PASS"
            elif line.startswith("BENCH FAIL"):
                bench = "FAIL"
            for word in words:
                if line in (f"{word} PASS", f"{word} FAIL"):
                    if verdicts.get(word) != "FAIL":
                        verdicts[word] = line[len(word) + 1:]
                elif line.startswith(f"{word} FAIL"):
                    failures.append(line)
                elif line.startswith(f"{word.lower()}:"):
                    summary.append(line)
        status = process.wait()
    return status, bench, verdicts, failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/files.f", help="file list of the RTL")
    parser.add_argument("--runs", default="tb/runs.txt", help="plusargs of the bench runs, one run a line")
    parser.add_argument("--cases", default="tests/cases", help="folder of the case files that the bench reads")
    parser.add_argument("--command", required=True,
                        help="simulator command with {top}, {files} and {args} to fill in")
    parser.add_argument("--out", default="build/gate-sim", help="folder for the file list, models and logs")
    parser.add_argument("--patch", help="patch to apply to a copy of the RTL before the runs")
    parser.add_argument("--patch-root", default=".", help="folder from which the patch's paths count")
    parser.add_argument("--testbench", default=TESTBENCH, help="the bench's source")
    parser.add_argument("--checker", nargs="+", default=[CHECKER],
                        help="checkers bound into the bench, each printing its own verdict")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the gate check fails in every run")
    parser.add_argument("--stdcell", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # copy and patch the RTL where asked
    design = rtl_sources(args.rtl)
    if args.patch:
        design = patched_copy(design, args.patch, out / "copy", args.patch_root)
        print(f"gate: {args.patch} applied to a copy in {out / 'copy'}")

    # write the file list
    missing = [checker for checker in args.checker if not Path(checker).is_file()]
    if missing:
        print(f"GATE FAIL: no checker {' '.join(missing)}")
        return 1
    words = [verdict_word(checker) for checker in args.checker]
    files = cell_models(args.stdcell, out / "models") + MACRO_MODELS + design + [args.testbench] + args.checker
    file_list = out / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    print(f"gate: checkers {' '.join(args.checker)}, verdicts {', '.join(words)}")
    runs = [line.strip() for line in Path(args.runs).read_text().splitlines() if line.strip()]
    print(f"gate: {len(design)} design files, {len(runs)} runs from {args.runs}")
    if not runs:
        print(f"GATE FAIL: no runs in {args.runs}")
        return 1

    # run the bench once for each line of the run list
    passed = 0
    refused = 0
    for number, run in enumerate(runs, 1):
        plusargs = shlex.split(run) + [f"+case_dir={args.cases}"]
        command = args.command.format(top="gpm_tb", files=shlex.quote(str(file_list)),
                                      args=" ".join(shlex.quote(word) for word in plusargs))
        name = re.sub(r"[^\w.-]+", "_", run.replace("+", "")).strip("_")
        log_path = out / f"{number:02d}_{name}.log"
        print(f"gate: run {number} of {len(runs)}: {run}", flush=True)
        status, bench, verdicts, failures, summary = simulate(command, log_path, words)
        failures.sort(key=lambda line: "expected" not in line)
        for line in summary + failures[:SHOWN_FAILURES]:
            print(f"  {line}")
        if len(failures) > SHOWN_FAILURES:
            print(f"  ... {len(failures) - SHOWN_FAILURES} more failures in {log_path}")

        # Judge the run. A run refuses the design only when every checker gave its verdict and one of
        # them failed, so that a crash never counts as a refusal.
        silent = [word for word in words if word not in verdicts]
        gate = "FAIL" if "FAIL" in verdicts.values() else "PASS"
        if not silent and gate == "FAIL":
            refused += 1
        if not silent and bench is not None and status == 0 and bench == "PASS" and gate == "PASS":
            passed += 1
            print(f"gate: run {number} passed")
        elif silent or bench is None:
            absent = [f"{word.lower()} verdict" for word in silent] + (["bench verdict"] if bench is None else [])
            print(f"gate: run {number} gave no {', '.join(absent)}, simulation exit {status}, see {log_path}")
        else:
            given = ", ".join(f"{word.lower()} {verdicts[word]}" for word in words)
            print(f"gate: run {number} failed: simulation exit {status}, bench {bench}, {given}, see {log_path}")

    # sum up
    if args.expect_fail:
        design_name = args.patch or args.rtl
        if refused == len(runs):
            print(f"GATE PASS: the check refused {design_name} in all {len(runs)} runs")
            return 0
        print(f"GATE FAIL: the check refused {design_name} in only {refused} of {len(runs)} runs")
        return 1
    if passed == len(runs):
        print(f"GATE PASS: {passed} runs")
        return 0
    print(f"GATE FAIL: {len(runs) - passed} of {len(runs)} runs failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
