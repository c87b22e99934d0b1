#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

from check_floorplan import statements, unescape

# CELLS THE WALK PASSES THROUGH (input pin, output pin)
THROUGH = [
    (re.compile(r"^sg13g2_buf_"), "A", "X"),
    (re.compile(r"^sg13g2_inv_"), "A", "Y"),
    (re.compile(r"^sg13g2_dlygate"), "A", "X"),
    (re.compile(r"^sg13g2_slgcp_"), "CLK", "GCLK"),
]
SINKS = [
    (re.compile(r"^sg13g2_s?df"), "CLK", "register"),
    (re.compile(r"^RM_IHPSG13_"), "A_CLK", "SRAM"),
]

# ROLES BY NAME (first match wins)
ROLES = [
    ("clkbuf_", "tree"),
    ("clkload", "tree"),
    ("hold", "hold buffer"),
    ("rebuffer", "repair buffer"),
    ("fanout", "repair buffer"),
    ("load_slew", "repair buffer"),
    ("max_cap", "repair buffer"),
    ("input", "port buffer"),
    ("output", "port buffer"),
    ("port_buffer_", "port buffer"),
    ("spare_", "spare"),
]


def kind_of(master):
    for pattern, _, _ in THROUGH:
        if pattern.match(master):
            return {"buf": "buffer", "inv": "inverter", "dlygate": "delay cell", "slgcp": "clock gate"}[
                pattern.pattern.split("_")[1]]
    return None


def role_of(name, master):
    if master.startswith("sg13g2_slgcp_"):
        return "clock gate"
    for prefix, role in ROLES:
        if name.startswith(prefix):
            return role
    return "synthesis"


def read_def(path, keep_routes=()):
    """Components, die, port nets and net pins of a DEF, with the routed segments of the nets named in keep_routes."""
    design = {"scale": 1000.0, "die": None, "cells": {}, "nets": {}, "ports": {}, "routes": {}}
    for section, text in statements(path):
        words = text.split()
        if section == "UNITS":
            design["scale"] = float(words[3])
        elif section == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", text)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS":
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            if not placed or len(words) < 3:
                raise SystemExit(f"{path}: component without a place: {text[:120]}")
            design["cells"][unescape(words[1])] = (words[2], int(placed[1]), int(placed[2]))
        elif section == "NETS":
            net = unescape(words[1])
            head = text.split(" + ")[0]
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            design["nets"][net] = pins
            for inst, pin in pins:
                if inst == "PIN":
                    design["ports"][pin] = net
    declared, ended = declared_counts(path)
    for section, key in (("COMPONENTS", "cells"), ("NETS", "nets")):
        if declared.get(section) != len(design[key]):
            raise SystemExit(f"{path}: {section} declares {declared.get(section)} and holds {len(design[key])}")
    if not ended:
        raise SystemExit(f"{path}: no END DESIGN, the file may be cut short")
    if keep_routes:
        design["routes"] = read_routes(path, set(keep_routes))
    return design


def declared_counts(path):
    declared, ended = {}, False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith(("COMPONENTS ", "NETS ")):
                words = line.split()
                declared[words[0]] = int(words[1])
            elif line.startswith("END DESIGN"):
                ended = True
    return declared, ended


def read_routes(path, wanted):
    """Wire segments (layer, x0, y0, x1, y1) of the wanted nets; vias and patches are left out."""
    routes = {}
    net, inside = None, False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                net = name if name in wanted else None
                if net:
                    routes[net] = []
            if net is None or ("ROUTED" not in stripped and not stripped.startswith("NEW")):
                continue
            layer = re.search(r"(?:ROUTED|NEW)\s+(\S+)", stripped)
            body = stripped.split("RECT")[0]
            points = point.findall(body)
            if len(points) < 2:
                continue
            x, y = int(points[0][0]), int(points[0][1])
            for px, py in points[1:]:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                routes[net].append((layer[1], x, y, nx, ny))
                x, y = nx, ny
    missing = wanted - set(routes)
    if missing:
        raise SystemExit(f"{path}: no NETS entry for {len(missing)} tree nets, such as {sorted(missing)[0]}")
    return routes


