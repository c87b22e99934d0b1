#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

import clock_tree
from layout_pictures import NUMBERED, assign_units, read_layout

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCKS = ["core_clk", "rx_clk", "ring_clk"]
SUM_TOLERANCE = 0.005

# FLAT CELLS OF THE FLOW, BY NAME (first match wins)
CLASSES = [
    ("FILLER_", "fill"),
    ("clkbuf_", "clock tree"),
    ("clkload", "clock tree"),
    ("hold", "hold buffers"),
    ("rebuffer", "repair: setup rebuffering"),
    ("fanout", "repair: fanout"),
    ("load_slew", "repair: slew"),
    ("max_cap", "repair: capacitance"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("port_buffer_", "port buffers"),
    ("scan_in_buffer_", "scan port cells"),
    ("scan_out_buffer_", "scan port cells"),
    ("scan_out_gate_", "scan port cells"),
    ("sram_antenna_", "antenna diodes at the SRAMs"),
    ("ANTENNA_", "antenna diodes of the router"),
    ("spare_", "spares and their ties"),
]
FLAT_ORDER = list(dict.fromkeys(name for _, name in CLASSES)) + ["tie cells", "top level"]

# REASONS, AS THE FLOW NAMES ITS CELLS
REASONS = {
    "clock tree": "clock tree builder",
    "hold buffers": "hold repair",
    "repair: setup rebuffering": "setup repair, rebuffering",
    "repair: fanout": "fanout limit of 8",
    "repair: slew": "slew limits, the library's and the flow's",
    "repair: capacitance": "capacitance limit",
    "port buffers": "a buffer at each port",
    "scan port cells": "scan ports",
    "antenna diodes at the SRAMs": "diodes in front of the SRAM pins",
    "antenna diodes of the router": "antenna repair of the router",
    "spares and their ties": "spare cells",
    "numbered logic": "synthesis, or cloned and rebuilt by repairs",
    "named logic and registers": "synthesis",
}

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TRAILER = "foreach {objects setter}"


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS
def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"missing {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: figure {name} missing")
    return figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"missing {path}")
    instances = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != HEADER:
            fail(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            if fields[0] in instances:
                fail(f"{path}:{number}: {fields[0]} listed twice")
            instances[fields[0]] = {"cell": fields[1], "mw": values[3] * 1e3}
    return instances


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"missing {path}")
    activity = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        match = ACTIVITY.match(line)
        if match:
            try:
                rate, duty = float(match[2]), float(match[3])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
            activity[match[1].replace("\\", "")] = (rate, duty)
            continue
        # The file ends with the loop that applies the table; it is taken
        # as a whole block, only at the end and only with its braces closed.
        rest = "\n".join(lines[number - 1:])
        if line.startswith(TRAILER) and rest.count("{") == rest.count("}") and lines[-1].strip() == "}":
            break
        fail(f"{path}:{number}: unparsed line: {line[:120]}")
    else:
        fail(f"{path}: no closing loop, the file may be cut short")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def pin(activity, name, folder):
    if name not in activity:
        fail(f"{folder / 'activity' / 'activity.tcl'}: no activity for {name}")
    return activity[name]


# CLASSES AND UNITS
def class_of(name, cell):
    if "." in name or "$" in name:
        return None
    for prefix, label in CLASSES:
        if name.startswith(prefix):
            return label
    if NUMBERED.match(name):
        return "tie cells" if "_tie" in cell else None
    return "top level"


def kind_of(cell):
    base = re.sub(r"^sg13g2_", "", cell)
    for prefix, kind in (("buf_", "buffers"), ("inv_", "inverters"), ("dlygate", "delay cells"),
                         ("antennanp", "diodes"), ("sdf", "registers"), ("tie", "tie cells")):
        if base.startswith(prefix):
            return kind
    return "gates"


def census(instances):
    """Placed cells by class and kind, fill and SRAMs left out."""
    counts = collections.defaultdict(collections.Counter)
    for name, entry in instances.items():
        if name.startswith("FILLER_") or entry["cell"].startswith("RM_"):
            continue
        label = class_of(name, entry["cell"])
        if label in (None, "tie cells", "top level"):
            label = "numbered logic" if NUMBERED.match(name) else "named logic and registers"
        counts[label][kind_of(entry["cell"])] += 1
    return counts


def unit_label(unit):
    return re.sub(r"\[\d+\]$", "[*]", unit)


