#!/usr/bin/env python3
"""Register depth from the prediction buffer to the region sums."""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys
from pathlib import Path

LIMIT = 9
WORD = 16
ACCUMULATORS = ["u_region_path.*u_split.sum*", "u_region_path.*.total_sum*"]
PLATFORM_LIBS = ["platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*",
                 "platforms/asap7/lib/NLDM/fakeram_256x128.lib",
                 "platforms/asap7/lib/NLDM/fakeram7_256x32.lib",
                 "platforms/asap7/lib/NLDM/fakeram7_64x256.lib"]

LIBERTY_GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*)\s*;")
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"assign\s+(.*?)\s*=\s*(.*?)\s*;", re.S)
SIGNAL = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+")
SUPPLY_PINS = {"VDD", "VSS"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.flop = False
        self.clocked = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def is_buffer(self):
        """True for a single-input buffer or inverter."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")

    def is_stage(self):
        return self.sequential or self.clocked


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt").read()
    return Path(path).read_text()


def liberty_paths(patterns):
    """Expand Liberty patterns, by default the platform's slow corner."""
    if not patterns:
        home = os.environ.get("FLOW_HOME")
        if not home:
            raise SystemExit("error: give --liberty or set FLOW_HOME")
        patterns = [os.path.join(home, pattern) for pattern in PLATFORM_LIBS]
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise SystemExit(f"error: no Liberty file matches {pattern}")
        paths.extend(found)
    return paths


def read_liberty(paths):
    """Pin directions, output functions and sequential flags of every cell."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        for line in open_text(path).splitlines():
            if "{" in line:
                match = LIBERTY_GROUP.search(line)
                group = match.group(1) if match else "?"
                name = match.group(2).strip().strip('"') if match else ""
                if group == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif group in ("pin", "bus") and cell and stack[-1:] == ["cell"]:
                    pin = name
                elif group in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell:
                    cell.sequential = True
                    cell.flop = cell.flop or group in ("ff", "ff_bank")
                stack.append(group)
            elif ":" in line and cell:
                match = LIBERTY_ATTRIBUTE.search(line)
                if match:
                    key, value = match.group(1), match.group(2).strip().strip('"')
                    if key == "clock_gating_integrated_cell":
                        cell.sequential = True
                    elif pin and stack[-1:] in (["pin"], ["bus"]):
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clocked = True
            for _ in range(line.count("}")):
                if not stack:
                    break
                group = stack.pop()
                if group == "cell":
                    cell = None
                elif group in ("pin", "bus") and stack[-1:] == ["cell"]:
                    pin = None
    if not cells:
        raise SystemExit("error: no cell found in the Liberty files")
    return cells


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


def read_verilog(path):
    """Instances of a flat netlist as {name: (master, {pin: [nets]})}, with assigned nets joined."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise SystemExit(f"error: {path} holds {len(modules)} modules, and a flat netlist has one")
    body = modules[0]
    header_end = body.index(";")

    # Join nets that assign statements tie together
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in ASSIGN.findall(body):
        left_nets = [unescape(net) for net in SIGNAL.findall(left)]
        right_nets = [unescape(net) for net in SIGNAL.findall(right)]
        for left_net, right_net in zip(left_nets, right_nets):
            if "'" not in right_net:
                alias[root(left_net)] = root(right_net)
    body = ASSIGN.sub("", body)

    # Collect instances and their connections
    instances = {}
    for statement in body[header_end + 1:].split(";"):
        match = INSTANCE.match(statement.strip() + ";")
        if not match:
            continue
        master, name, connections = match.groups()
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(connections):
            pins[pin] = [root(unescape(net)) for net in SIGNAL.findall(nets) if "'" not in net]
        instances[unescape(name)] = (unescape(master), pins)
    if not instances:
        raise SystemExit(f"error: no instance found in {path}")
    return instances


def read_outputs(path):
    """Bit names of a netlist's output ports."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    bits = set()
    for width, names in re.findall(r"\boutput\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = unescape(name)
            if not width:
                bits.add(name)
                continue
            high, low = (int(bound) for bound in re.findall(r"\d+", width))
            bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    return bits


def lanes_from_package(path):
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)", Path(path).read_text())
    if not match:
        raise SystemExit(f"error: no LANES in {path}")
    return int(match.group(1))


def word_of(register):
    """Name of the register word that holds a bit, without its trailing indexes."""
    name = register.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def register_graph(instances, cells, banks):
    """Edges between registers along data inputs, from the bank outputs through logic."""
    loads = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None and not pins:
            continue
        if cell is None:
            raise SystemExit(f"error: no Liberty view for {master} ({name})")
        for pin, nets in pins.items():
            direction = cell.pins.get(pin)
            if direction is None and pin in SUPPLY_PINS:
                continue
            if direction is None:
                raise SystemExit(f"error: {master} has no pin {pin} ({name})")
            for net in nets:
                if direction == "output":
                    drivers.setdefault(net, []).append(name)
                else:
                    loads.setdefault(net, []).append((name, pin))

    # Walk forward through logic from each register or bank
    def reached(start):
        master, pins = instances[start]
        cell = cells[master]
        nets = [net for pin in cell.outputs() for net in pins.get(pin, [])]
        if start in banks:
            nets = pins.get("rd_out", [])
        seen = set(nets)
        found = set()
        while nets:
            net = nets.pop()
            for name, pin in loads.get(net, []):
                load_cell = cells[instances[name][0]]
                if load_cell.is_stage():
                    if load_cell.sequential and pin == "D":
                        found.add(name)
                    continue
                for output in load_cell.outputs():
                    for next_net in instances[name][1].get(output, []):
                        if next_net not in seen:
                            seen.add(next_net)
                            nets.append(next_net)
        return found

    return reached


def deepest(banks, accumulators, reached):
    """Longest chain of register words from the banks to an accumulator, and the accumulators reached."""
    edges = {}
    pending = list(banks)
    known = set(banks)
    while pending:
        register = pending.pop()
        targets = set() if register in accumulators else reached(register)
        edges[register] = targets
        for target in targets - known:
            known.add(target)
            pending.append(target)

    # Join the bits of each register word. A hop inside one word, such as the
    # lane shift of the held differences, is the lane sequencing and is added
    # separately, so it counts as no stage here.
    word_edges = {}
    for register, targets in edges.items():
        word = word_of(register)
        word_edges.setdefault(word, set()).update(word_of(target) for target in targets)
        word_edges[word].discard(word)
    ends = {word_of(register) for register in accumulators}

    # Keep the words that reach an accumulator
    useful = ends & set(word_edges)
    changed = True
    while changed:
        changed = False
        for word, targets in word_edges.items():
            if word not in useful and targets & useful:
                useful.add(word)
                changed = True

    # Count stages along the longest path, refusing loops
    depth = {}
    following = {}
    state = {}

    def visit(word):
        if state.get(word) == "done":
            return depth[word]
        if state.get(word) == "open":
            raise SystemExit(f"error: a register loop between the buffer and the sums passes {word}")
        state[word] = "open"
        best = 0
        for target in sorted(word_edges.get(word, set()) & useful):
            stages = 1 if target in ends else 1 + visit(target)
            if stages > best:
                best = stages
                following[word] = target
        state[word] = "done"
        depth[word] = best
        return best

    # Follow the longest chain from the deepest bank
    sys.setrecursionlimit(100000)
    start = max(banks, key=visit)
    chain = [start]
    while chain[-1] in following:
        chain.append(following[chain[-1]])
    return depth[start], chain, known & accumulators


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("--liberty", nargs="+", help="Liberty files or patterns (default: the platform's SS views)")
    parser.add_argument("--banks", default="*pred*", help="prediction bank macros (default: %(default)s)")
    parser.add_argument("--accumulators", nargs="+", default=ACCUMULATORS,
                        help="accumulator register patterns (default: %(default)s)")
    parser.add_argument("--words", type=int, default=65, help="accumulator words (default: %(default)s)")
    parser.add_argument("--lanes", type=int, help="lane count (default: LANES of --package)")
    parser.add_argument("--package", default="rtl/gpm_pkg.sv")
    parser.add_argument("--limit", type=int, default=LIMIT)
    args = parser.parse_args()

    lanes = args.lanes or lanes_from_package(args.package)
    if lanes <= 0 or WORD % lanes:
        raise SystemExit(f"error: {lanes} lanes don't divide a {WORD}-sample word")

    print(f"reading Liberty")
    cells = read_liberty(liberty_paths(args.liberty))
    print(f"reading {args.netlist}")
    instances = read_verilog(args.netlist)

    # Find the prediction banks and the accumulators
    banks = [name for name, (master, _) in instances.items()
             if fnmatch.fnmatchcase(name, args.banks) and "rd_out" in cells.get(master, Cell("")).pins]
    accumulators = {name for name, (master, _) in instances.items()
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.accumulators)
                    and cells.get(master, Cell("")).sequential}
    words = {word_of(name) for name in accumulators}
    print(f"prediction bank macros: {len(banks)}")
    print(f"accumulator bits: {len(accumulators)} in {len(words)} words")
    if not banks:
        print(f"FAIL no macro with rd_out matches {args.banks}")
        return 1
    if len(words) != args.words:
        print(f"FAIL expected {args.words} accumulator words matching {' '.join(args.accumulators)}")
        return 1

    # Measure the longest chain of registers
    stages, chain, reached = deepest(banks, accumulators, register_graph(instances, cells, set(banks)))
    missed = accumulators - reached
    if missed:
        print(f"FAIL {len(missed)} accumulator bits are not reached from the buffer, such as {sorted(missed)[0]}")
        return 1
    print("longest chain:")
    for word in chain:
        print(f"  {word}")
    sequencing = WORD // lanes - 1
    figure = stages + sequencing
    print(f"register stages from the buffer to the sums: {stages}")
    print(f"lane sequencing at {lanes} lanes: {sequencing}")
    print(f"depth {figure} edges, limit {args.limit}")
    if figure > args.limit:
        print("FAIL depth over the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
