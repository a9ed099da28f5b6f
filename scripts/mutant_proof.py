#!/usr/bin/env python3
"""Sequential proofs of the flag's hand mutants"""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_mutants import read_mutants  # noqa: E402

HOST = "gpm_host"
HOST_SOURCE = "rtl/gpm_host.sv"
HOST_FILES = ["rtl/gpm_pkg.sv", "rtl/gpm_sync2.sv", HOST_SOURCE]
INPUTS = ["bus_rst_n", "core_rst_n", "hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata",
          "core_busy", "desc_ack"]
OUTPUTS = ["hrdata", "hreadyout", "hresp", "desc_req", "desc_data"]
WIDTHS = {"haddr": 12, "htrans": 2, "hsize": 3, "hwdata": 32, "hrdata": 32, "desc_data": 7}

# Search depth for a difference at the ports
# A flag set by an ERROR after the reset cycle holds from cycle 3, and a STATUS read shows it two cycles
# after its address phase, so a change of the flag's logic shows by cycle 5 or 6 where it shows at all.
# The search goes to cycle 11 to leave a margin. The verdict EQUIVALENT rests on the induction alone.
SEARCH_DEPTH = 12
PLAIN_DEPTH = 8
STEP_SECONDS = 300


def run(command, cwd, log, seconds=STEP_SECONDS, env=None):
    # Run in a session of its own, so that a timeout ends the tool and not only its shell
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, env=env,
                                   shell=isinstance(command, str), start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            status = "timeout"
    return status, time.time() - start


def host_files(copy):
    return [str(Path(copy).resolve() / name) for name in HOST_FILES]


def write_mutant(copy, folder, text, replacement):
    original = (Path(copy) / HOST_SOURCE).read_text()
    if original.count(text) != 1:
        sys.exit(f"mutant-proof: {text!r} occurs {original.count(text)} times in {copy}/{HOST_SOURCE}, not once")
    path = folder / "rtl" / Path(HOST_SOURCE).name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(original.replace(text, replacement))
    return path


def registers(files, folder):
    # List the host's registers by their hierarchical names
    script = f"read_slang {' '.join(files)} --top {HOST}; proc; flatten; write_json registers.json"
    status, _ = run(["yosys", "-q", "-p", script], folder, folder / "registers.log", env=open_env())
    if status != 0:
        sys.exit(f"mutant-proof: could not list the registers, see {folder}/registers.log")
    module = json.loads((folder / "registers.json").read_text())["modules"][HOST]
    ports = set(module["ports"])
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name in ports:
            continue
        for bit in net["bits"]:
            names.setdefault(bit, set()).add(name)
    found = set()
    for cell in module["cells"].values():
        if "dff" not in cell["type"]:
            continue
        candidates = set.intersection(*(names.get(bit, set()) for bit in cell["connections"]["Q"]))
        if not candidates:
            sys.exit(f"mutant-proof: a register of {HOST} has no name")
        found.add(min(candidates, key=len))
    return sorted(found)


def open_env():
    # Keep ABC's temporary files on a short path
    return dict(os.environ, TMPDIR="/tmp")


# Formal miter of the open tools

def miter_text(regs, invariant, protocol, spoil):
    ports = ["  input logic clk"]
    for name in INPUTS:
        width = WIDTHS.get(name, 1)
        ports.append(f"  input logic {f'[{width - 1}:0] ' if width > 1 else ''}{name}")
    lines = ["// Miter of the patched and mutated hosts", "", "module mutant_proof_miter (", ",\n".join(ports), ");",
             ""]
    for side in ("patched", "mutant"):
        for name in OUTPUTS:
            width = WIDTHS.get(name, 1)
            lines.append(f"  logic {f'[{width - 1}:0] ' if width > 1 else ''}{side}_{name};")
    lines.append("")
    connections = ", ".join(f".{name}" for name in ["clk"] + INPUTS)
    for side, module in (("patched", HOST), ("mutant", f"{HOST}_mutant")):
        outputs = ", ".join(f".{name}({side}_{name})" for name in OUTPUTS)
        lines += [f"  {module} {side} (", f"    {connections},", f"    {outputs}", "  );", ""]
    lines += [
        "  logic first = 1'b1;",
        "",
        "  always_ff @(posedge clk) begin",
        "    first <= 1'b0;",
        "  end",
        "",
        "  // Power up both copies alike, in bus reset",
        "  always_comb begin",
        "    if (first) begin",
        "      assume (!bus_rst_n);",
    ]
    lines += [f"      assume (patched.{reg} == mutant.{reg});" for reg in regs]
    lines += ["    end", "  end", ""]
    if protocol:
        lines += [
            "  // Hold hready low while this slave drives hreadyout low",
            "  always_comb begin",
            "    assume (patched_hreadyout || !hready);",
            "  end",
            "",
        ]
    lines += ["  // Compare the ports", "  always_comb begin"]
    lines += [f"    assert (patched_{name} == mutant_{name});" for name in OUTPUTS]
    lines += ["  end", ""]
    if invariant:
        # The response is idle, in one of the two ERROR cycles, or waiting on write data. Every register
        # but the flag agrees, and the flags differ only in the first ERROR cycle, whose edge sets both.
        lines += ["  // Strengthen the induction", "  always_comb begin", "    if (!first) begin"]
        if not spoil:
            lines += [
                "      assert (!(patched.bus_ready && patched.write_pending));",
                "      assert (patched.bus_ready || patched.bus_error != patched.write_pending);",
            ]
        lines += [f"      assert (patched.{reg} == mutant.{reg});" for reg in regs if reg != "error_seen"]
        lines += [
            "      assert (patched.error_seen == mutant.error_seen",
            "        || !patched.bus_ready && patched.bus_error && !patched.write_pending);",
            "    end",
            "  end",
            "",
        ]
    lines += ["endmodule", ""]
    return "\n".join(lines)


