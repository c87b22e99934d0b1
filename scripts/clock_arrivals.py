#!/usr/bin/env python3
import argparse
import statistics
import sys


def load(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["sink", "kind", "arrival_ns", "gate"]:
            raise SystemExit(f"clock-arrivals: FAIL, {path} does not start with the expected header")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"clock-arrivals: FAIL, line {number} of {path} has {len(fields)} fields")
            try:
                arrival = float(fields[2])
            except ValueError:
                raise SystemExit(f"clock-arrivals: FAIL, line {number} of {path} has no arrival: {fields[2]}")
            rows.append((fields[0], fields[1], arrival, fields[3]))
    return rows


def summary(rows):
    registers = [row for row in rows if row[1] == "register"]
    srams = [row[2] for row in rows if row[1] == "sram"]
    if not registers:
        raise SystemExit("clock-arrivals: FAIL, no core_clk register in the list")
    arrivals = [row[2] for row in registers]
    domains = {}
    for _, _, arrival, gate in registers:
        domains.setdefault(gate, []).append(arrival)
    inside = {gate: max(values) - min(values) for gate, values in domains.items()}
    means = {gate: statistics.mean(values) for gate, values in domains.items()}
    return {
        "registers": len(arrivals),
        "domains": len(domains),
        "earliest_ns": min(arrivals),
        "latest_ns": max(arrivals),
        "mean_ns": statistics.mean(arrivals),
        "spread_ns": max(arrivals) - min(arrivals),
        "largest_inside_ns": max(inside.values()),
        "largest_inside_gate": max(inside, key=inside.get),
        "port_inside_ns": inside.get("port", float("nan")),
        "median_inside_ns": statistics.median(inside.values()),
        "domain_means_ns": max(means.values()) - min(means.values()),
        "sram_earliest_ns": min(srams) if srams else float("nan"),
        "sram_latest_ns": max(srams) if srams else float("nan"),
    }


def selftest():
    rows = [("a/CLK", "register", 2.0, "port"), ("b/CLK", "register", 2.1, "port"),
            ("c/CLK", "register", 2.3, "g1"), ("d/CLK", "register", 2.35, "g1"), ("m/A_CLK", "sram", 1.5, "-")]
    figures = summary(rows)
    assert abs(figures["spread_ns"] - 0.35) < 1e-9
    assert abs(figures["largest_inside_ns"] - 0.1) < 1e-9
    assert abs(figures["domain_means_ns"] - 0.275) < 1e-9
    try:
        summary([row for row in rows if row[1] == "sram"])
    except SystemExit:
        pass
    else:
        raise AssertionError("a list without registers must fail")
    print("clock-arrivals: selftest passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", nargs="?")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return 0
    if not args.tsv:
        parser.error("the arrivals file is needed")
    figures = summary(load(args.tsv))
    print(f"core_clk registers: {figures['registers']} in {figures['domains']} domains (the port's and one a clock gate)")
    print(f"arrival: {figures['earliest_ns']:.3f} to {figures['latest_ns']:.3f} ns, mean {figures['mean_ns']:.3f} ns, "
          f"spread {figures['spread_ns']:.3f} ns")
    print(f"spread inside a domain: at most {figures['largest_inside_ns']:.3f} ns ({figures['largest_inside_gate']}), "
          f"median {figures['median_inside_ns']:.3f} ns, {figures['port_inside_ns']:.3f} ns in the port's own domain")
    print(f"spread of the domains' mean arrivals: {figures['domain_means_ns']:.3f} ns")
    print(f"SRAM clock pins: {figures['sram_earliest_ns']:.3f} to {figures['sram_latest_ns']:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
