#!/usr/bin/env python3
import argparse
import contextlib
import fnmatch
import io
import os
import re
import sys
import tempfile
from pathlib import Path

# TARGETS
UTILISATION_PCT = 52.0
UTILISATION_TOLERANCE = 2.0
ASPECT = (1.5, 1.7)
CHAINS = 16
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_LAYERS = ("Metal1", "Metal5")
HALO_UM = 10.0
EDGE_TOLERANCE_UM = 2.0

# PIN EDGES (first match wins)
PIN_EDGES = [
    ("rf_*", "east"),
    ("rx_out_*", "north"),
    ("rx_*", "south"),
    ("grad_*", "west"),
    ("refill_*", "west"),
    ("ring_*", "west"),
    ("core_*", "west"),
    ("scan_*", "west"),
]

# MACROS (kept in step with the flow's macro placement)
WAVE = "RM_IHPSG13_1P_512x32_c2_bm_bist"
MACROS = {
    "u_wave[0]": (WAVE, "R0"),
    "u_wave[1]": (WAVE, "R0"),
    "u_wave[2]": (WAVE, "R0"),
    "u_wave[3]": (WAVE, "R0"),
    "u_geometry": ("RM_IHPSG13_1P_256x64_c2_bm_bist", "MX"),
    "u_weight[0]": (WAVE, "MX"),
    "u_weight[1]": (WAVE, "MX"),
    "u_sine": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "R0"),
    "u_weight[2]": (WAVE, "R0"),
    "u_weight[3]": (WAVE, "R0"),
    "u_wave[4]": (WAVE, "MX"),
    "u_wave[5]": (WAVE, "MX"),
    "u_wave[6]": (WAVE, "MX"),
    "u_wave[7]": (WAVE, "MX"),
}

FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")


# LEF
def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        name = kind = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters[name] = {"class": "", "size": (0.0, 0.0), "outputs": set()}
                    pin = None
            elif kind == "MACRO" and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and kind:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
            elif kind == "MACRO" and words[0] == "PIN":
                pin = words[1]
            elif kind == "MACRO" and words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
    return masters, sites


# DEF
def unescape(name):
    return name.replace("\\", "")


def statements(path):
    """Yields (section, text) for each statement, with a net's routing left out."""
    section, parts, routing = None, [], False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section, parts = None, []
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                elif words[0] in ("DIEAREA", "ROW", "UNITS"):
                    yield words[0], line
                continue
            if words[0] == "-":
                parts, routing = [], False
            if not routing:
                text = line.split(" + ROUTED")[0].split(" + FIXED ( ")[0] if section == "NETS" else line
                parts.append(text)
                routing = section in ("NETS", "SPECIALNETS") and "+" in words
            if line.rstrip().endswith(";"):
                yield section, " ".join(parts)
                parts, routing = [], False


