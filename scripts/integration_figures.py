"""Tables of the integration guide, printed from the build and the sign-off run."""

import argparse
import fnmatch
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ["SS", "FF"]
SCENES = {"func_slow": ("func", "SS"), "func_fast": ("func", "FF"), "scan_slow": ("scan", "SS"),
          "scan_fast": ("scan", "FF")}
AHB = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hready", "hwdata",
       "hrdata", "hreadyout", "hresp"]

# Port groups of the pin table
PIN_GROUPS = [
    ("Source stream", ["src_valid", "src_ready", "src_data"]),
    ("Prediction stream", ["pred_valid", "pred_ready", "pred_data"]),
    ("Result", ["res_valid", "res_ready", "res_split", "res_pair", "res_cost"]),
    ("AHB-Lite", AHB),
    ("hclk", ["hclk"]),
    ("hresetn", ["hresetn"]),
    ("core_clk", ["core_clk"]),
    ("core_rst_n", ["core_rst_n"]),
    ("scan_in", ["scan_in"]),
    ("scan_out", ["scan_out"]),
    ("test_mode", ["test_mode"]),
    ("scan_en", ["scan_en"]),
]

# Interfaces of the margin tables
INTERFACES = [
    ("Source stream", ["src_valid", "src_ready", "src_data"]),
    ("Prediction stream", ["pred_valid", "pred_ready", "pred_data"]),
    ("Result", ["res_valid", "res_ready", "res_split", "res_pair", "res_cost"]),
    ("AHB-Lite", AHB + ["hresetn"]),
    ("Scan chains", ["scan_in", "scan_out"]),
    ("Core reset", ["core_rst_n"]),
]


def progress(text):
    print(f"figures: {text}", file=sys.stderr, flush=True)


def base_name(port):
    return port.split("[")[0]