def register_group(name):
    if name.startswith("spare_"):
        return "spare flops"
    base = re.sub(r"\$_\w+$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


# TABLES
def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off folder of the base (report.json, power/, activity/, layout/)")
    parser.add_argument("--run", required=True, help="run name for the first line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--before", metavar="RUN=FOLDER", help="an earlier sign-off whose cells are counted beside")
    args = parser.parse_args()
    folder = Path(args.signoff)
    before_run, _, before_folder = (args.before or "").partition("=")
    if args.before and not before_folder:
        fail("--before wants RUN=FOLDER")

    figures = read_report(folder)
    instances = read_instances(folder)
    activity = read_activity(folder)
    def_path = folder / "layout" / "final.def"
    if not def_path.is_file():
        fail(f"missing {def_path}")
    for path in args.lef:
        if not Path(path).is_file():
            fail(f"missing {path}")

    # CROSS-CHECKS
    design = clock_tree.read_def(def_path)
    if set(design["cells"]) != set(instances):
        missing = sorted(set(design["cells"]) - set(instances))
        extra = sorted(set(instances) - set(design["cells"]))
        fail(f"instances.tsv lists {len(instances)} cells and the DEF {len(design['cells'])}: "
             f"{len(missing)} missing (such as {missing[:1]}), {len(extra)} not in the DEF")
    total = sum(entry["mw"] for entry in instances.values())
    if abs(total - figures["power_mw"]) > SUM_TOLERANCE * figures["power_mw"]:
        fail(f"instances add up to {total:.3f} mW, report.json has {figures['power_mw']:.3f} mW")

    # CLOCK TREES
    driver_of = {}
    trees = {}
    sinks = []
    for clock in CLOCKS:
        tree, _, found, _ = clock_tree.walk(design, clock)
        trees[clock] = tree
        for cell, entry in tree.items():
            driver_of[entry["net"]] = cell
        sinks += [(cell, kind, net, clock) for cell, kind, _, net in found]
    tree_cells = {cell: entry for tree in trees.values() for cell, entry in tree.items()}

    def gate_above(net):
        path = []
        while net in driver_of:
            cell = driver_of[net]
            if tree_cells[cell]["kind"] == "clock gate":
                return cell, path
            path.append(cell)
            net = tree_cells[cell]["input"]
        return None, path

    # UNITS
    layout = read_layout(str(def_path), args.lef)
    homes = assign_units(layout)
    units = collections.defaultdict(lambda: {"cells": 0, "registers": 0.0, "srams": 0.0, "other": 0.0, "numbered": 0.0})
    for name, entry in instances.items():
        label = class_of(name, entry["cell"])
        numbered = label is None and NUMBERED.match(name)
        if label is None:
            home = homes.get(name)
            label = unit_label(home) if home and home.startswith("u_") else ("top level" if numbered or home else None)
            if label is None:
                fail(f"no unit or class for {name} ({entry['cell']})")
        row = units[label]
        row["cells"] += 1
        if clock_tree.SINKS[0][0].match(entry["cell"]):
            row["registers"] += entry["mw"]
        elif entry["cell"].startswith("RM_"):
            row["srams"] += entry["mw"]
        elif numbered:
            row["numbered"] += entry["mw"]
        else:
            row["other"] += entry["mw"]

    # GATES
    gated = collections.defaultdict(list)
    below = collections.defaultdict(set)
    ungated = collections.defaultdict(list)
    for cell, kind, net, clock in sinks:
        if kind != "register":
            continue
        gate, path = gate_above(net)
        if gate:
            gated[gate].append(cell)
            below[gate].update(path)
        else:
            ungated[(register_group(cell), clock)].append(cell)

    # OUTPUT
    out = [f".. Made by scripts/power_breakdown.py from the sign-off of run {args.run}; do not edit by hand.", ""]

    rows = []
    parts = [("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
             ("combinational", "combinational_power_mw"), ("SRAM macros", "macro_power_mw")]
    for label, key in parts:
        rows.append([label, mw(figures[key]), share(figures[key], figures["power_mw"])])
    rows.append(["total", mw(figures["power_mw"]), "100.0"])
    out.append(f"Power by group, workload bench, typical corner (run {args.run}):\n")
    out.append(table(["group", "mW", "%"], rows))
    out.append(f"Of the total, {mw(figures['internal_power_mw'])} mW is internal, "
               f"{mw(figures['switching_power_mw'])} mW switching and {mw(figures['leakage_power_mw'])} mW "
               f"leakage. The instances add up to {mw(total)} mW.\n")

    rows = []
    hierarchy = sorted((label for label in units if label.startswith("u_")),
                       key=lambda label: -sum(value for key, value in units[label].items() if key != "cells"))
    for label in hierarchy + [label for label in FLAT_ORDER if label in units]:
        row = units[label]
        power = row["registers"] + row["srams"] + row["other"] + row["numbered"]
        rows.append([f"``{label}``" if label.startswith("u_") else label, f"{row['cells']:,}", mw(row["registers"]),
                     mw(row["other"] + row["numbered"]), mw(row["numbered"]), mw(row["srams"]), mw(power),
                     share(power, total)])
    out.append(f"Power by unit and by the flow's own cells (run {args.run}). Cells named by number "
               "(synthesis logic and cells that repairs cloned or rebuilt) are put into the unit of "
               "the cells that they drive; their share is given on its own. A unit written ``[*]`` "
               "sums its copies.\n")
    out.append(table(["unit or class", "cells", "registers mW", "other cells mW", "of them numbered mW",
                      "SRAMs mW", "total mW", "%"], rows))

    core = pin(activity, "core_clk", folder)[0] / 2
    rows = []
    gate_sum = {"registers": 0, "mw": 0.0, "tree": 0.0, "gates": 0.0}
    for gate in sorted(trees["core_clk"], key=lambda cell: cell):
        if trees["core_clk"][gate]["kind"] != "clock gate":
            continue
        enable = pin(activity, f"{gate}.GATE", folder)[1]
        pulses = pin(activity, f"{gate}.GCLK", folder)[0] / 2 / core
        registers = gated.get(gate, [])
        power = sum(instances[cell]["mw"] for cell in registers)
        tree = sum(instances[cell]["mw"] for cell in below[gate])
        gate_sum["registers"] += len(registers)
        gate_sum["mw"] += power
        gate_sum["tree"] += tree
        gate_sum["gates"] += instances[gate]["mw"]
        rows.append([f"``{gate.removesuffix('.u_cell')}``", f"{100 * enable:.1f}", f"{100 * pulses:.1f}",
                     str(len(registers)), mw(power), mw(tree + instances[gate]["mw"])])
    count = len(rows)
    rows.append([f"all {count} gates", "", "", f"{gate_sum['registers']:,}", mw(gate_sum["mw"]),
                 mw(gate_sum["tree"] + gate_sum["gates"])])
    out.append(f"Clock gates of core_clk (run {args.run}). Enabled is the share of the workload's "
               "time with GATE high and clocked the share of core_clk cycles that pass the gate. "
               "Registers are those whose CLK lies in the gate's fan-out through buffers; the last "
               "column holds the gate and the tree cells between it and its registers.\n")
    out.append(table(["gate", "enabled %", "clocked %", "registers", "registers mW", "gate and its tree mW"],
                     rows, [50, 10, 10, 10, 10, 10]))

    rows = []
    plain = {"bits": 0, "mw": 0.0}
    ranked = sorted(ungated.items(), key=lambda item: -sum(instances[cell]["mw"] for cell in item[1]))
    for (group, clock), registers in ranked:
        power = sum(instances[cell]["mw"] for cell in registers)
        changes = []
        for cell in registers:
            cycles = pin(activity, f"{cell}.CLK", folder)[0] / 2
            if cycles <= 0:
                fail(f"{cell}: clock pin without activity")
            changes.append(pin(activity, f"{cell}.Q", folder)[0] / 2 / cycles)
        plain["bits"] += len(registers)
        plain["mw"] += power
        rows.append([f"``{group}``", clock, str(len(registers)), mw(power), f"{100 * sum(changes) / len(changes):.1f}"])
    rows.append([f"all {len(ranked)} groups", "", f"{plain['bits']:,}", mw(plain["mw"]), ""])
    out.append(f"Registers behind no clock gate, by name, most power first (run {args.run}). Q changes is "
               "the mean share of the register's own clock cycles in which its Q changes. A name written "
               "``[*]`` covers every copy of an array.\n")
    out.append(table(["register", "clock", "bits", "mW", "Q changes %"], rows, [56, 10, 8, 10, 12]))

    if args.before:
        earlier = census(read_instances(Path(before_folder)))
        later = census(instances)
        order = [label for label in list(REASONS) if label in later or label in earlier]
        rows = []
        for label in order:
            kinds = ", ".join(f"{count:,} {kind if count > 1 else kind.removesuffix('s')}"
                              for kind, count in later[label].most_common())
            old_count, new_count = sum(earlier[label].values()), sum(later[label].values())
            rows.append([label, REASONS[label], f"{old_count:,}", f"{new_count:,}", f"{new_count - old_count:+,}", kinds])
        old_total = sum(sum(counts.values()) for counts in earlier.values())
        new_total = sum(sum(counts.values()) for counts in later.values())
        rows.append(["placed cells", "", f"{old_total:,}", f"{new_total:,}", f"{new_total - old_total:+,}", ""])
        out.append(f"Placed cells by the reason that their names give, runs {before_run} and {args.run}, "
                   "fill and SRAMs left out. The kinds are those of "
                   f"{args.run}.\n")
        out.append(table(["class", "reason", before_run, args.run, "change", f"kinds in {args.run}"], rows,
                         [18, 22, 9, 9, 9, 33]))

    Path(args.out).write_text("\n".join(out))
    print(f"{args.out}: {count} gates over {gate_sum['registers']} registers ({gate_sum['mw']:.2f} mW), "
          f"{plain['bits']} registers in {len(ranked)} groups behind no gate ({plain['mw']:.2f} mW), "
          f"total {total:.2f} mW")


if __name__ == "__main__":
    main()