def read_def(path):
    layout = {"scale": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": []}
    for section, text in statements(path):
        words = text.split()
        if section == "UNITS":
            layout["scale"] = float(words[3])
        elif section == "DIEAREA":
            points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
            xs, ys = points[0::2], points[1::2]
            layout["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif section == "ROW":
            layout["rows"].append(words)
        elif section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            layout["components"][unescape(words[1])] = {
                "master": words[2],
                "at": (float(placed[2]), float(placed[3])) if placed else None,
                "orient": placed[4] if placed else None,
            }
        elif section == "PINS":
            use = re.search(r"\+ USE (\w+)", text)
            if use and use[1] in ("POWER", "GROUND"):
                continue
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            net = re.search(r"\+ NET (\S+)", text)
            layout["pins"][unescape(words[1])] = {
                "at": (float(placed[2]), float(placed[3])) if placed else None,
                "net": unescape(net[1]) if net else unescape(words[1]),
            }
        elif section == "NETS":
            head = text.split(" + ")[0]
            layout["nets"][unescape(words[1])] = [tuple(unescape(part) for part in pair) for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT" and "+ PARTIAL" not in text:
            numbers = [float(value) for value in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for value in value]
            layout["blockages"] += [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]
    return layout


# GEOMETRY
def core_box(layout, sites, settings):
    """The core from the flow's CORE_AREA, else the rows' extent."""
    if len(numbers := settings.get("CORE_AREA", "").split()) == 4:
        return tuple(float(number) * layout["scale"] for number in numbers)
    boxes = []
    for words in layout["rows"]:
        width, height = sites.get(words[2], (0.0, 0.0))
        x, y = float(words[3]), float(words[4])
        count, step = (int(words[7]), float(words[11])) if "DO" in words else (1, 0.0)
        boxes.append((x, y, x + (count - 1) * step + width * layout["scale"], y + height * layout["scale"]))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def outline(component, masters, scale):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width * scale, y + height * scale)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# CONFIG
def read_make(path, values):
    for line in Path(path).read_text().splitlines():
        # An include names a file beside the including one.
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            read_make(Path(path).parent / included[1], values)
            continue
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*(\?=|:=|=|\+=)\s*(.*?)\s*$", line.split("#")[0])
        if not found:
            continue
        name, operator, value = found.groups()
        value = re.sub(r"\$\((\w+)\)", lambda match: values.get(match[1], ""), value)
        if operator == "?=" and name in values:
            continue
        values[name] = (values.get(name, "") + " " + value).strip() if operator == "+=" else value
    return values


# CHECKS
class Report:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def item(self, name, good, detail):
        print(f"{'ok  ' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed.append(name)


def check_utilisation(report, layout, masters, core, source):
    if core is None:
        return report.item("utilisation", False, f"neither CORE_AREA nor the rows of {source} give the core")
    cells = [component for component in layout["components"].values() if component["master"] in masters]
    unknown = sorted({component["master"] for component in layout["components"].values() if component["master"] not in masters})
    if unknown:
        return report.item("utilisation", False, f"no LEF gives the size of {', '.join(unknown[:5])}")
    area = {"BLOCK": 0.0, "CORE": 0.0}
    for component in cells:
        kind = masters[component["master"]]["class"]
        if kind.startswith("BLOCK"):
            area["BLOCK"] += masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
        elif kind.startswith("CORE") and "SPACER" not in kind and "ANTENNA" not in kind:
            area["CORE"] += masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / layout["scale"] ** 2
    percent = 100 * (area["CORE"] + area["BLOCK"]) / core_area
    detail = (f"{percent:.1f}% on {source} (cells {area['CORE']:.0f} um2, macros {area['BLOCK']:.0f} um2, "
              f"core {core_area:.0f} um2; target {UTILISATION_PCT:g} +- {UTILISATION_TOLERANCE:g})")
    report.item("utilisation", abs(percent - UTILISATION_PCT) <= UTILISATION_TOLERANCE, detail)


def check_aspect(report, layout):
    if layout["die"] is None:
        return report.item("aspect", False, "the DEF has no DIEAREA")
    width = (layout["die"][2] - layout["die"][0]) / layout["scale"]
    height = (layout["die"][3] - layout["die"][1]) / layout["scale"]
    ratio = width / height
    report.item("aspect", ASPECT[0] <= ratio <= ASPECT[1],
                f"die {width:.2f} x {height:.2f} um, width over height {ratio:.3f} (from {ASPECT[0]} to {ASPECT[1]})")


def edge_of(point, die, scale):
    distances = {"west": point[0] - die[0], "east": die[2] - point[0], "south": point[1] - die[1], "north": die[3] - point[1]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE_UM * scale else None


def check_pins(report, layout):
    wrong, counts = [], {}
    for name, pin in sorted(layout["pins"].items()):
        wanted = next((edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(name, pattern)), None)
        found = edge_of(pin["at"], layout["die"], layout["scale"]) if pin["at"] and layout["die"] else None
        if wanted is None:
            wrong.append(f"{name} has no edge in the table")
        elif found != wanted:
            wrong.append(f"{name} on {found or 'no edge'}, wanted {wanted}")
        counts[wanted] = counts.get(wanted, 0) + 1
    empty = [pattern for pattern, _ in PIN_EDGES if not any(fnmatch.fnmatchcase(name, pattern) for name in layout["pins"])]
    wrong += [f"no pin matches {pattern}" for pattern in empty]
    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items(), key=lambda item: str(item[0])))
    report.item("pins", not wrong, "; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "") if wrong
                else f"{len(layout['pins'])} signal pins on their edges ({summary})")


def macro_name(name):
    """The table's key for an instance name: u_wave[3] from u_wave[3].u_sram.u_macro or gen_wave[3].u_wave."""
    for family in ("u_wave", "u_weight", "u_geometry", "u_sine"):
        at = name.find(family)
        if at < 0:
            continue
        if family in ("u_geometry", "u_sine"):
            return family
        after, before = re.match(r"\D*?(\d+)", name[at:]), re.search(r"(\d+)\D*$", name[:at])
        index = after or before
        return f"{family}[{index[1]}]" if index else family
    return None


def check_macros(report, layout, masters):
    placed = {}
    for name, component in layout["components"].items():
        if masters.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            placed.setdefault(macro_name(name), []).append((name, component))
    wrong = []
    for key, (master, orient) in MACROS.items():
        found = placed.get(key, [])
        if len(found) != 1:
            wrong.append(f"{key}: {len(found)} instances")
            continue
        name, component = found[0]
        if component["master"] != master:
            wrong.append(f"{name} is {component['master']}, wanted {master}")
        elif component["at"] is None:
            wrong.append(f"{name} is not placed")
        elif component["orient"] not in (orient, {"R0": "N", "MX": "FS", "R180": "S", "MY": "FN"}[orient]):
            wrong.append(f"{name} is {component['orient']}, wanted {orient}")
    extra = sorted(name for key, found in placed.items() if key not in MACROS for name, _ in found)
    wrong += [f"{name} is not in the table" for name in extra]
    report.item("macros", not wrong, "; ".join(wrong) if wrong else f"{len(MACROS)} macros placed with their orientations")


def check_halos(report, layout, masters, core):
    scale = layout["scale"]
    macros = [(name, outline(component, masters, scale)) for name, component in layout["components"].items()
              if component["at"] and masters.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    covers = layout["blockages"] + [box for _, box in macros]

    def open_side(box, side):
        for depth in (0.5 * scale, (HALO_UM - 0.5) * scale):
            for share in (0.1, 0.5, 0.9):
                if side in ("west", "east"):
                    point = (box[0] - depth if side == "west" else box[2] + depth, box[1] + share * (box[3] - box[1]))
                else:
                    point = (box[0] + share * (box[2] - box[0]), box[1] - depth if side == "south" else box[3] + depth)
                if core and inside(point, core) and not any(inside(point, cover) for cover in covers):
                    return True
        return False

    bare = [f"{name} {side}" for name, box in macros for side in ("west", "east", "south", "north") if open_side(box, side)]
    if not macros:
        return report.item("halos", False, "no placed macro")
    report.item("halos", not bare, "; ".join(bare[:6]) + (f" and {len(bare) - 6} more" if len(bare) > 6 else "") + " lack a placement blockage"
                if bare else f"placement blockages {HALO_UM:g} um deep on every side of {len(macros)} macros")


def check_scan(report, layout, masters):
    flops = {name: component for name, component in layout["components"].items() if FLOP.match(component["master"])}
    plain = sorted(name for name, component in flops.items() if not SCAN_FLOP.match(component["master"]))
    report.item("scan_swap", bool(flops) and not plain,
                f"{len(plain)} of {len(flops)} flops are not scan flops: {', '.join(plain[:4])}" if plain
                else f"all {len(flops)} flops are scan flops" if flops else "no flop found")

    scan_inputs = sorted(name for name in layout["pins"] if fnmatch.fnmatchcase(name, "scan_in*"))
    sinks, net_of = layout["nets"], {}
    for net, pins in sinks.items():
        for instance, pin in pins:
            net_of[instance, pin] = net
    stitched = any(instance != "PIN" for name in scan_inputs for instance, _ in sinks.get(layout["pins"][name]["net"], []))
    if not stitched:
        print("note scan_chains: the chains are not stitched yet, so only the swap was checked")
        return

    def reach(net, depth=64):
        """Scan pins and scan outputs that the net reaches through buffers, inverters and one scan-out gate."""
        found, ends, seen, todo = [], [], set(), [(net, 0, False)]
        while todo:
            net, level, gated = todo.pop()
            if net in seen or level > depth:
                continue
            seen.add(net)
            for instance, pin in sinks.get(net, []):
                if instance == "PIN":
                    ends += [pin] if fnmatch.fnmatchcase(pin, "scan_out*") else []
                    continue
                master = layout["components"].get(instance, {}).get("master", "")
                if instance in flops and pin == "SCD":
                    found.append(instance)
                elif instance not in flops and (PASS_THROUGH.match(master) or not gated):
                    for output in masters.get(master, {}).get("outputs", ()):
                        if (instance, output) in net_of:
                            todo.append((net_of[instance, output], level + 1, gated or not PASS_THROUGH.match(master)))
        return found, ends

    chains, faults, on_chain = 0, [], set()
    for port in scan_inputs:
        found, ends = reach(layout["pins"][port]["net"])
        length = 0
        while len(found) == 1 and found[0] not in on_chain:
            flop = found[0]
            on_chain.add(flop)
            length += 1
            outputs = [net_of[flop, pin] for pin in ("Q", "Q_N") if (flop, pin) in net_of]
            found, ends = [], []
            for net in outputs:
                more, out = reach(net)
                found += more
                ends += out
        if len(found) > 1:
            faults.append(f"{port} forks after {length} flops")
        elif len(ends) != 1:
            faults.append(f"{port} reaches {len(ends)} scan outputs after {length} flops")
        else:
            chains += 1
    # Spare flops whose output is open stay off the chains until an ECO
    # takes them.
    idle = {name for name in flops if name.startswith("spare_") and (name, "Q") not in net_of and (name, "Q_N") not in net_of}
    missed = len(flops) - len(on_chain) - len(idle - on_chain)
    faults += [f"{missed} flops are on no chain"] if missed else []
    report.item("scan_chains", chains == CHAINS and not faults,
                f"{chains} chains through {len(on_chain)} flops (wanted {CHAINS}), {len(idle - on_chain)} idle spare flops off them"
                + (": " + "; ".join(faults[:4]) if faults else ""))


def check_layers(report, settings, source):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low not in LAYERS or high not in LAYERS:
        return report.item("routing_layers", False, f"MIN_ROUTING_LAYER {low} and MAX_ROUTING_LAYER {high} in {source} are not both layers")
    good = LAYERS.index(low) >= LAYERS.index(SIGNAL_LAYERS[0]) and high == SIGNAL_LAYERS[1] and LAYERS.index(low) <= LAYERS.index(high)
    report.item("routing_layers", good, f"signals on {low} to {high} (wanted within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}, up to {SIGNAL_LAYERS[1]})")


def run(def_path, floorplan_path, config_path, lefs):
    masters, sites = read_lef(lefs)
    settings = read_make(config_path, {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")})
    platform = Path(settings["FLOW_HOME"]) / "platforms" / settings.get("PLATFORM", "ihp-sg13g2") / "config.mk"
    if platform.exists():
        settings = read_make(platform, settings)
    layout = read_def(def_path)
    core = core_box(layout, sites, settings)
    report = Report()
    print(f"note layout: {def_path}, settings: {config_path}")

    placed_cells = any(component["at"] and masters.get(component["master"], {}).get("class", "").startswith("CORE")
                       for component in layout["components"].values())
    if floorplan_path:
        check_utilisation(report, read_def(floorplan_path), masters, core, Path(floorplan_path).name)
    elif placed_cells:
        report.item("utilisation", False, "the layout's cells are placed, so it holds cells added after the floorplan; give --floorplan with the scan-swapped floorplan DEF")
    else:
        check_utilisation(report, layout, masters, core, Path(def_path).name)
    check_aspect(report, layout)
    check_pins(report, layout)
    check_macros(report, layout, masters)
    check_halos(report, layout, masters, core)
    check_scan(report, layout, masters)
    check_layers(report, settings, config_path)

    print(f"floorplan: {report.passed} passed, {len(report.failed)} failed")
    return 1 if report.failed else 0


# SELF-TEST
def write_sample(folder, masters, moved_pin=None, flip=None, plain_flop=None, top_layer="Metal5", open_halo=None, cut_chain=None,
                 used_spare=False):
    """A small floorplan that meets every target, with one fault if asked."""
    scale, site = 1000, (0.48, 3.78)
    cells = {"sg13g2_sdfrbp_1": 2 * CHAINS, "sg13g2_buf_1": CHAINS, "sg13g2_and2_1": CHAINS}
    cells_area = sum(masters[master]["size"][0] * masters[master]["size"][1] for master, _ in MACROS.values())
    cells_area += sum(count * masters[master]["size"][0] * masters[master]["size"][1] for master, count in cells.items())
    need = cells_area / (UTILISATION_PCT / 100)
    height = 40 + (need / 1.6) ** 0.5
    while (1.6 * height - 40) * (height - 40) > need:
        height -= 0.1
    width = 1.6 * height
    rows, columns = round((height - 40) / site[1]), round((width - 40) / site[0])
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN thurso_spm ;", f"UNITS DISTANCE MICRONS {scale} ;",
             f"DIEAREA ( 0 0 ) ( {int(width * scale)} {int(height * scale)} ) ;"]
    lines += [f"ROW ROW_{row} CoreSite {20 * scale} {int((20 + row * site[1]) * scale)} {'FS' if row % 2 else 'N'} "
              f"DO {columns} BY 1 STEP {int(site[0] * scale)} 0 ;" for row in range(rows)]

    components, blockages = [], []
    x, y, tallest = 30.0, 30.0, 0.0
    for key, (master, orient) in MACROS.items():
        size = masters[master]["size"]
        if x + size[0] > width - 40:
            x, y, tallest = 30.0, y + tallest + 2 * HALO_UM + 1, 0.0
        components.append(f"- {key.replace('[', '_').replace(']', '_')}/u_macro {master} + FIXED ( {int(x * scale)} {int(y * scale)} ) "
                          f"{flip[1] if flip and flip[0] == key else orient} ;")
        if key != open_halo:
            blockages.append(f"- PLACEMENT RECT ( {int((x - HALO_UM) * scale)} {int((y - HALO_UM) * scale)} ) "
                             f"( {int((x + size[0] + HALO_UM) * scale)} {int((y + size[1] + HALO_UM) * scale)} ) ;")
        x += size[0] + 2 * HALO_UM + 1
        tallest = max(tallest, size[1])

    nets = []
    for index in range(CHAINS):
        first = "sg13g2_dfrbp_1" if plain_flop == index else "sg13g2_sdfrbp_1"
        components += [f"- u_core/chain_{index}_a {first} ;", f"- u_core/chain_{index}_b sg13g2_sdfrbp_1 ;",
                       f"- u_core/hop_{index} sg13g2_buf_1 ;", f"- u_core/gate_{index} sg13g2_and2_1 ;"]
        nets += [f"- scan_in[{index}] ( PIN scan_in[{index}] ) ( u_core/chain_{index}_a SCD ) ;",
                 f"- hop_in_{index} ( u_core/chain_{index}_a Q ) ( u_core/hop_{index} A ) ;",
                 f"- hop_out_{index} ( u_core/hop_{index} X ) " + ("" if cut_chain == index else f"( u_core/chain_{index}_b SCD ) ") + ";",
                 f"- last_{index} ( u_core/chain_{index}_b Q ) ( u_core/gate_{index} A ) ;",
                 f"- scan_out[{index}] ( PIN scan_out[{index}] ) ( u_core/gate_{index} X ) ;"]
    nets.append("- scan_mode ( PIN scan_mode ) " + " ".join(f"( u_core/gate_{index} B )" for index in range(CHAINS)) + " ;")
    components += ["- spare_locus_sdfrbp_1_0 sg13g2_sdfrbp_1 ;"]
    if used_spare:
        nets.append("- spare_output ( spare_locus_sdfrbp_1_0 Q ) ( u_core/gate_0 B ) ;")

    edges = {"west": (0, 0.5), "east": (1, 0.5), "south": (0.5, 0), "north": (0.5, 1)}
    names = ["core_clk", "core_rst_n", "grad_valid", "grad_ready", "refill_valid", "refill_ready", "ring_clk", "ring_rst_n",
             "ring_in_valid", "ring_out_valid", "scan_en", "scan_mode", "rf_valid", "rx_clk", "rx_rst_n", "rx_in_valid", "rx_out_valid"]
    names += [f"scan_in[{index}]" for index in range(CHAINS)] + [f"scan_out[{index}]" for index in range(CHAINS)]
    pins = []
    for number, name in enumerate(names):
        edge = next(edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(name, pattern))
        edge = moved_pin[1] if moved_pin and moved_pin[0] == name else edge
        share = (number + 1) / (len(names) + 1)
        px = edges[edge][0] * width if edges[edge][0] != 0.5 else share * width
        py = edges[edge][1] * height if edges[edge][1] != 0.5 else share * height
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) "
                    f"+ PLACED ( {int(px * scale)} {int(py * scale)} ) N ;")

    for title, body in (("COMPONENTS", components), ("PINS", pins), ("BLOCKAGES", blockages), ("NETS", nets)):
        lines += [f"{title} {len(body)} ;", *body, f"END {title}"]
    lines.append("END DESIGN")
    (folder / "sample.def").write_text("\n".join(lines) + "\n")
    (folder / "config.mk").write_text(f"export PLATFORM = ihp-sg13g2\nexport MAX_ROUTING_LAYER = {top_layer}\n")


def selftest(lefs):
    masters, _ = read_lef(lefs)
    cases = [
        ("clean", {}, None),
        ("rf_valid on the west edge", {"moved_pin": ("rf_valid", "west")}, "pins"),
        ("u_sine turned over", {"flip": ("u_sine", "MX")}, "macros"),
        ("u_weight[2] without its halo", {"open_halo": "u_weight[2]"}, "halos"),
        ("one flop left unswapped", {"plain_flop": 3}, "scan_swap"),
        ("chain 5 cut after its first flop", {"cut_chain": 5}, "scan_chains"),
        ("a spare flop in use but on no chain", {"used_spare": True}, "scan_chains"),
        ("signals up to TopMetal1", {"top_layer": "TopMetal1"}, "routing_layers"),
    ]
    wrong = 0
    for title, fault, item in cases:
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            write_sample(folder, masters, **fault)
            print(f"--- {title}")
            with contextlib.redirect_stdout(io.StringIO()) as output:
                status = run(folder / "sample.def", None, folder / "config.mk", lefs)
            text = output.getvalue()
            print(text, end="")
            failed = re.findall(r"^FAIL (\w+):", text, re.M)
            expected = [item] if item else []
            good = failed == expected and status == (1 if item else 0)
            wrong += not good
            print(f"{'ok  ' if good else 'FAIL'} selftest {title}: failed items {failed or 'none'}, expected {expected or 'none'}")
    print(f"selftest: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    default_lefs = [flow_home / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"] + [sram / f"{master}.lef" for master in sorted({master for master, _ in MACROS.values()})]
    parser = argparse.ArgumentParser(description="Hold a layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("def_path", nargs="?", type=Path, help="layout DEF, from the floorplan onwards")
    parser.add_argument("--floorplan", type=Path, help="scan-swapped DEF at the floorplan, for the utilisation")
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"))
    parser.add_argument("--lef", type=Path, action="append", help="LEF files (default: the kit's cells and the three SRAMs)")
    parser.add_argument("--selftest", action="store_true", help="run on made-up layouts, one clean and some with a fault each")
    args = parser.parse_args()
    lefs = args.lef or default_lefs
    missing = [str(path) for path in [*lefs, args.def_path, args.floorplan, None if args.selftest else args.config] if path and not Path(path).exists()]
    if missing:
        print(f"FAIL inputs: missing {', '.join(missing)}")
        return 1
    if args.selftest:
        return selftest(lefs)
    if args.def_path is None:
        parser.error("give a DEF, or --selftest")
    return run(args.def_path, args.floorplan, args.config, lefs)


if __name__ == "__main__":
    sys.exit(main())