def formal_run(folder, name, files, mode, depth):
    sources = "\n".join(str(Path(path).resolve()) for path in files)
    reads = " ".join(Path(path).name for path in files)
    (folder / f"{name}.sby").write_text(
        f"[options]\nmode {mode}\ndepth {depth}\n\n[engines]\nsmtbmc yices\n\n[script]\n"
        f"read_slang {reads} --top mutant_proof_miter\nprep -top mutant_proof_miter\n\n[files]\n{sources}\n")
    status, seconds = run(["sby", "-f", f"{name}.sby"], folder, folder / f"{name}.log", env=open_env())
    text = (folder / f"{name}.log").read_text()
    step = re.search(r"failed assertion .* step (\d+)", text)
    return status, seconds, int(step.group(1)) if step else None, text


def read_trace(path):
    codes = {}
    scope = []
    values = {}
    steps = {}
    step = None
    for line in Path(path).read_text().splitlines() + ["#end"]:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope == ["mutant_proof_miter"]:
            codes[words[3]] = words[4]
        elif words[0].startswith("#") and step is not None:
            steps[step] = dict(values)
        elif words[0].startswith("b") and len(words) == 2:
            if words[1] == "t":
                step = int(words[0][1:], 2)
            elif words[1] in codes:
                values[codes[words[1]]] = int(words[0][1:], 2)
    return [steps[number] for number in sorted(steps)]


def write_trace(steps, path):
    header = ["cycle"] + INPUTS + [f"{side}_{name}" for name in ("hrdata", "hresp", "hreadyout")
                                   for side in ("patched", "mutant")]
    rows = [header]
    for cycle, values in enumerate(steps):
        rows.append([str(cycle)] + [format(values.get(name, 0), "x") for name in header[1:]])
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    Path(path).write_text("\n".join("  ".join(cell.rjust(width) for cell, width in zip(row, widths))
                                    for row in rows) + "\n")


def transfers(steps):
    # Describe each cycle's bus activity, with the response that the patched host gives it
    words = []
    for cycle, values in enumerate(steps):
        if not values.get("bus_rst_n", 1):
            words.append(f"{cycle}:reset")
        elif not values.get("patched_hreadyout"):
            words.append(f"{cycle}:{'ERROR' if values.get('patched_hresp') else 'wait'}")
        elif values.get("hsel") and values.get("hready") and values.get("htrans", 0) & 2:
            kind = "write" if values.get("hwrite") else "read"
            words.append(f"{cycle}:{kind} 0x{values.get('haddr', 0):03x} size {values.get('hsize', 0)}")
        else:
            words.append(f"{cycle}:idle")
    return ", ".join(words)


