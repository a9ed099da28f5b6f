#!/usr/bin/env python3
"""Stage key from the content of its inputs."""

import argparse
import hashlib
import sys
from pathlib import Path


def listed_files(path):
    files = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line and not line.startswith(("+", "-")):
            files.append(line)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key", help="key file to rewrite")
    parser.add_argument("inputs", nargs="*", help="files whose content counts")
    parser.add_argument("--list", action="append", default=[],
                        help="a file list whose files count too")
    parser.add_argument("--text", action="append", default=[],
                        help="a setting given on the command line")
    args = parser.parse_args()

    inputs = list(args.inputs)
    for path in args.list:
        inputs.append(path)
        inputs.extend(listed_files(path))

    # Hash names and contents in a fixed order
    lines = []
    for path in inputs:
        file = Path(path)
        if not file.is_file():
            print(f"stage_key: missing input {path}", file=sys.stderr)
            return 1
        lines.append(f"{hashlib.sha256(file.read_bytes()).hexdigest()}  {path}")
    for text in args.text:
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  text {text}")
    content = "\n".join(lines) + "\n"

    # Rewrite the key only when the hash changes, because make goes by dates
    key = Path(args.key)
    if key.is_file() and key.read_text() == content:
        return 0
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(content)
    print(f"stage_key: {key} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