def group_of(port, groups):
    for name, bases in groups:
        if base_name(port) in bases:
            return name
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(caption, header, rows):
    """An rst simple table under a table directive."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", rule]
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def compress(ports):
    """Port bits as buses with ranges: hwdata[31:4]."""
    buses = {}
    for port in ports:
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(port, [])
    names = []
    for base, bits in sorted(buses.items()):
        bits.sort(reverse=True)
        runs = []
        for bit in bits:
            if runs and runs[-1][1] == bit + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        names.extend(f"{base}[{high}:{low}]" if high != low else f"{base}[{high}]" for high, low in runs)
        if not bits:
            names.append(base)
    return names


def read_pins(def_path):
    """Die size and every pin of the DEF: {name: (layer, x, y, rectangle)}."""
    die = None
    pins = {}
    current = None
    with open(def_path) as file:
        in_pins = False
        for line in file:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000, numbers[3] / 1000)
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s+- (\S+) ", line)
                if match:
                    current = {"name": match.group(1), "shapes": []}
                    pins[current["name"]] = current
                match = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and current:
                    current["shapes"].append((match.group(1), *[int(value) for value in match.groups()[1:]]))
                match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and current:
                    current["origin"] = (int(match.group(2)), int(match.group(3)))
    return die, pins


def pin_sides(die, pins):
    """{name: (edge, layer, position along the edge, half width)} of the signal pins."""
    width, height = die
    sides = {}
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        x = (pin["origin"][0] + (x1 + x2) / 2) / 1000
        y = (pin["origin"][1] + (y1 + y2) / 2) / 1000
        if x < 0.5:
            sides[name] = ("west", layer, y, (y2 - y1) / 2000)
        elif x > width - 0.5:
            sides[name] = ("east", layer, y, (y2 - y1) / 2000)
        elif y < 0.5:
            sides[name] = ("south", layer, x, (x2 - x1) / 2000)
        else:
            sides[name] = ("north", layer, x, (x2 - x1) / 2000)
    return sides


def clusters(entries, gap=20.0):
    """Runs of pins along an edge, split where they lie more than gap um apart."""
    entries = sorted(entries)
    runs = []
    for position, half in entries:
        if runs and position - runs[-1][1] <= gap:
            runs[-1][1] = position
            runs[-1][2] += 1
        else:
            runs.append([position, position, 1, half])
    return [f"{low - half:.3f} to {high + half:.3f} ({count})" for low, high, count, half in runs]


def straps(pins):
    """M9 supply straps of each net: (count, width, pitch, first centre, last centre, extents)."""
    found = {}
    for net in ("VDD", "VSS"):
        shapes = [shape for shape in pins[net]["shapes"] if shape[0] == "M9"]
        origin_x, origin_y = pins[net]["origin"]
        centres = sorted((origin_x + (x1 + x2) / 2) / 1000 for _, x1, _, x2, _ in shapes)
        widths = {(x2 - x1) / 1000 for _, x1, _, x2, _ in shapes}
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(widths) != 1 or len(pitches) != 1:
            raise SystemExit(f"figures: FAIL the {net} straps are not one even set")
        spans = {}
        for _, _, y1, _, y2 in shapes:
            span = f"{(origin_y + y1) / 1000:.3f} to {(origin_y + y2) / 1000:.3f}"
            spans[span] = spans.get(span, 0) + 1
        extent = ", ".join(f"{span} ({count})" for span, count in sorted(spans.items(), key=lambda item: -item[1]))
        found[net] = (len(centres), widths.pop(), pitches.pop(), centres[0], centres[-1], extent)
    return found


def read_clock_report(path):
    """{(scene, clock): (earliest, latest)} of the rise edge."""
    found = {}
    heading = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^== scene (\S+) clock (\S+)$", line)
        if match:
            heading = (match.group(1), match.group(2))
            continue
        match = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", line)
        if match and heading and heading not in found:
            found[heading] = (float(match.group(1)), float(match.group(2)))
    return found


def read_liberty(path):
    """Pins of a timing model with their timing groups: {pin: [(type, related, first values, template)]}."""
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        index = re.search(r'index_1\("([^"]+)"\)', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\("([^"]+)"\) \{', text)]
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        groups = []
        for group in re.finditer(r"timing\(\) \{(.*?)\n      \}", text[start:end], re.S):
            body = group.group(1)
            kind = re.search(r"timing_type : (\w+)", body).group(1)
            related = re.search(r'related_pin : "([^"]+)"', body)
            values = re.search(r'(\w+)\((\w+)\) \{\s*values\("([^"]+)"', body)
            groups.append((kind, related.group(1) if related else None,
                           [float(value) for value in values.group(3).split(",")] if values else [],
                           values.group(2) if values else None))
        pins[name] = groups
    return pins, templates


def at_slew(values, template, templates, slew):
    """A table's value at the given input slew, interpolated on index_1."""
    index = templates.get(template)
    if not index or len(index) != len(values):
        return values[0]
    for number in range(len(index) - 1):
        if index[number] <= slew <= index[number + 1]:
            share = (slew - index[number]) / (index[number + 1] - index[number])
            return values[number] + share * (values[number + 1] - values[number])
    return values[-1]


def port_budgets(config, limits):
    """[[timing.port]] entries of the configuration and the limits."""
    entries = []
    for document in (limits, config):
        for entry in document.get("timing", {}).get("port", []):
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            entries.append((names, entry.get("modes", []), entry.get("input_ns"), entry.get("output_ns")))
    return entries


def budget(entries, ports, mode, direction):
    """Largest external delay of the first entry that names one of the ports in this mode."""
    for names, modes, input_ns, output_ns in entries:
        if mode not in modes:
            continue
        span = input_ns if direction == "in" else output_ns
        if span and any(fnmatch.fnmatch(port, pattern) for port in ports for pattern in names):
            if span[0] != 0:
                raise SystemExit(f"figures: FAIL a minimum budget of {names} is not 0")
            return f"{span[1]:g}"
    return "not budgeted"


