#!/usr/bin/env python3
"""Manifest of the hand-off folder."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"manifest: FAIL git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("files", nargs="+", help="file names in the folder, in the order to list them")
    parser.add_argument("--readback", nargs="*", default=[], help="logs of the view read-back, one a corner")
    parser.add_argument("--out", default="MANIFEST.txt", help="manifest file name in the folder")
    args = parser.parse_args()

    folder = Path(args.folder)
    print(f"manifest: {len(args.files)} files in {folder}")

    # Refuse a missing or empty file
    missing = [name for name in args.files if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    for name in missing:
        print(f"manifest: FAIL {folder / name} is missing or empty")
    if missing:
        return 1

    # Take the result line of each read-back
    readback_lines = []
    for log in args.readback:
        path = Path(log)
        lines = [line for line in path.read_text().splitlines() if line.startswith("readback:")] \
            if path.is_file() else []
        if not lines:
            print(f"manifest: FAIL no read-back result in {log}")
            return 1
        readback_lines.extend(lines)

    # Record the commit and whether the tree held changes
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    print(f"manifest: commit {commit}, working tree {'clean' if not changes else 'with changes'}")

    # Hash every file
    rows = []
    for name in args.files:
        path = folder / name
        size = path.stat().st_size
        print(f"manifest: {name} {size} bytes", flush=True)
        rows.append((name, size, sha256(path)))

    # Write the manifest
    width = max(len(name) for name, _, _ in rows)
    lines = ["gpm hand-off", "", f"commit          {commit}"]
    if changes:
        lines.append(f"working tree    {len(changes)} changed or untracked paths")
        lines.extend(f"                {change}" for change in changes)
    else:
        lines.append("working tree    clean")
    lines.append("")
    lines.append(f"{'file':{width}s}  {'bytes':>11s}  sha256")
    lines.extend(f"{name:{width}s}  {size:11d}  {digest}" for name, size, digest in rows)
    if readback_lines:
        lines.append("")
        lines.extend(readback_lines)
    out = folder / args.out
    out.write_text("\n".join(lines) + "\n")
    print(f"manifest: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
