#!/usr/bin/env python3
import argparse
import csv
import os
import pathlib
import re
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
TECH_LEF = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"

# SIGNAL CURRENT BOUND
# Capacitance of the slow corner (largest RC) at the fast corner's supply,
# the highest of the three, so the estimate bounds every corner.
SPEF_CORNER = "slow_1p08V_125C"
LIBERTY_CORNER = ("slow_1p08V_125C", "slow_1p08V_125C")
SUPPLY_V = 1.32
CORE_HZ = 117.5e6
CLOCK_ACTIVITY = 2.0          # transitions a core_clk cycle
DATA_ACTIVITY = 0.5           # where the workload gives none
PORT_LOAD_F = 10e-15          # the SDC's set_load on outputs
SHOWN = 10


# TECHNOLOGY
def read_tech(path):
    """Layers as {name: (type, width um, DC limit mA)} and vias as {name: (cut layer, cuts)}."""
    layers, vias = {}, {}
    layer = via = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
            layer = words[1]
            layers[layer] = ["", 0.0, None]
        elif words[0].upper() == "VIA" and len(words) >= 2 and layer is None:
            via = words[1]
            vias[via] = [None, 0, None]
        elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
            layer = via = None
        elif layer and words[0] == "TYPE":
            layers[layer][0] = words[1]
        elif layer and words[0] == "WIDTH" and len(words) == 3:
            layers[layer][1] = float(words[1])
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            layers[layer][2] = float(words[2])
        elif via and words[0] == "LAYER":
            vias[via][2] = words[1]
        elif via and words[0] == "RECT" and layers.get(vias[via][2], [""])[0] == "CUT":
            vias[via][0] = vias[via][2]
            vias[via][1] += 1
    return ({name: tuple(value) for name, value in layers.items()},
            {name: (cut, cuts) for name, (cut, cuts, _) in vias.items() if cut})


def limit_ma(layers, layer, width=None, cuts=1):
    """DC limit of one wire or via array. The kit gives mA per um of width
    for metal and, in its process specification, mA per cut for vias."""
    kind, default_width, density = layers[layer]
    if kind == "CUT":
        return density * cuts
    return density * (width or default_width)


# LAYOUT
def unescape(name):
    return name.replace("\\", "")


def read_def(path, vias):
    """Via arrays of the DEF, non-default widths, each signal net's layers
    and vias, and each supply net's narrowest stripe and fewest cuts."""
    arrays = dict(vias)
    rules, nets, grid = {}, {}, {}
    section = None
    name = None
    rule = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "VIAS" and words[0] == "-":
                text = " ".join(words)
                rows = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", text)
                if cut:
                    arrays[words[1]] = (cut.group(1), int(rows.group(1)) * int(rows.group(2)) if rows else 1)
            elif section == "NONDEFAULTRULES":
                if words[0] == "-":
                    rule = words[1]
                    rules[rule] = {}
                elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                    rules[rule][words[2]] = int(words[words.index("WIDTH") + 1]) / 1000
            elif section in ("SPECIALNETS", "NETS"):
                if words[0] == "-":
                    name = unescape(words[1])
                    if section == "NETS":
                        nets[name] = {"layers": set(), "cuts": {}, "rule": None, "clock": False}
                    else:
                        grid[name] = {"widths": {}, "cuts": {}}
                if section == "NETS" and "NONDEFAULTRULE" in words:
                    nets[name]["rule"] = words[words.index("NONDEFAULTRULE") + 1]
                if section == "NETS" and "USE" in words[:-1] and words[words.index("USE") + 1] == "CLOCK":
                    nets[name]["clock"] = True
                for at, word in enumerate(words[:-1]):
                    if word not in ("ROUTED", "NEW", "FIXED", "COVER"):
                        continue
                    layer = words[at + 1]
                    via = words[-1] if words[-1] != ";" else words[-2]
                    if section == "NETS":
                        # A via line names the via's lower layer, and a TAPER line may be a pin patch; neither is a wire.
                        if words.count("(") >= 2 and "RECT" not in words:
                            nets[name]["layers"].add(layer)
                        if via in arrays:
                            cut, cuts = arrays[via]
                            nets[name]["cuts"][cut] = min(cuts, nets[name]["cuts"].get(cut, cuts))
                    else:
                        width = int(words[at + 2]) / 1000
                        if via in arrays:
                            cut, cuts = arrays[via]
                            grid[name]["cuts"][cut] = min(cuts, grid[name]["cuts"].get(cut, cuts))
                        elif width > 0:
                            grid[name]["widths"][layer] = min(width, grid[name]["widths"].get(layer, width))
    for net in nets.values():
        net["widths"] = rules.get(net["rule"], {})
    return nets, grid