def formal(copy, folder, mutant_file, regs, protocol, spoil, induction_depth):
    # Rename the mutant's host so that both copies elaborate side by side
    folder.mkdir(parents=True, exist_ok=True)
    renamed = folder / f"{HOST}_mutant.sv"
    text = Path(mutant_file).read_text()
    renamed.write_text(re.sub(rf"^module {HOST}\b", f"module {HOST}_mutant", text, count=1, flags=re.M))
    files = host_files(copy)
    search_miter = folder / "search_miter.sv"
    search_miter.write_text(miter_text(regs, False, protocol, spoil))
    proof_miter = folder / "proof_miter.sv"
    proof_miter.write_text(miter_text(regs, True, protocol, spoil))

    # Search for a difference at the ports from reset
    status, seconds, step, text = formal_run(folder, "search", files + [renamed, search_miter], "bmc", SEARCH_DEPTH)
    total = seconds
    if status == 2 and step is not None:
        steps = read_trace(folder / "search" / "engine_0" / "trace.vcd")[:step + 1]
        write_trace(steps, folder / "trace.txt")
        shown = ", ".join(f"{name} 0x{steps[step].get('patched_' + name, 0):x} against 0x"
                          f"{steps[step].get('mutant_' + name, 0):x}" for name in OUTPUTS
                          if steps[step].get("patched_" + name) != steps[step].get("mutant_" + name))
        return {"verdict": "DIFFERENT", "cycle": step, "inputs": transfers(steps[:step]), "shown": shown,
                "seconds": total, "trace": str(folder / "trace.txt")}
    if status != 0:
        return {"verdict": "UNDECIDED", "why": f"search ended {status}, see {folder}/search.log", "seconds": total}

    # Prove the strengthened miter by induction
    for depth in range(1, induction_depth + 1):
        status, seconds, _, text = formal_run(folder, f"induction{depth}", files + [renamed, proof_miter], "prove",
                                              depth)
        total += seconds
        if status == 0:
            return {"verdict": "EQUIVALENT", "depth": depth, "seconds": total}
        if status == "timeout" or "DONE (ERROR" in text:
            break
    return {"verdict": "UNDECIDED", "why": f"induction did not close by depth {depth}, see {folder}", "seconds": total}


def plain_induction(copy, folder, mutant_file, regs):
    # Try induction on the ports alone, to show what the invariant adds
    renamed = folder / f"{HOST}_mutant.sv"
    miter = folder / "search_miter.sv"
    for depth in range(1, PLAIN_DEPTH + 1):
        status, _, _, _ = formal_run(folder, f"plain{depth}", host_files(copy) + [renamed, miter], "prove", depth)
        if status == 0:
            return depth
    return None


# Sequential check of the equivalence checker

def gate_view(files, top, out, folder):
    # Elaborate to the open tool's gate cells, unoptimized, with constant x made 0
    script = (f"read_slang {' '.join(files)} --top {top}; proc; flatten; techmap; setundef -zero; "
              f"opt_clean; write_verilog -noattr -noexpr {out}")
    status, _ = run(["yosys", "-q", "-p", script], folder, f"{out}.log", env=open_env())
    if status != 0:
        sys.exit(f"mutant-proof: gate view failed, see {out}.log")


def checker(args, folder, patched_files, mutant_files):
    folder = folder.resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    for side, files in (("patched", patched_files), ("mutant", mutant_files)):
        command = args.reference.replace("{top}", HOST).replace("{out}", str(inputs / f"{side}_ref.v"))
        command = command.replace("{files}", " ".join(files))
        status, _ = run(command, folder, folder / f"{side}_ref.log")
        if status != 0:
            sys.exit(f"mutant-proof: reference of {side} failed, see {folder}/{side}_ref.log")
        gate_view(files, HOST, inputs / f"{side}_gates.v", folder)
    results = {}
    seconds = 0.0
    for way, golden, candidate in (("forward", "patched", "mutant"), ("backward", "mutant", "patched")):
        job = args.job.replace("{golden}", f"'in/{golden}_ref.v'").replace("{candidate}", f"'in/{candidate}_gates.v'")
        job = job.replace("{boxes}", f"'in/{golden}_ref.v.boxes'").replace("{top}", HOST)
        job = job.replace("{report}", f"'{way}.json'").replace("{log}", f"'{way}_detail.log'")
        # Indent the list items, which make leaves flush where it joins continued lines
        lines = [line.strip() for line in job.split("|")]
        lines = [f"  {line}" if line.startswith("- ") else line for line in lines]
        (folder / f"{way}.yml").write_text("\n".join(lines) + "\n")
        status, elapsed = run(args.checker.replace("{job}", f"{way}.yml"), folder, folder / f"{way}.log")
        seconds += elapsed
        results[way] = {0: "equal", 1: "differ"}.get(status, f"no answer ({status})")
    return results, seconds


def decide(args, name, text, replacement, regs, out, spoil=False):
    folder = out / name
    mutant_file = write_mutant(args.copy, folder, text, replacement)
    mutant_files = host_files(args.copy)[:-1] + [str(mutant_file.resolve())]
    start = time.time()
    result = formal(args.copy, folder / "free", mutant_file, regs, False, spoil, args.induction_depth)
    protocol = formal(args.copy, folder / "ahb", mutant_file, regs, True, spoil, args.induction_depth)
    ways, seconds = checker(args, folder / "checker", host_files(args.copy), mutant_files)
    result["checker"] = ways
    result["checker_seconds"] = seconds
    result["protocol"] = protocol
    if result["verdict"] == "EQUIVALENT" and args.plain:
        result["plain"] = plain_induction(args.copy, folder / "free", mutant_file, regs)

    # Hold the two methods to one another
    agreed = {"EQUIVALENT": "equal", "DIFFERENT": "differ"}.get(result["verdict"])
    if agreed and set(ways.values()) != {agreed}:
        result["why"] = f"the checker gives {ways}, against {result['verdict']}"
        result["verdict"] = "UNDECIDED"
    result["total_seconds"] = time.time() - start
    return result


