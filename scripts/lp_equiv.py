#!/usr/bin/env python3
"""Proof of the low-power revision's RTL against release 1.2's"""

import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path


def say(name, text):
    print(f"{name}: {text}", flush=True)


def run(command, cwd, log, seconds=None):
    # Start a session of its own, so that a timeout ends the tool and not only its shell
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, shell=True,
                                   start_new_session=True, env=dict(os.environ, TMPDIR="/tmp"))
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            status = "timeout"
    return status, time.time() - start


def sources(files_list):
    names = []
    for line in Path(files_list).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            names.append(str(Path(line).resolve()))
    return names


def patched_copy(name, files, patch, folder):
    # Copy the listed files into rtl/ and patch the copy
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    copied = []
    for source in files:
        target = folder / "rtl" / Path(source).name
        shutil.copy(source, target)
        copied.append(str(target))
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(folder), "-i",
                             str(Path(patch).resolve())], capture_output=True, text=True)
    if result.returncode != 0 or list(folder.rglob("*.rej")) or list(folder.rglob("*.orig")):
        print(result.stdout + result.stderr)
        sys.exit(f"{name}: {patch} does not apply to {folder}")
    say(name, f"{patch} applied to a copy in {folder}")
    return copied


def reference(name, args, side, files, out, target):
    command = args.reference.replace("{out}", str(target))
    command = command.replace("{findings}", str(out / f"{side}_findings.txt"))
    command = command.replace("{files}", " ".join(files))
    status, seconds = run(command, out, out / f"{side}_ref.log")
    if status != 0:
        sys.exit(f"{name}: reference of the {side} RTL failed, see {out}/{side}_ref.log")
    say(name, f"reference of the {side} RTL in {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="name in the progress lines")
    parser.add_argument("--golden", required=True, help="files list of release 1.2's RTL")
    parser.add_argument("--candidate", required=True, help="files list of the revision's RTL")
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of the SRAM macros")
    parser.add_argument("--patch", help="patch for patch -p1 on a copy of the revision's RTL")
    parser.add_argument("--libs", nargs="+", required=True, help="cell libraries of the check")
    parser.add_argument("--reference", required=True, help="command of the reference: {out} {findings} {files}")
    parser.add_argument("--gates", required=True, help="command of the gate view: {libs} {in} {out} {log}")
    parser.add_argument("--checker", required=True, help="command of the checker: {job}")
    parser.add_argument("--job", required=True, help="job file, with @LIBS@ for the libraries")
    parser.add_argument("--wall", type=float, required=True, help="seconds after which the checker is ended")
    parser.add_argument("--report", required=True)
    parser.add_argument("--verdict-key", required=True)
    parser.add_argument("--claim-key", required=True)
    parser.add_argument("--why-key", required=True)
    parser.add_argument("--proved", required=True, help="verdict of a proof of equality")
    parser.add_argument("--proved-exit", type=int, required=True)
    parser.add_argument("--differs", required=True, help="verdict of a difference found")
    parser.add_argument("--differs-exit", type=int, required=True)
    parser.add_argument("--expect", choices=["equal", "different"], default="equal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    name = args.name

    # Run in the real folder, with every input one folder below it
    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    (out / "in").mkdir(parents=True)

    models = [str(Path(model).resolve()) for model in args.models]
    golden = models + sources(args.golden)
    candidate = sources(args.candidate)
    if args.patch:
        candidate = patched_copy(name, candidate, args.patch, out / "copy")
    candidate = models + candidate

    # Write both references
    reference(name, args, "release", golden, out, out / "release_ref.v")
    reference(name, args, "revision", candidate, out, out / "revision_ref.v")
    shutil.copy(out / "release_ref.v.boxes", out / "in" / "release.v.boxes")

    # Lower both references to gate cells alike, since the checker takes word cells in the golden alone and
    # decides a difference only where the registers that are read pair one to one
    for side in ("release", "revision"):
        command = args.gates.replace("{libs}", " ".join(args.libs)).replace("{in}", str(out / f"{side}_ref.v"))
        command = command.replace("{out}", str(out / "in" / f"{side}.v"))
        command = command.replace("{log}", str(out / f"{side}_gates.log"))
        status, seconds = run(command, out, out / f"{side}_gates_run.log")
        if status != 0:
            sys.exit(f"{name}: gate view of the {side} RTL failed, see {out}/{side}_gates.log")
        say(name, f"gate view of the {side} RTL in {seconds:.0f} s")

    # Fill in the job and run the checker
    job = Path(args.job).read_text().replace("@LIBS@", ", ".join(f"'{lib}'" for lib in args.libs))
    (out / "job.yml").write_text(job)
    say(name, f"proving the revision's RTL against release 1.2's with {args.job}")
    status, seconds = run(args.checker.replace("{job}", "job.yml"), out, out / "run.log", args.wall)

    # Judge the verdict by both the exit code and the report
    report = out / args.report
    verdict = claim = why = None
    if report.is_file():
        try:
            data = json.loads(report.read_text())
            verdict = data.get(args.verdict_key)
            claim = data.get(args.claim_key)
            why = data.get(args.why_key)
        except json.JSONDecodeError:
            pass
    say(name, f"checker exit {status} after {seconds:.0f} s, verdict {verdict or 'missing'}")
    if claim:
        say(name, f"claim: {claim}")
    if why:
        say(name, f"why: {why}")
    proved = status == args.proved_exit and verdict == args.proved
    differs = status == args.differs_exit and verdict == args.differs
    if args.expect == "equal" and proved:
        say(name, "the revision's RTL is proved equal to release 1.2's")
        return 0
    if args.expect == "different" and differs:
        say(name, f"the checker finds the difference that {args.patch} makes, as it must")
        return 0
    wanted = "a proof of equality" if args.expect == "equal" else "a difference"
    say(name, f"FAILED: {wanted} was expected, see {out}/run.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
