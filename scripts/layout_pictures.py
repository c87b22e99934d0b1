#!/usr/bin/env python3
import argparse
import collections
import re
import struct
import zlib
from pathlib import Path

import klayout.db as db
import numpy as np

import clock_tree
from check_floorplan import read_lef, statements, unescape

# COLOURS
UNIT_COLOURS = {
    "u_eddy": "#e6194b",
    "u_slice_phase": "#f58231",
    "u_phasor": "#ffe119",
    "u_lane[0]": "#1d3fbf",
    "u_lane[1]": "#42b4f4",
    "u_lane[2]": "#000075",
    "u_lane[3]": "#469990",
    "u_wave": "#3cb44b",
    "u_weight": "#911eb4",
    "u_geometry": "#9a6324",
    "u_sine": "#fabed4",
    "u_control": "#800000",
    "u_frame": "#ffc98f",
    "u_passthrough": "#00e5ff",
}
SPARE = "#ff00ff"
SPARE_EDGE = "#000000"
OTHER_UNITS = ["#bcf60c", "#808000", "#e6beff", "#aaffc3", "#fffac8"]
REST = {
    "top level": "#000000",
    "clock tree": "#606060",
    "repair buffers": "#9e9e9e",
    "antenna diodes": "#c4c4c4",
    "fill": "#e8e8e8",
}
REPAIR = re.compile(r"^(rebuffer|hold|fanout|load_slew|max_cap|input|output|split|wire|repeater|eco_)\d*")
NUMBERED = re.compile(r"^(_\d+_|remap\d+)$")
SRAM = "#c8d2dc"
HALO = "#000000"
PARTIAL = "#d00000"


def rgb(colour):
    return np.array([int(colour[index:index + 2], 16) for index in (1, 3, 5)], dtype=float)


