#!/usr/bin/env python3
"""Feed points of the supply grid for the sign-off's IR drop check.

The chip's TopMetal2 straps are taken as a VSS and VDD pair every 302.4 um,
VSS at 33.76 um and VDD at 71.56 um above the die's lower edge. Each feed
point is a crossing of such a strap with a TopMetal1 strap of the block of
the same net.
"""
import argparse
import re
import sys
from pathlib import Path

NETS = {"VDD": 71.56, "VSS": 33.76}
PITCH = 302.4
LAYER = "TopMetal1"


def straps(def_text):
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    height = (int(die[4]) - int(die[2])) / scale
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    found = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        if net not in NETS:
            continue
        for x0, y0, x1, y1 in re.findall(rf"{LAYER} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x0 != x1:
                continue
            found[net].append((int(x0) / scale, int(y0) / scale, int(y1) / scale))
    return found, height


def feed_points(found, height):
    points = {}
    for net, offset in NETS.items():
        rows = [offset + index * PITCH for index in range(int(height / PITCH) + 1) if offset + index * PITCH < height]
        points[net] = [(x, y) for y in rows for x, low, high in sorted(found[net]) if low <= y <= high]
    return points


def toml(points, source):
    lines = [f"# Made by scripts/power_sources.py from {source}; do not edit by hand.", "[power]"]
    for net, items in points.items():
        lines.append(f"sources.{net} = [")
        for start in range(0, len(items), 4):
            row = ", ".join(f'["{LAYER}", {x:.2f}, {y:.2f}]' for x, y in items[start:start + 4])
            lines.append(f"    {row},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Feed points on the TopMetal1 straps of a DEF.")
    parser.add_argument("def_path", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--source", help="how the DEF is named in the file's first line")
    args = parser.parse_args()

    found, height = straps(args.def_path.read_text())
    missing = [net for net, items in found.items() if not items]
    if missing:
        print(f"power_sources: no {LAYER} straps of {', '.join(missing)} in {args.def_path}")
        return 1
    points = feed_points(found, height)
    args.out.write_text(toml(points, args.source or args.def_path.name))
    print(f"power_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