def port_margins(path):
    """Worst setup and hold slack in ps of the paths that start or end at each interface."""
    worst = {}
    with open(path) as file:
        for line in file:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            kind, slack, end, start = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
            check = "setup" if kind in ("setup", "output setup", "recovery") else "hold"
            for pin, direction in ((start, "in"), (end, "out")):
                if "/" in pin:
                    continue
                interface = group_of(pin, INTERFACES)
                if interface is None:
                    continue
                key = (interface, direction, check)
                if key not in worst or slack < worst[key]:
                    worst[key] = slack
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run name for the captions, such as R05")
    parser.add_argument("--commit", required=True, help="commit of the run, for the captions")
    parser.add_argument("--build", default="build/gpm", help="build folder of the layout")
    parser.add_argument("--final", help="folder of the final database, by default BUILD/final")
    parser.add_argument("--views", help="folder of the timing models, by default BUILD/views")
    parser.add_argument("--signoff", default="build/signoff-full", help="output folder of the sign-off run")
    parser.add_argument("--shift-log", default="build/sim/shift/shift.log")
    parser.add_argument("--config", default="signoff/gpm.toml")
    parser.add_argument("--limits", default="signoff/gpm.limits.toml")
    args = parser.parse_args()

    build = Path(args.build)
    final = Path(args.final) if args.final else build / "final"
    views = Path(args.views) if args.views else build / "views"
    signoff = Path(args.signoff)
    run = f"run {args.run}, commit {args.commit}"
    out = []

    # Check that sign-off judged this build
    progress(f"reading {signoff / 'report.json'}")
    report = json.loads((signoff / "report.json").read_text())
    def_path = final / "gpm.def"
    recorded = report["inputs"].get(str(def_path))
    if recorded != sha256(def_path):
        print(f"figures: FAIL the sign-off run in {signoff} did not judge {def_path}", file=sys.stderr)
        return 1
    progress(f"sign-off verdict {report['verdict']} on {def_path}")
    figures = report["figures"]
    config = tomllib.loads(Path(args.config).read_text())

    # Add the project's own files that the configuration includes, the locked limits aside
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        if Path(name).resolve() == Path(args.limits).resolve():
            continue
        included = tomllib.loads(Path(name).read_text())
        config.setdefault("timing", {}).setdefault("port", []).extend(included.get("timing", {}).get("port", []))
    limits = tomllib.loads(Path(args.limits).read_text())

    # Count the SRAMs and their power from Liberty
    macro_liberty = 0.0
    macro_count = {}
    for line in (signoff / "power" / "instances.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[1] in limits["power"]["macro_mw"]:
            macro_liberty += float(fields[5]) * 1000
            macro_count[fields[1]] = macro_count.get(fields[1], 0) + 1

    # Outline
    progress(f"reading the pins of {def_path}")
    die, pins = read_pins(def_path)
    margin_x = (figures["die_width_um"] - figures["core_width_um"]) / 2
    margin_y = (figures["die_height_um"] - figures["core_height_um"]) / 2
    keepout = float(re.search(r"set keepout_size ([\d.]+)",
                              Path("flow/settings.tcl").read_text()).group(1))
    out.append(table(f"Outline ({run})", ["Figure", "Value"], [
        ["Die", f"{die[0]:.2f} x {die[1]:.2f} um, origin at its south-west corner"],
        ["Core", f"{figures['core_width_um']:.2f} x {figures['core_height_um']:.2f} um, "
                 f"from ({margin_x:.2f}, {margin_y:.2f})"],
        ["Keep-out", f"{keepout:.2f} x {keepout:.2f} um, x {die[0] - keepout:.2f} to {die[0]:.2f}, "
                     f"y {die[1] - keepout:.2f} to {die[1]:.2f}"],
        ["Standard cells", f"{figures['placed_cells']:,} placed, {figures['cell_area_um2']:,.0f} um2"],
        ["SRAM macros", f"{sum(macro_count.values())}, {figures['macro_area_um2']:,.0f} um2"],
    ]))

    # Pins by interface
    sides = pin_sides(die, pins)
    rows = []
    for name, bases in PIN_GROUPS:
        members = [port for port in sides if base_name(port) in bases]
        edges = {sides[port][0] for port in members}
        layers = {sides[port][1] for port in members}
        if len(edges) != 1 or len(layers) != 1:
            print(f"figures: FAIL {name} lies on {sorted(edges)}, {sorted(layers)}", file=sys.stderr)
            return 1
        along = "y" if edges == {"west"} or edges == {"east"} else "x"
        runs = clusters([(sides[port][2], sides[port][3]) for port in members])
        rows.append([name, edges.pop(), layers.pop(), len(members), f"{along} " + ", ".join(runs)])
    other = [port for port in sides if group_of(port, PIN_GROUPS) is None]
    if other:
        print(f"figures: FAIL pins in no group: {other}", file=sys.stderr)
        return 1
    out.append(table(f"Signal pins ({run})", ["Ports", "Edge", "Layer", "Pins", "Extent along the edge, um (pins)"],
                     rows))

    # West edge, south to north
    west = sorted((sides[port][2], port) for port in sides if sides[port][0] == "west")
    out.append(table(f"Pins on the west edge from south to north ({run})", ["Order", "y (um)", "Port"],
                     [[number + 1, f"{y:.3f}", port] for number, (y, port) in enumerate(west)]))

    # Supply straps
    found = straps(pins)
    rows = []
    for net, (count, width, pitch, first, last, extent) in found.items():
        rows.append([net, "M9", count, f"{width:.2f}", f"{pitch:.2f}", f"{first:.2f}", f"{last:.2f}", extent])
    out.append(table(f"Supply pins ({run})", ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)",
                                               "First centre x (um)", "Last centre x (um)", "y, um (straps)"], rows))

    # Static drop against the limit of block and chip
    progress(f"reading {signoff / 'ir'}")
    limit_pct = limits["limits"]["ir_drop_pct"]
    rows = []
    volts = None
    for net in ("VDD", "VSS"):
        log = (signoff / "ir" / f"{net}.log").read_text()
        volts = volts or float(re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)", log).group(1))
        drop = float(re.search(r"Worstcase IR drop\s*:\s*([\d.eE+-]+)", log).group(1)) * 1000
        power = float(re.search(r"Total power\s*:\s*([\d.eE+-]+)", log).group(1)) * 1000
        allowed = volts * limit_pct / 100 * 1000
        rows.append([net, f"{volts:.2f}", f"{power:.1f}", f"{drop:.2f} ({drop / volts / 10:.2f}%)",
                     f"{allowed:.2f} ({limit_pct:g}%)",
                     f"{allowed - drop:.2f} ({(allowed - drop) / volts / 10:.2f}%)"])
    out.append(table(f"Static drop at SS ({run})", ["Rail", "Supply (V)", "Power (mW)", "Block drop, mV",
                                                     "Limit, mV", "Left for the chip, mV"], rows))

    # Power by group
    progress(f"reading {signoff / 'power'}")
    total = figures["power_mw"]
    groups = [("Clock tree", figures["clock_power_mw"]), ("Registers", figures["sequential_power_mw"]),
              ("Logic", figures["combinational_power_mw"]), ("SRAMs", figures["macro_power_mw"])]
    rows = [[name, f"{value:.2f}", f"{value / total * 100:.1f}%"] for name, value in groups]
    stated = sum(limits["power"]["macro_mw"][master] * count for master, count in macro_count.items())
    if abs(macro_liberty + stated - figures["macro_power_mw"]) < 0.01:
        rows.append(["SRAMs, of which typical Liberty power", f"{macro_liberty:.2f}", ""])
        rows.append(["SRAMs, of which stated power", f"{stated:.2f}", ""])
    rows.append(["Total", f"{total:.2f}", "100%"])
    workload = figures.get("workload_ns", 0)
    out.append(table(f"Power on the workload run, func mode, SS, {workload:,.0f} ns ({run})",
                     ["Group", "mW", "Share"], rows))

    # Clock arrival at the registers and SRAMs
    clock_report = final / "clock.rpt"
    progress(f"reading {clock_report}")
    latencies = read_clock_report(clock_report)
    rows = []
    ordered = sorted(latencies.items(), key=lambda item: (item[0][1], SCENES[item[0][0]][0],
                                                          CORNERS.index(SCENES[item[0][0]][1])))
    for (scene, clock), (earliest, latest) in ordered:
        mode, corner = SCENES[scene]
        rows.append([clock, mode, corner, f"{earliest:.1f}", f"{latest:.1f}", f"{latest - earliest:.1f}"])
    out.append(table(f"Clock arrival at the registers and SRAM clock pins ({run})",
                     ["Clock", "Mode", "Corner", "Earliest (ps)", "Latest (ps)", "Spread (ps)"], rows))

    # Timing models
    rows = []
    model_rows = []
    unarced = None
    for corner in CORNERS:
        path = views / f"gpm_{corner}.lib"
        progress(f"reading {path}")
        model, templates = read_liberty(path)
        counts = {}
        for groups_of_pin in model.values():
            for kind, _, _, _ in groups_of_pin:
                counts[kind] = counts.get(kind, 0) + 1
        model_rows.append([corner, counts.get("setup_rising", 0), counts.get("hold_rising", 0),
                           counts.get("rising_edge", 0), counts.get("minimum_period", 0),
                           counts.get("min_pulse_width", 0)])
        for clock in ("core_clk", "hclk"):
            tree = {kind: at_slew(values, template, templates, 20.0)
                    for kind, _, values, template in model.get(clock, []) if kind.endswith("clock_tree_path")}
            period = [values[0] for kind, _, values, _ in model.get(clock, []) if kind == "minimum_period"]
            rows.append([clock, corner, f"{tree.get('min_clock_tree_path', 0):.1f}",
                         f"{tree.get('max_clock_tree_path', 0):.1f}", f"{period[0]:.1f}" if period else "none"])
        bare = sorted(name for name, groups_of_pin in model.items() if not groups_of_pin)
        if unarced is not None and bare != unarced:
            print("figures: FAIL the corners' models have arcs on different pins", file=sys.stderr)
            return 1
        unarced = bare
    out.append(table(f"Arcs of the timing models ({run})", ["Corner", "Setup checks", "Hold checks",
                                                            "Clock to output", "Minimum period",
                                                            "Pulse width"], model_rows))
    out.append(table(f"Clocks in the timing models, at 20 ps input slew ({run})",
                     ["Clock", "Corner", "Insertion min (ps)", "Insertion max (ps)", "Minimum period (ps)"],
                     rows))
    out.append(f"These inputs have no arcs ({run}): {', '.join(compress(unarced))}.\n")

    # Port margins of each mode
    entries = port_budgets(config, limits)
    for mode in ("func", "scan"):
        worst = {}
        for corner in CORNERS:
            path = signoff / "timing" / mode / corner / "sta.tsv"
            progress(f"reading {path}")
            worst[corner] = port_margins(path)
        rows = []
        for interface, bases in INTERFACES:
            for direction in ("in", "out"):
                keys = [(interface, direction, check) for check in ("setup", "hold")]
                if not any(key in worst[corner] for key in keys for corner in CORNERS):
                    continue
                budget_text = budget(entries, bases, mode, direction)
                cells = []
                for check in ("setup", "hold"):
                    for corner in CORNERS:
                        value = worst[corner].get((interface, direction, check))
                        cells.append(f"{value:+.1f}" if value is not None else "none")
                rows.append([interface, direction, budget_text, *cells])
        out.append(table(f"Port margins in {mode} mode, in ps ({run})",
                         ["Interface", "Dir", "Budget (ns)", "Setup SS", "Setup FF", "Hold SS", "Hold FF"], rows))

    # Scan chains
    chains_path = final / "scan_chains.txt"
    progress(f"reading {chains_path} and {args.shift_log}")
    lengths = {int(match.group(1)): int(match.group(2))
               for match in re.finditer(r"^chain (\d+) length (\d+)", chains_path.read_text(), re.M)}
    # Take the shift result only if it ran on this build's netlist
    shift_log = Path(args.shift_log)
    netlist = final / "gpm.v"
    file_list = shift_log.parent / "files.f"
    shift = ""
    if shift_log.is_file() and file_list.is_file() and str(netlist) in file_list.read_text().split() \
            and shift_log.stat().st_mtime > netlist.stat().st_mtime:
        shift = shift_log.read_text()
    else:
        progress(f"{shift_log} is not a shift simulation of {netlist}")
    checked = {int(match.group(1)): match.group(2)
               for match in re.finditer(r"^chain (\d+): length \d+, [\w ]+, (\d+) bits checked", shift, re.M)}
    rows = []
    for chain in sorted(lengths):
        length = lengths[chain]
        rows.append([chain, length, "inverting" if length % 2 else "not inverting",
                     f"{sides[f'scan_in[{chain}]'][2]:.3f}", f"{sides[f'scan_out[{chain}]'][2]:.3f}",
                     f"passed, {checked[chain]} bits" if chain in checked else "not run or failed"])
    verdict = "SHIFT PASS" if "SHIFT PASS" in shift else "no pass"
    out.append(table(f"Scan chains, shift simulation {verdict} ({run})",
                     ["Chain", "Flops", "scan_out against scan_in", "scan_in x (um)", "scan_out x (um)",
                      "Shift simulation"], rows))

    print("\n".join(out))
    progress(f"{len(out)} tables printed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