def walk(design, clock):
    """Breadth-first walk from a clock port; returns the tree cells, the tree nets and the sinks with their depths."""
    if clock not in design["ports"]:
        raise SystemExit(f"no port {clock} in the DEF")
    cells = design["cells"]
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst != "PIN":
                drivers[(inst, pin)] = net
    tree = {}       # cell -> level, kind, role, master, fan-out
    nets = {}       # net -> level of its driver (0 for the port)
    sinks = []      # (cell, kind, depth, net)
    others = []     # (cell, pin, net)
    queue = collections.deque([(design["ports"][clock], 0)])
    nets[design["ports"][clock]] = 0
    while queue:
        net, level = queue.popleft()
        for inst, pin in design["nets"][net]:
            if inst == "PIN":
                continue
            master = cells[inst][0]
            through = next(((a, y) for pattern, a, y in THROUGH if pattern.match(master)), None)
            sink = next((kind for pattern, p, kind in SINKS if pattern.match(master) and p == pin), None)
            if through and pin == through[0]:
                out = drivers.get((inst, through[1]))
                if inst in tree:
                    raise SystemExit(f"{inst} is reached twice")
                loads = [p for p in design["nets"].get(out, []) if p[0] != inst] if out else []
                tree[inst] = {"level": level + 1, "kind": kind_of(master), "role": role_of(inst, master),
                              "master": master, "fanout": len(loads), "net": out, "input": net}
                if out:
                    nets[out] = level + 1
                    queue.append((out, level + 1))
            elif sink:
                sinks.append((inst, sink, level, net))
            elif through and pin == through[1]:
                continue
            else:
                others.append((inst, pin, net))
    return tree, nets, sinks, others


# TABLES
def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def histogram(values):
    return collections.Counter(values)


def summary(label, design, clock):
    tree, nets, sinks, others = walk(design, clock)
    leaf_sinks = collections.Counter(net for _, _, _, net in sinks)
    depths = [depth for _, _, depth, _ in sinks]
    wire = collections.Counter()
    for net, segments in design["routes"].items():
        length = sum(abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in segments) / design["scale"]
        wire[nets[net]] += length
    return {"label": label, "tree": tree, "nets": nets, "sinks": sinks, "others": others,
            "leaf_sinks": leaf_sinks, "depths": depths, "wire": wire}


