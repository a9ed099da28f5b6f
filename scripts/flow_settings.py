"""Values of the layout settings file, read without Tcl."""

import re
from pathlib import Path

LINE = re.compile(r"^set\s+(\w+)\s+(.*?)\s*$")


def convert(word):
    try:
        return int(word)
    except ValueError:
        pass
    try:
        return float(word)
    except ValueError:
        return word


def read(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = LINE.match(line.strip())
        if not match or "$" in match.group(2):
            continue
        text = match.group(2)
        if text.startswith("{") and not text.endswith("}"):
            continue
        if text.startswith("{"):
            values[match.group(1)] = [convert(word) for word in text[1:-1].split()]
        else:
            values[match.group(1)] = convert(text)
    return values