# LAYOUT
def read_layout(def_path, lef_paths):
    masters, _ = read_lef(lef_paths)
    layout = {"scale": 1000.0, "die": None, "cells": {}, "nets": [], "blockages": []}
    for section, text in statements(def_path):
        words = text.split()
        if section == "UNITS":
            layout["scale"] = float(words[3])
        elif section == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", text)]
            layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS":
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not placed:
                continue
            master = masters[words[2]]
            width, height = (value * layout["scale"] for value in master["size"])
            if placed[3] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(placed[1]), int(placed[2])
            layout["cells"][unescape(words[1])] = {
                "master": words[2],
                "block": master["class"].startswith("BLOCK"),
                "outputs": master["outputs"],
                "box": (x, y, x + int(width), y + int(height)),
            }
        elif section == "NETS":
            head = text.split(" + ")[0]
            layout["nets"].append([tuple(unescape(part) for part in pair) for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            density = re.search(r"\+ PARTIAL (\S+)", text)
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                layout["blockages"].append((tuple(int(value) for value in box), float(density[1]) if density else None))
    return layout


# DRAWING
class Picture:
    def __init__(self, die, scale, um_per_pixel, panel):
        self.die, self.step = die, um_per_pixel * scale
        self.margin = 40
        self.width = int((die[2] - die[0]) / self.step) + 2 * self.margin + panel
        self.height = int((die[3] - die[1]) / self.step) + 2 * self.margin
        self.image = np.full((self.height, self.width, 3), 255.0)
        self.font = db.TextGenerator.default_generator()

    def pixel(self, x, y):
        return (int(round(self.margin + (x - self.die[0]) / self.step)),
                int(round(self.height - self.margin - (y - self.die[1]) / self.step)))

    def raster(self, boxes):
        """Share of each pixel of the die that the boxes cover, top row first."""
        region = db.Region()
        for box in boxes:
            region.insert(db.Box(*box))
        nx = int((self.die[2] - self.die[0]) / self.step)
        ny = int((self.die[3] - self.die[1]) / self.step)
        step = int(self.step)
        area = region.rasterize(db.Point(int(self.die[0]), int(self.die[1])), db.Vector(step, step), db.Vector(step, step), nx, ny)
        return np.array(area)[::-1] / float(step * step)

    def paste(self, colours):
        ny, nx = colours.shape[:2]
        top = self.height - self.margin - ny
        self.image[top:top + ny, self.margin:self.margin + nx] = colours

    def box(self, box):
        """Pixel box (left, top, right, bottom) of a box in database units."""
        x0, y1 = self.pixel(box[0], box[1])
        x1, y0 = self.pixel(box[2], box[3])
        return x0, y0, x1, y1

    def fill(self, box, colour):
        x0, y0, x1, y1 = (max(value, 0) for value in box)
        self.image[y0:y1, x0:x1] = rgb(colour)

    def frame(self, box, colour, width=1, dash=0):
        x0, y0, x1, y1 = box
        x1, y1 = x1 - 1, y1 - 1
        ink = rgb(colour)
        xs = np.arange(x0, x1 + 1).clip(0, self.width - 1)
        ys = np.arange(y0, y1 + 1).clip(0, self.height - 1)
        if dash:
            xs = xs[(xs - x0) // dash % 2 == 0]
            ys = ys[(ys - y0) // dash % 2 == 0]
        for offset in range(width):
            for y in (y0 + offset, y1 - offset):
                self.image[y, xs] = ink
            for x in (x0 + offset, x1 - offset):
                self.image[ys, x] = ink

    def text(self, x, y, string, size=12, colour="#000000", centre=False):
        """Writes the string with its baseline at pixel row y; the font has capitals only."""
        region = self.font.text(string, 0.001, 1.0)
        step = self.font.dheight() / 0.001 / size
        width = int(region.bbox().width() / step) + 2
        below = size // 3
        area = np.array(region.rasterize(db.Point(0, -int(below * step)), db.Vector(step, step), db.Vector(step, step),
                                         width, size + below))[::-1] / (step * step)
        left = x - width // 2 if centre else x
        top = y - size
        ink = area.clip(0, 1)[..., None]
        rows = slice(max(top, 0), min(top + ink.shape[0], self.height))
        columns = slice(max(left, 0), min(left + ink.shape[1], self.width))
        ink = ink[rows.start - top:rows.stop - top, columns.start - left:columns.stop - left]
        self.image[rows, columns] = self.image[rows, columns] * (1 - ink) + rgb(colour) * ink
        return width

    def save(self, path):
        pixels = self.image.clip(0, 255).astype(np.uint8)
        raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_macros(picture, layout):
    for name, cell in layout["cells"].items():
        if not cell["block"]:
            continue
        x0, y0, x1, y1 = picture.box(cell["box"])
        picture.fill((x0, y0, x1, y1), SRAM)
        picture.frame((x0, y0, x1, y1), "#000000", 2)
        unit = re.sub(r"\.(u_sram\.)?u_macro$", "", name)
        size = re.search(r"_(\d+x\d+)_", cell["master"])
        picture.text((x0 + x1) // 2, (y0 + y1) // 2, unit, 16, centre=True)
        picture.text((x0 + x1) // 2, (y0 + y1) // 2 + 22, size[1] if size else cell["master"], 12, "#404040", centre=True)


# UNITS
def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    top = re.split(r"[./]", name)[0]
    if re.match(r"^u_\w+(\[\d+\])?$", top) and top != name:
        return top
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree"
    if name.startswith(("sram_antenna_", "ANTENNA")):
        return "antenna diodes"
    if name.startswith("FILLER"):
        return "fill"
    if REPAIR.match(name):
        return "repair buffers"
    if NUMBERED.match(name):
        return None
    return "top level"


def assign_units(layout):
    """Unit of every logic cell; cells named by number take the unit of the cells that they drive."""
    named = {name: unit_of(name) for name in layout["cells"]}
    home = {name: unit for name, unit in named.items() if unit and unit.startswith("u_")}
    loads, drivers = collections.defaultdict(list), collections.defaultdict(list)
    for pins in layout["nets"]:
        if len(pins) > 40:
            continue
        cells = layout["cells"]
        source = [inst for inst, pin in pins if inst in cells and pin in cells[inst]["outputs"]]
        sinks = [inst for inst, pin in pins if inst in cells and pin not in cells[inst]["outputs"]]
        for driver in source:
            loads[driver] += sinks
            for sink in sinks:
                drivers[sink].append(driver)

    # Buffers and tie cells pass a unit on, but keep their own colour.
    open_cells = [name for name, unit in named.items() if unit in (None, "repair buffers", "clock tree")]
    for neighbours in (loads, drivers):
        changed = True
        while changed:
            changed = False
            for name in open_cells:
                if name in home:
                    continue
                votes = collections.Counter(home[other] for other in neighbours[name] if other in home)
                if votes:
                    home[name] = votes.most_common(1)[0][0]
                    changed = True
    return {name: named[name] or home.get(name, "top level") for name in layout["cells"]}


def draw_units(args):
    layout = read_layout(args.def_file, args.lef)
    picture = Picture(layout["die"], layout["scale"], args.resolution, 330)
    units = assign_units(layout)
    boxes = collections.defaultdict(list)
    for name, cell in layout["cells"].items():
        if not cell["block"]:
            boxes[units[name]].append(cell["box"])

    found = sorted(unit for unit in boxes if unit.startswith("u_"))
    colours = {}
    extra = iter(OTHER_UNITS * 4)
    for unit in found:
        colours[unit] = UNIT_COLOURS.get(unit) or UNIT_COLOURS.get(unit.split("[")[0]) or next(extra)
    colours.update(REST)
    colours["spare cells"] = SPARE

    # A pixel takes the colour of the category that covers most of it, at
    # full strength from 40% of logic up. Sparser pixels fade into the fill
    # in quarter steps, so that a sparse area looks sparse.
    shares = {category: picture.raster(boxes[category]) for category in colours if boxes.get(category)}
    logic_categories = [category for category in shares if category != "fill"]
    stack = np.stack([shares[category] for category in logic_categories])
    logic = stack.sum(axis=0)
    palette = np.array([rgb(colours[category]) for category in logic_categories])
    mixed = palette[stack.argmax(axis=0)]
    ground = np.full(mixed.shape, 255.0)
    if "fill" in shares:
        covered = np.minimum(shares["fill"] + logic, 1)[..., None]
        ground = ground * (1 - covered) + rgb(REST["fill"]) * covered
    alpha = np.ceil(np.minimum(logic / 0.4, 1) * 4)[..., None] / 4
    picture.paste(ground * (1 - alpha) + mixed * alpha)

    # Spare cells get a dark edge, so that a single one can be seen, and
    # each island (the name's second word) a frame a few pixels out.
    islands = {}
    for name, cell in layout["cells"].items():
        if name.startswith("spare_") and not cell["block"]:
            x0, y0, x1, y1 = picture.box(cell["box"])
            picture.fill((x0, y0, x1 + 1, y1 + 1), SPARE)
            picture.frame((x0 - 1, y0 - 1, x1 + 2, y1 + 2), SPARE_EDGE)
            island = name.split("_")[1] + ("_" + "_".join(name.split("_")[2:4]) if name.split("_")[1] == "grid" else "")
            if island in islands:
                a, b, c, d = islands[island]
                islands[island] = (min(a, x0), min(b, y0), max(c, x1), max(d, y1))
            else:
                islands[island] = (x0, y0, x1, y1)
    for x0, y0, x1, y1 in islands.values():
        picture.frame((x0 - 4, y0 - 4, x1 + 5, y1 + 5), SPARE, 2)

    for box, density in layout["blockages"]:
        if density is None:
            picture.frame(picture.box(box), HALO, 1, dash=4)
    draw_macros(picture, layout)
    for box, density in layout["blockages"]:
        if density is not None:
            x0, y0, _, _ = picture.box(box)
            picture.frame(picture.box(box), PARTIAL, 2)
            picture.text(x0 + 3, y0 + 13, f"{density:.0f}%", 11, PARTIAL)
    picture.frame(picture.box(layout["die"]), "#000000")

    # LEGEND
    counts = collections.Counter(units[name] for name, cell in layout["cells"].items() if not cell["block"])
    x = picture.width - 320
    y = picture.margin
    picture.text(x, y + 12, Path(args.def_file).name, 12)
    y += 30
    # Instances of one family that share a colour share a line.
    entries = collections.defaultdict(list)
    for unit in found + ["top level", "spare cells", "clock tree", "repair buffers", "antenna diodes", "fill"]:
        entries[colours[unit]].append(unit)
    for colour, members in entries.items():
        label = members[0]
        if len(members) > 1:
            indices = [re.search(r"\[(\d+)\]", member)[1] for member in members]
            label = f"{members[0].split('[')[0]}[{min(indices, key=int)}..{max(indices, key=int)}]"
        picture.fill((x, y, x + 22, y + 14), colour)
        picture.frame((x, y, x + 22, y + 14), "#000000")
        picture.text(x + 30, y + 13, f"{label} {sum(counts.get(member, 0) for member in members)}", 12)
        y += 21
    y += 8
    picture.fill((x, y, x + 22, y + 14), SRAM)
    picture.frame((x, y, x + 22, y + 14), "#000000", 2)
    picture.text(x + 30, y + 13, "SRAM", 12)
    y += 21
    picture.frame((x, y, x + 22, y + 14), HALO, dash=4)
    picture.text(x + 30, y + 13, "SRAM halo, no cells", 12)
    y += 21
    picture.frame((x, y, x + 22, y + 14), PARTIAL, 2)
    picture.text(x + 30, y + 13, "density limit", 12)
    y += 21
    picture.frame((x, y, x + 22, y + 14), SPARE, 2)
    picture.text(x + 30, y + 13, f"spare island {len(islands)}", 12)
    y += 34
    for line in ("numbered logic takes the unit", "of the cells that it drives"):
        picture.text(x, y, line, 11, "#404040")
        y += 17
    picture.save(args.png)


# CONGESTION
def read_heatmap(path):
    table = np.loadtxt(path, delimiter=",", skiprows=1, ndmin=2)
    return table[:, :4], table[:, 4] / 100


def tracks(share):
    """Capacity in tracks; the heat map gives it as a share of the largest gcell's."""
    for largest in range(1, 1000):
        counts = share * largest
        if np.all(np.abs(counts - np.round(counts)) < 0.02):
            return np.round(counts)
    raise SystemExit("capacity map has no whole track counts")


def draw_congestion(args):
    layout = read_layout(args.def_file, args.lef)
    folder = Path(args.congestion)
    free = collections.defaultdict(float)
    used = collections.defaultdict(float)
    for path in sorted(folder.glob("routed_capacity_*.csv")):
        layer, direction = path.stem.split("_")[2:]
        boxes, capacity = read_heatmap(path)
        capacity = tracks(capacity)
        _, reserved = read_heatmap(folder / f"reserved_congestion_{layer}_{direction}.csv")
        _, routed = read_heatmap(folder / f"routed_congestion_{layer}_{direction}.csv")
        free[direction] = free[direction] + capacity * (1 - reserved)
        used[direction] = used[direction] + capacity * (routed - reserved)
    value = np.full(len(boxes), np.nan)
    for direction in free:
        open_gcells = free[direction] >= 1
        ratio = np.where(open_gcells, used[direction] / np.maximum(free[direction], 1), np.nan)
        value = np.fmax(value, ratio)

    picture = Picture(layout["die"], layout["scale"], args.resolution, 300)
    scale = layout["scale"]
    for (x0, y0, x1, y1), share in zip(boxes, value):
        colour = "#a0a0a0" if np.isnan(share) else heat(share)
        picture.fill(picture.box((x0 * scale, y0 * scale, x1 * scale, y1 * scale)), colour)
    draw_macros(picture, layout)
    picture.frame(picture.box(layout["die"]), "#000000")

    # SCALE
    x = picture.width - 280
    top = picture.margin + 60
    height = picture.height - 2 * picture.margin - 200
    picture.text(x, picture.margin + 12, Path(args.def_file).name, 12)
    picture.text(x, picture.margin + 34, "used over free tracks", 12)
    for row in range(height):
        picture.fill((x, top + row, x + 30, top + row + 1), heat(1 - row / (height - 1)))
    picture.frame((x, top, x + 30, top + height), "#000000")
    for percent in range(0, 101, 20):
        y = top + int((1 - percent / 100) * (height - 1))
        picture.fill((x + 30, y, x + 38, y + 1), "#000000")
        picture.text(x + 44, y + 6, f"{percent}%", 12)
    y = top + height + 24
    picture.fill((x, y, x + 30, y + 14), "#a0a0a0")
    picture.text(x + 38, y + 13, "no free track", 12)
    y += 34
    worst = np.nanmax(value)
    for line in (f"worst gcell {100 * worst:.0f}%", "worse direction of the two,", "summed over its layers",
                 "reserves and blockages", "are not counted as free"):
        picture.text(x, y, line, 11, "#404040")
        y += 17
    picture.save(args.png)
    hottest = int(np.nanargmax(value))
    print(f"worst gcell {boxes[hottest].tolist()} um at {100 * worst:.0f}%")


def heat(share):
    """Blue through green and yellow to red at 100%, magenta above."""
    if share > 1.0:
        return "#ff00ff"
    stops = [(0.0, "#1a237e"), (0.25, "#1e88e5"), (0.5, "#43a047"), (0.75, "#fdd835"), (0.9, "#fb8c00"), (1.0, "#d50000")]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            colour = rgb(low_colour) * (1 - mix) + rgb(high_colour) * mix
            return "#" + "".join(f"{int(round(value)):02x}" for value in colour)
    return stops[-1][1]


# CLOCK TREE
def draw_tree(args):
    layout = read_layout(args.def_file, args.lef)
    design = clock_tree.read_def(args.def_file)
    tree, nets, sinks, _ = clock_tree.walk(design, args.clock)
    routes = clock_tree.read_routes(args.def_file, set(nets))
    deepest = max(nets.values())
    colour = {level: heat(level / deepest) for level in range(deepest + 1)}

    picture = Picture(layout["die"], layout["scale"], args.resolution, 300)
    for name, cell in layout["cells"].items():
        if cell["block"]:
            picture.fill(picture.box(cell["box"]), SRAM)

    # Leaves are drawn first, so that the trunk stays on top.
    for net, level in sorted(nets.items(), key=lambda item: -item[1]):
        for _, x0, y0, x1, y1 in routes[net]:
            left, top = picture.pixel(min(x0, x1), max(y0, y1))
            right, bottom = picture.pixel(max(x0, x1), min(y0, y1))
            picture.fill((left, top, right + 1, bottom + 1), colour[level])
    for name, cell in sorted(tree.items(), key=lambda item: -item[1]["level"]):
        x0, y0, x1, y1 = picture.box(layout["cells"][name]["box"])
        x, y = (x0 + x1) // 2, (y0 + y1) // 2
        if cell["kind"] == "clock gate":
            picture.fill((x - 3, y - 3, x + 4, y + 4), "#000000")
            picture.fill((x - 2, y - 2, x + 3, y + 3), "#ffffff")
        elif cell["level"] <= args.trunk:
            picture.fill((x - 4, y - 4, x + 5, y + 5), "#000000")
            picture.fill((x - 3, y - 3, x + 4, y + 4), colour[cell["level"]])

    for name, cell in layout["cells"].items():
        if cell["block"]:
            x0, y0, x1, y1 = picture.box(cell["box"])
            picture.frame((x0, y0, x1, y1), "#808080", 1)
            unit = re.sub(r"\.(u_sram\.)?u_macro$", "", name)
            picture.text((x0 + x1) // 2, (y0 + y1) // 2, unit, 14, "#606060", centre=True)
    picture.frame(picture.box(layout["die"]), "#000000")

    # LEGEND
    counts = collections.Counter(cell["level"] for cell in tree.values())
    x = picture.width - 280
    y = picture.margin
    picture.text(x, y + 12, f"{Path(args.def_file).name} {args.clock}", 12)
    y += 22
    picture.text(x, y + 12, "level: cells it holds", 12)
    y += 24
    for level in range(deepest + 1):
        picture.fill((x, y, x + 22, y + 12), colour[level])
        label = "port net" if level == 0 else f"{level}: {counts[level]}"
        picture.text(x + 30, y + 12, label, 12)
        y += 18
    y += 10
    picture.fill((x + 6, y, x + 15, y + 9), "#000000")
    picture.fill((x + 7, y + 1, x + 14, y + 8), colour[1])
    picture.text(x + 30, y + 11, f"tree cell, levels 1 to {args.trunk}", 12)
    y += 20
    picture.fill((x + 7, y, x + 14, y + 7), "#000000")
    picture.fill((x + 8, y + 1, x + 13, y + 6), "#ffffff")
    picture.text(x + 30, y + 9, "clock gate", 12)
    y += 20
    picture.fill((x, y, x + 22, y + 12), SRAM)
    picture.text(x + 30, y + 12, "SRAM", 12)
    y += 30
    depths = [depth for _, _, depth, _ in sinks]
    for line in (f"{len(sinks)} sinks, {min(depths)} to {max(depths)}", "cells from the port",
                 "a wire takes the level", "of its driver"):
        picture.text(x, y, line, 11, "#404040")
        y += 17
    picture.save(args.png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture", choices=["units", "congestion", "tree"])
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", help="folder of the heat maps from flow/congestion.tcl")
    parser.add_argument("--resolution", type=float, default=2.2, help="um a pixel")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--trunk", type=int, default=10, help="tree cells are marked down to this level")
    args = parser.parse_args()
    if args.picture == "units":
        draw_units(args)
    elif args.picture == "tree":
        draw_tree(args)
    else:
        draw_congestion(args)


if __name__ == "__main__":
    main()