# GRID
def cut_between(layers, lower, upper):
    names = list(layers)
    between = names[names.index(lower) + 1:names.index(upper)]
    return next(name for name in between if layers[name][0] == "CUT")


def judge_grid(layers, grid, csv_path, net):
    """Worst ratio of current to limit per layer of one supply net."""
    names = list(layers)
    worst = {}
    with open(csv_path) as stream:
        reading = csv.reader(stream)
        next(reading)
        for row in reading:
            lower, upper = sorted((row[0], row[3]), key=names.index)
            current = abs(float(row[6])) * 1e3
            if lower == upper:
                layer = lower
                width = grid[net]["widths"].get(layer)
                limit = limit_ma(layers, layer, width)
                basis = f"{width or layers[layer][1]:g} um {'stripe' if width else 'LEF width'}"
            else:
                layer = cut_between(layers, lower, upper)
                cuts = grid[net]["cuts"].get(layer, 1)
                limit = limit_ma(layers, layer, cuts=cuts)
                basis = f"{cuts} cuts"
            if layer not in worst or current / limit > worst[layer][0]:
                worst[layer] = (current / limit, current, limit, basis, f"({row[1]}, {row[2]})")
    return worst


# SIGNAL NETS
def read_liberty_caps(paths):
    """Pin capacitance in F as {(cell, pin): value}; buses also under their own name."""
    caps = {}
    for path in paths:
        unit = 1e-12
        cell = pin = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)", line)
                if found:
                    unit = float(found.group(1)) * {"pf": 1e-12, "ff": 1e-15}[found.group(2).lower()]
                    continue
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
                if found and cell and pin and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(found.group(1)) * unit
    return caps


def pin_cap(caps, cell, pin):
    if (cell, pin) in caps:
        return caps[(cell, pin)]
    return caps.get((cell, pin.split("[")[0]), 0.0)


