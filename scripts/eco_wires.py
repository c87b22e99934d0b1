#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

NET = re.compile(r"^\s*- (\S+)(.*?);\s*$", re.S | re.M)
SEGMENT = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\S+)(.*?)(?=\+ ROUTED|\+ FIXED|\+ COVER|NEW\s|\+ USE|\+ SOURCE|$)", re.S)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"ECO WIRES FAIL: {message}")
    sys.exit(1)


# WIRES PER NET AND LAYER
def read_wires(path):
    text = open(path).read()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    wires = {}
    for match in NET.finditer(text[start:end].split(";", 1)[1]):
        name, body = match.group(1), match.group(2)
        layers = defaultdict(Counter)
        lengths = Counter()
        for layer, rest in SEGMENT.findall(body):
            words = " ".join(rest.split())
            layers[layer][words] += 1
            points = POINT.findall(rest.split("RECT")[0])
            x0 = y0 = None
            for x, y in points:
                x1 = x0 if x == "*" else int(x)
                y1 = y0 if y == "*" else int(y)
                if x0 is not None:
                    lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
                x0, y0 = x1, y1
        wires[name] = (layers, lengths)
    if not wires:
        fail(f"no nets read from {path}")
    return wires


def main():
    parser = argparse.ArgumentParser(description="Nets and layers whose wires differ between two DEF files of one layout.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per um")
    args = parser.parse_args()

    base, eco = read_wires(args.base), read_wires(args.eco)
    changed = sorted(name for name in set(base) | set(eco) if base.get(name, ({}, {}))[0] != eco.get(name, ({}, {}))[0])
    nets_by_layer = Counter()
    length_before, length_after = Counter(), Counter()
    for name in changed:
        before, after = base.get(name, ({}, Counter())), eco.get(name, ({}, Counter()))
        for layer in set(before[0]) | set(after[0]):
            if before[0].get(layer) != after[0].get(layer):
                nets_by_layer[layer] += 1
        length_before.update(before[1])
        length_after.update(after[1])

    print(f"nets in base {len(base)}, in ECO {len(eco)}; nets whose wires differ {len(changed)} "
          f"(new {len(set(eco) - set(base))}, gone {len(set(base) - set(eco))})")
    print(f"{'layer':10} {'nets':>6} {'before um':>11} {'after um':>11}")
    for layer in sorted(set(nets_by_layer) | set(length_before) | set(length_after)):
        print(f"{layer:10} {nets_by_layer[layer]:6d} {length_before[layer] / args.units:11.1f} {length_after[layer] / args.units:11.1f}")


if __name__ == "__main__":
    main()
