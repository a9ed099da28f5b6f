#!/usr/bin/env python3
"""Run the sign-off bench on hand mutants of the ECO's patched copy, one copy per mutant."""

import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

VERDICT = re.compile(r"^(PASS|FAIL) +bench +")


def read_mutants(path):
    mutants = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not all(fields):
            sys.exit(f"eco_mutants: unparsed line {number} of {path}: {line!r}")
        name, text, replacement = fields
        mutants.append((name, text.replace("\\n", "\n"), replacement.replace("\\n", "\n")))
    if not mutants:
        sys.exit(f"eco_mutants: no mutant in {path}")
    return mutants


def make_copy(copy, folder, source, text, replacement):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(copy, folder, ignore=shutil.ignore_patterns("synth", "key"))
    # The copy's design description and file list name its files by the copy's own folder
    for listing in [folder / "design.json", *folder.glob("**/*.f")]:
        listing.write_text(listing.read_text().replace(f"{copy}/", f"{folder}/"))
    path = folder / source
    original = path.read_text()
    if original.count(text) != 1:
        sys.exit(f"eco_mutants: {text!r} occurs {original.count(text)} times in {path}, not once")
    path.write_text(original.replace(text, replacement))


def run_bench(config, folder, out, jobs):
    command = ["signoff", "run", config, "-D", f"copy={folder}", "--only", "bench", "-j", str(jobs),
               "--out", str(out)]
    with open(f"{out}.log", "w") as log:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    verdicts = [match.group(1) for match in map(VERDICT.match, result.stdout.splitlines()) if match]
    failed_runs = [line.strip().split(": ")[0].split("/", 1)[1] for line in result.stdout.splitlines()
                   if line.strip().startswith("fail run/")]
    if len(verdicts) != 1:
        return "ERROR", f"no verdict of the bench check (exit {result.returncode}), see {out}.log"
    if verdicts[0] == "FAIL" and result.returncode == 0:
        return "ERROR", f"bench FAIL with exit 0, see {out}.log"
    return ("caught" if verdicts[0] == "FAIL" else "survived"), " ".join(failed_runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="the patched copy, as make eco-copy writes it")
    parser.add_argument("--config", required=True, help="the ECO's sign-off configuration")
    parser.add_argument("--mutants", required=True, help="list of the hand mutants")
    parser.add_argument("--source", default="rtl/gpm_host.sv", help="file of the copy that the mutants change")
    parser.add_argument("--out", required=True)
    parser.add_argument("--parallel", type=int, default=4, help="mutants run side by side")
    parser.add_argument("--jobs", type=int, default=3, help="bench runs of each mutant side by side")
    args = parser.parse_args()

    mutants = read_mutants(args.mutants)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text, replacement in mutants:
        make_copy(Path(args.copy), out / name, args.source, text, replacement)
    with ThreadPoolExecutor(args.parallel) as pool:
        results = list(pool.map(lambda mutant: run_bench(args.config, out / mutant[0], out / f"signoff-{mutant[0]}",
                                                         args.jobs), mutants))
    lines = []
    for (name, _, _), (status, detail) in zip(mutants, results):
        lines.append(f"{name:<18} {status:<9} {detail}")
    caught = sum(status == "caught" for status, _ in results)
    errors = sum(status == "ERROR" for status, _ in results)
    lines.append(f"{caught} of {len(mutants)} caught, {len(mutants) - caught - errors} survived, {errors} not run")
    (out / "mutants.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"eco_mutants: {line}")
    return 0 if caught == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