def read_activity(path):
    """Transitions a second per pin or port, from the workload."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                rates[unescape(found.group(1))] = float(found.group(2))
    return rates


def read_spef_nets(path):
    """Each net's wire capacitance in F, its pins as (instance, pin, direction,
    cell) and its ports as (port, direction)."""
    names = {}
    nets = {}
    unit = 1e-12
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e-12, "FF": 1e-15}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = unescape(names.get(words[1], words[1]))
                nets[net] = {"wire": float(words[2]) * unit, "pins": [], "ports": []}
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*") and section == "conn" and line[1] in "IP" and line[2] == " ":
                words = line.split()
                if words[0] == "*P":
                    nets[net]["ports"].append((unescape(names.get(words[1], words[1])), words[2]))
                else:
                    instance, pin = words[1].rsplit(":", 1)
                    cell = words[words.index("*D") + 1] if "*D" in words else ""
                    nets[net]["pins"].append((unescape(names.get(instance, instance)), pin, words[2], cell))
            elif line.startswith("*CAP") or line.startswith("*END"):
                section = None
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, value = line.split()[:2]
                names[key] = value
            elif line.startswith("*"):
                section = None if section == "map" else section
    return nets


def net_current_ma(net, caps, rates, clock):
    """Mean current of the switched charge, and the activity it was taken at."""
    load = net["wire"]
    driver = None
    for instance, pin, direction, cell in net["pins"]:
        load += pin_cap(caps, cell, pin)
        if direction == "O":
            driver = f"{instance}.{pin}"
    for port, direction in net["ports"]:
        if direction == "O":
            load += PORT_LOAD_F
        else:
            driver = port
    if driver in rates:
        rate, source = rates[driver], "workload"
    elif clock:
        rate, source = CLOCK_ACTIVITY * CORE_HZ, "clock bound"
    else:
        rate, source = DATA_ACTIVITY * CORE_HZ, "data bound"
    return load * SUPPLY_V * rate * 1e3, load, rate, source


def net_limit_ma(layers, net):
    """The narrowest wire or via that the net uses, with its limit in mA."""
    options = [(limit_ma(layers, layer, net["widths"].get(layer)), layer) for layer in net["layers"]]
    options += [(limit_ma(layers, cut, cuts=cuts), cut) for cut, cuts in net["cuts"].items()]
    return min(options) if options else (None, None)


def judge_signals(layers, routes, spef, caps, rates, scale):
    results = []
    for name, net in spef.items():
        if name not in routes:
            continue
        limit, layer = net_limit_ma(layers, routes[name])
        if limit is None:
            continue
        clock = routes[name].get("clock", False)
        current, load, rate, source = net_current_ma(net, caps, rates, clock)
        results.append((current / (limit * scale), name, current, limit * scale, layer, load, rate, source, clock))
    return sorted(results, reverse=True)


def report_busy_bound(results):
    """The worst data net again, as if it switched like a clock."""
    ratio, name, load = max((load * SUPPLY_V * CLOCK_ACTIVITY * CORE_HZ * 1e3 / limit, name, load)
                            for _, name, _, limit, _, load, _, _, clock in results if not clock)
    print(f"Every data net at {CLOCK_ACTIVITY:g} transitions a cycle: worst {name} ({load * 1e15:.1f} fF), "
          f"margin {1 / ratio:.1f}")


# REPORT
def report_grid(layers, grid, folder, scale):
    over = 0
    print("Grid (sign-off's IR run, mean currents):")
    print(f"  {'net':4} {'layer':9} {'worst mA':>9} {'limit mA':>9} {'margin':>7}  basis, place (um)")
    for path in sorted(folder.glob("*.current.csv")):
        net = path.name.split(".")[0]
        for layer, (ratio, current, limit, basis, place) in sorted(judge_grid(layers, grid, path, net).items(),
                                                                   key=lambda item: list(layers).index(item[0])):
            ratio /= scale
            over += ratio > 1
            print(f"  {net:4} {layer:9} {current:9.4f} {limit * scale:9.3f} {1 / ratio:7.1f}  {basis}, {place}"
                  f"{'  OVER' if ratio > 1 else ''}")
    return over


def report_signals(results):
    over = sum(ratio > 1 for ratio, *_ in results)
    sources = {}
    for *_, source, _ in results:
        sources[source] = sources.get(source, 0) + 1
    print("Activity taken from: " + ", ".join(f"{source} {count}" for source, count in sorted(sources.items())))
    print(f"Signal and clock nets ({len(results)} routed), worst {SHOWN} by margin:")
    print(f"  {'net':40} {'C fF':>7} {'Mtr/s':>7} {'mean mA':>8} {'limit mA':>8} {'on':9} {'margin':>7}  activity")
    for ratio, name, current, limit, layer, load, rate, source, _ in results[:SHOWN]:
        print(f"  {name:40} {load * 1e15:7.1f} {rate / 1e6:7.1f} {current:8.4f} {limit:8.3f} {layer:9} "
              f"{1 / ratio:7.1f}  {source}{'  OVER' if ratio > 1 else ''}")
    return over


def selftest(layers):
    """Made-up nets and grid segments through the same judges."""
    routes = {
        "quiet": {"layers": {"Metal2", "Metal3"}, "cuts": {"Via1": 1, "Via2": 1}, "widths": {}},
        "heavy_clock": {"layers": {"Metal1", "Metal2"}, "cuts": {"Via1": 1}, "widths": {}},
        "wide_clock": {"layers": {"Metal2"}, "cuts": {}, "widths": {"Metal2": 1.0}},
    }
    spef = {
        "quiet": {"wire": 20e-15, "pins": [("u1", "Y", "O", "made_up")], "ports": []},
        "heavy_clock": {"wire": 1e-12, "pins": [("clkbuf", "X", "O", "made_up")], "ports": []},
        "wide_clock": {"wire": 1e-12, "pins": [("clkbuf2", "X", "O", "made_up")], "ports": []},
    }
    rates = {"u1.Y": 0.5 * CORE_HZ, "clkbuf.X": 2 * CORE_HZ, "clkbuf2.X": 2 * CORE_HZ}
    expected = {"quiet": False, "heavy_clock": True, "wide_clock": False}
    results = judge_signals(layers, routes, spef, {}, rates, 1.0)
    report_signals(results)
    wrong = sum((ratio > 1) != expected[name] for ratio, name, *_ in results)

    grid = {"VDD": {"widths": {"Metal1": 0.44}, "cuts": {"Via1": 5}}}
    rows = [
        ("Metal1", "0", "0", "Metal1", "1", "0", "3e-4"),     # 0.3 of 0.44 mA
        ("Metal1", "1", "0", "Metal2", "1", "0", "2.5e-3"),   # 2.5 of 2.0 mA
    ]
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "VDD.current.csv"
        with open(path, "w", newline="") as stream:
            writing = csv.writer(stream)
            writing.writerow(["Node0 Layer", "x", "y", "Node1 Layer", "x", "y", "Current"])
            writing.writerows(rows)
        worst = judge_grid(layers, grid, path, "VDD")
    over = {layer for layer, (ratio, *_) in worst.items() if ratio > 1}
    print(f"selftest grid: over the limit on {sorted(over) or 'none'}, expected ['Via1']")
    wrong += over != {"Via1"}
    cases = len(expected) + 1
    print(f"selftest: {cases - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=pathlib.Path, default=ROOT / "build/signoff/thurso_spm")
    parser.add_argument("--limit-scale", type=float, default=1.0, help="scales every limit, to see the check fail")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    layers, vias = read_tech(TECH_LEF)
    if args.selftest:
        return selftest(layers)

    needed = [args.signoff / "layout/final.def", args.signoff / "parasitics" / f"{SPEF_CORNER}.spef",
              args.signoff / "activity/activity.tcl"]
    missing = [str(path) for path in needed if not path.exists()]
    if missing or not list((args.signoff / "ir").glob("*.current.csv")):
        print(f"em: FAIL, missing {', '.join(missing) or args.signoff / 'ir/*.current.csv'}")
        return 1

    print("DC limits of the technology LEF (mA per um of width, mA per cut), for 11 years at 105 C:")
    print("  " + ", ".join(f"{name} {density:g}" for name, (_, _, density) in layers.items() if density))
    routes, grid = read_def(args.signoff / "layout/final.def", vias)
    over = report_grid(layers, grid, args.signoff / "ir", args.limit_scale)

    spef = read_spef_nets(args.signoff / "parasitics" / f"{SPEF_CORNER}.spef")
    cells, srams = LIBERTY_CORNER
    libraries = [FLOW_HOME / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{cells}.lib"]
    libraries += sorted((PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib").glob(f"*_{srams}.lib"))
    caps = read_liberty_caps(libraries)
    rates = read_activity(args.signoff / "activity/activity.tcl")
    results = judge_signals(layers, routes, spef, caps, rates, args.limit_scale)
    over += report_signals(results)
    report_busy_bound(results)

    print(f"em: FAIL, {over} over the limit" if over else "em: pass")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