def describe(name, result):
    lines = []
    checked = ", ".join(f"{way} {state}" for way, state in result["checker"].items())
    times = f"{result['seconds']:.1f} s, checker {result['checker_seconds']:.1f} s"
    if result["verdict"] == "EQUIVALENT":
        lines.append(f"{name}: EQUIVALENT by induction (depth {result['depth']}), no input assumption, "
                     f"checker from reset {checked}, {times}")
        if "plain" in result:
            plain = result["plain"]
            closed = f"closes at depth {plain}" if plain else f"does not close by depth {PLAIN_DEPTH}"
            lines.append(f"{name}: induction on the ports alone {closed}")
    elif result["verdict"] == "DIFFERENT":
        lines.append(f"{name}: DIFFERENT at cycle {result['cycle']}, no input assumption, checker from reset "
                     f"{checked}, {times}")
        lines.append(f"{name}: cycles {result['inputs']}, then {result['shown']}")
        lines.append(f"{name}: trace {result['trace']}")
    else:
        lines.append(f"{name}: UNDECIDED, {result.get('why', '')}, checker from reset {checked}")
    protocol = result["protocol"]
    if protocol["verdict"] == "EQUIVALENT":
        lines.append(f"{name}: under the AHB-Lite assumption: EQUIVALENT by induction (depth {protocol['depth']}), "
                     f"{protocol['seconds']:.1f} s")
    elif protocol["verdict"] == "DIFFERENT":
        lines.append(f"{name}: under the AHB-Lite assumption: DIFFERENT at cycle {protocol['cycle']}")
    else:
        lines.append(f"{name}: under the AHB-Lite assumption: UNDECIDED, {protocol.get('why', '')}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="the patched copy, as make eco-copy writes it")
    parser.add_argument("--mutants", required=True, help="list of the hand mutants")
    parser.add_argument("--decide", nargs="*", default=[], help="mutants to decide")
    parser.add_argument("--different", nargs="*", default=[], help="mutants that must prove different")
    parser.add_argument("--equivalent", nargs="*", default=[], help="mutants that must prove equivalent")
    parser.add_argument("--reference", required=True, help="command that writes a reference: {top} {out} {files}")
    parser.add_argument("--checker", required=True, help="command of the equivalence checker: {job}")
    parser.add_argument("--job", required=True, help="job lines, separated by |: {golden} {candidate} {boxes} "
                                                     "{top} {report} {log}")
    parser.add_argument("--spoil-invariant", action="store_true",
                        help="leave the response states out of the invariant, which must then not close")
    parser.add_argument("--induction-depth", type=int, default=4, help="deepest induction tried")
    parser.add_argument("--plain", action="store_true", help="also try induction on the ports alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mutants = {name: (text, replacement) for name, text, replacement in read_mutants(args.mutants)}
    wanted = [(name, None) for name in args.decide] + [(name, "DIFFERENT") for name in args.different] + \
        [(name, "EQUIVALENT") for name in args.equivalent]
    unknown = [name for name, _ in wanted if name not in mutants]
    if unknown:
        sys.exit(f"mutant-proof: not in {args.mutants}: {' '.join(unknown)}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"mutant-proof: registers of {args.copy}/{HOST_SOURCE}", flush=True)
    regs = registers(host_files(args.copy), out)
    print(f"mutant-proof: {len(regs)} registers: {' '.join(regs)}", flush=True)

    failed = 0
    summary = []
    for name, expected in wanted:
        print(f"mutant-proof: {name}: proving", flush=True)
        result = decide(args, name, *mutants[name], regs, out, args.spoil_invariant)
        for line in describe(name, result):
            print(f"mutant-proof: {line}", flush=True)
            summary.append(line)
        if "UNDECIDED" in (result["verdict"], result["protocol"]["verdict"]):
            failed += 1
        elif expected and result["verdict"] != expected:
            print(f"mutant-proof: {name}: expected {expected}", flush=True)
            summary.append(f"{name}: expected {expected}")
            failed += 1
    (out / "verdicts.txt").write_text("\n".join(summary) + "\n")
    print(f"mutant-proof: {len(wanted) - failed} of {len(wanted)} decided as expected", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