def report(runs, clock):
    out = []

    # OVERVIEW
    rows = []
    def row(name, values):
        rows.append([name] + [str(value) for value in values])
    row("sinks (registers, SRAM clock pins)", [
        f"{sum(kind == 'register' for _, kind, _, _ in run['sinks']):,}, "
        f"{sum(kind == 'SRAM' for _, kind, _, _ in run['sinks'])}" for run in runs])
    row("tree buffers", [sum(c["role"] == "tree" and c["kind"] == "buffer" for c in run["tree"].values()) for run in runs])
    row("tree inverters", [sum(c["role"] == "tree" and c["kind"] == "inverter" for c in run["tree"].values()) for run in runs])
    row("clock gates", [sum(c["kind"] == "clock gate" for c in run["tree"].values()) for run in runs])
    row("other cells on clock nets", [", ".join(f"{count} {role}" for role, count in sorted(collections.Counter(
        c["role"] for c in run["tree"].values() if c["role"] not in ("tree", "clock gate")).items())) or "none"
        for run in runs])
    row("other loads on clock nets", [len(run["others"]) for run in runs])
    row("cells from port to sink", [f"{min(run['depths'])} to {max(run['depths'])}" for run in runs])
    row("mean cells to a register", [f"{mean(d for _, k, d, _ in run['sinks'] if k == 'register'):.2f}" for run in runs])
    row("cells to an SRAM clock pin", [
        f"{min(d for _, k, d, _ in run['sinks'] if k == 'SRAM')} to {max(d for _, k, d, _ in run['sinks'] if k == 'SRAM')}"
        for run in runs])
    row("leaf nets", [len(run["leaf_sinks"]) for run in runs])
    row("routed tree wire (um)", [f"{sum(run['wire'].values()):,.0f}" for run in runs])
    out.append(table([clock] + [run["label"] for run in runs], rows))

    # BY LEVEL AND KIND
    levels = max(max(c["level"] for c in run["tree"].values()) for run in runs)
    rows = []
    for level in range(1, levels + 1):
        cells = []
        for run in runs:
            here = [c for c in run["tree"].values() if c["level"] == level]
            counts = collections.Counter(short(c) for c in here)
            cells.append(", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "")
        rows.append([str(level)] + cells)
    out.append("Cells by level (level 1 is driven by the port):\n\n")
    out.append(table(["level"] + [run["label"] for run in runs], rows))

    # SINKS BY DEPTH
    rows = []
    for depth in range(min(min(run["depths"]) for run in runs), max(max(run["depths"]) for run in runs) + 1):
        rows.append([str(depth)] + [f"{histogram(run['depths']).get(depth, 0):,}" for run in runs])
    out.append("Sinks by the number of cells between them and the port:\n\n")
    out.append(table(["cells"] + [run["label"] for run in runs], rows))

    # SINKS PER LEAF NET
    rows = []
    top = max(max(run["leaf_sinks"].values()) for run in runs)
    for count in range(1, top + 1):
        rows.append([str(count)] + [str(histogram(run["leaf_sinks"].values()).get(count, 0)) for run in runs])
    out.append("Leaf nets by their number of sinks:\n\n")
    out.append(table(["sinks"] + [run["label"] for run in runs], rows))

    # FAN-OUT PER TREE CELL
    rows = []
    top = max(max(c["fanout"] for c in run["tree"].values()) for run in runs)
    for count in range(0, top + 1):
        values = [histogram(c["fanout"] for c in run["tree"].values()).get(count, 0) for run in runs]
        if any(values):
            rows.append([str(count)] + [str(value) for value in values])
    out.append("Tree cells and clock gates by the pins that their output drives:\n\n")
    out.append(table(["fan-out"] + [run["label"] for run in runs], rows))

    # MASTERS
    masters = sorted({c["master"] for run in runs for c in run["tree"].values()}, key=size_order)
    rows = [[master.replace("sg13g2_", "")] + [str(sum(c["master"] == master for c in run["tree"].values()))
                                              for run in runs] for master in masters]
    out.append("Cells by master:\n\n")
    out.append(table(["master"] + [run["label"] for run in runs], rows))

    # WIRE BY LEVEL
    rows = []
    for level in range(0, levels + 1):
        rows.append([str(level)] + [f"{run['wire'].get(level, 0):,.0f}" for run in runs])
    out.append("Routed wire of the nets driven at each level (um, level 0 is the port's net):\n\n")
    out.append(table(["level"] + [run["label"] for run in runs], rows))
    return "\n".join(out)


def short(cell):
    if cell["kind"] == "clock gate":
        return "gate"
    name = cell["master"].replace("sg13g2_", "")
    return name if cell["role"] == "tree" else f"{name} ({cell['role']})"


def size_order(master):
    kind, _, drive = master.replace("sg13g2_", "").rpartition("_")
    return (kind, int(drive) if drive.isdigit() else 0)


def mean(values):
    values = list(values)
    return sum(values) / len(values)


# PLAN
# The least tree for each domain of a placed DEF, before the tree is built:
# every leaf and branch drives at most FANOUT pins, and a domain's root (the
# port or a clock gate) drives at most FANOUT itself.
FANOUT = 8


def least_levels(count):
    levels = []
    while count > FANOUT:
        count = -(-count // FANOUT)
        levels.append(count)
    return levels


def plan(path, clock):
    design = read_def(path)
    tree, nets, sinks, others = walk(design, clock)
    if any(cell["kind"] != "clock gate" for cell in tree.values()):
        raise SystemExit(f"{path} already has a tree: plan from a placed DEF")
    loads = collections.Counter(net for _, _, _, net in sinks)
    for cell in tree.values():
        loads[cell["input"]] += 1
    domains = {net: loads.get(net, 0) for net in nets}
    by_level = collections.Counter()
    gated = [count for net, count in domains.items() if nets[net] > 0]
    for net, count in domains.items():
        for level, buffers in enumerate(least_levels(count)):
            by_level[(nets[net] > 0, level + 1)] += buffers
    port = design["ports"][clock]
    rows = [
        ["sinks of the port's own domain (registers, SRAM clock pins, gates)", f"{domains[port]:,}"],
        ["clock gates (domains of their own)", f"{len(gated)}"],
        ["registers behind gates", f"{sum(gated):,}"],
        ["gated domains of 8 sinks or fewer (the gate drives them)", f"{sum(count <= FANOUT for count in gated)}"],
        ["largest gated domain", f"{max(gated) if gated else 0}"],
        ["least leaf buffers", f"{sum(count for (_, level), count in by_level.items() if level == 1):,}"],
        ["least buffers in all", f"{sum(by_level.values()):,}"],
    ]
    for level in sorted({level for _, level in by_level}):
        rows.append([f"least buffers at branch level {level} (1 = leaves): port's domain, gated domains",
                     f"{by_level.get((False, level), 0):,}, {by_level.get((True, level), 0):,}"])
    return table([clock, "placed"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", metavar="LABEL=DEF", help="a final DEF and the run's name")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--plan", metavar="DEF", help="the least tree of a placed DEF instead")
    parser.add_argument("--source", help="how the placed DEF is named in the first line")
    parser.add_argument("--out", help="reStructuredText file (default: standard output)")
    args = parser.parse_args()

    if args.plan:
        text = (f".. Made by scripts/clock_tree.py --plan from {args.source or args.plan}; do not edit by hand.\n\n"
                + plan(args.plan, args.clock))
        if args.out:
            Path(args.out).write_text(text)
        else:
            print(text)
        return
    if not args.runs:
        raise SystemExit("give final DEFs, or --plan with a placed DEF")

    runs = []
    for entry in args.runs:
        label, _, path = entry.partition("=")
        if not path or not Path(path).is_file():
            raise SystemExit(f"no DEF for {entry}")
        design = read_def(path)
        tree, nets, _, _ = walk(design, args.clock)
        design["routes"] = read_routes(path, set(nets))
        runs.append(summary(label, design, args.clock))
        print(f"{label}: {len(tree)} cells, {len(runs[-1]['sinks'])} sinks", file=sys.stderr)

    names = [run["label"] for run in runs]
    listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
    text = f".. Made by scripts/clock_tree.py from the final DEFs of runs {listed}; do not edit by hand.\n\n"
    text += report(runs, args.clock)
    if args.out:
        Path(args.out).write_text(text)
    else:
        print(text)


if __name__ == "__main__":
    main()
