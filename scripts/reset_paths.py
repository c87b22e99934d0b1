#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# LIBERTY
# Each cell's pin directions and, for registers, which inputs are the clock
# and the asynchronous clear or preset. Every other register input is data.


def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, flags=re.M):
        name = match.group(1)
        depth = 0
        index = match.end() - 1
        while True:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        body = text[match.end():index]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            if direction is None:
                sys.exit(f"reset_paths: {path}: pin {pin.group(1)} of {name} has no direction")
            pins[pin.group(1)] = direction.group(1)
        for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", bus.group(2))
            pins[bus.group(1)] = direction.group(1) if direction else "input"
        register = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
        register = register or "clock_gating_integrated_cell" in body
        control = set()
        clock = set()
        for attribute, value in re.findall(r"\b(clear|preset|clocked_on|enable)\s*:\s*\"([^\"]*)\"", body):
            names = set(re.findall(r"[A-Za-z_]\w*", value))
            (clock if attribute in ("clocked_on", "enable") else control).update(names)
        for pin, text_block in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            if re.search(r"\bclock\s*:\s*true", text_block):
                clock.add(pin)
        cells[name] = {"pins": pins, "register": register, "clock": clock, "control": control}


# NETLIST
# A flat Verilog netlist: one module, cell instances with named pins.


def strip_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [strip_name(part) for part in re.split(r",(?![^\[]*\])", inner) if part.strip()]
    return [strip_name(expression)] if expression else []


def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, flags=re.M)
    if len(modules) != 1:
        sys.exit(f"reset_paths: {path} holds {len(modules)} modules, and a flat netlist is expected")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    statements = [statement.strip() for statement in re.split(r";(?=\s)", body) if statement.strip()]
    drivers = {}
    loads = defaultdict(list)
    instances = {}
    aliases = []
    for statement in statements:
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((strip_name(left), strip_name(right)))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if match is None:
            sys.exit(f"reset_paths: {path}: statement not understood: {statement[:120]}")
        cell, name, connections = match.group(1), strip_name(match.group(2)), match.group(3)
        if cell not in cells:
            sys.exit(f"reset_paths: {path}: cell {cell} of {name} is in no Liberty file given")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            if pin not in cells[cell]["pins"]:
                sys.exit(f"reset_paths: {path}: {cell} has no pin {pin} ({name})")
            pins[pin] = split_nets(expression)
            for net in pins[pin]:
                if cells[cell]["pins"][pin] == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        instances[name] = (cell, pins)
    for left, right in aliases:
        loads[right].append(("assign", left))
    return instances, loads


# TRACE
# Forward through combinational cells from each source net, to the
# registers' inputs.


def trace(source, instances, loads, cells):
    endpoints = []
    seen = {source}
    queue = [source]
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, []):
            if name == "assign":
                if pin not in seen:
                    seen.add(pin)
                    queue.append(pin)
                continue
            cell, pins = instances[name]
            library = cells[cell]
            if library["register"]:
                if pin in library["control"]:
                    kind = "clear"
                elif pin in library["clock"]:
                    kind = "clock"
                else:
                    kind = "data"
                endpoints.append((name, pin, cell, kind))
                continue
            for out_pin, nets in pins.items():
                if library["pins"].get(out_pin) != "output":
                    continue
                for out_net in nets:
                    if out_net not in seen:
                        seen.add(out_net)
                        queue.append(out_net)
    return endpoints


def check(netlist, liberty, sources, allow):
    cells = {}
    for path in liberty:
        read_liberty(path, cells)
    if not cells:
        sys.exit("reset_paths: no cells read from the Liberty files")
    instances, loads = read_netlist(netlist, cells)

    failures = 0
    for source in sources:
        if source not in instances:
            sys.exit(f"reset_paths: no instance {source} in {args.netlist}")
        cell, pins = instances[source]
        outputs = [net for pin, nets in pins.items() if cells[cell]["pins"][pin] == "output" for net in nets]
        if len(outputs) != 1:
            sys.exit(f"reset_paths: {source} drives {len(outputs)} nets, not one")
        endpoints = trace(outputs[0], instances, loads, cells)
        counts = defaultdict(int)
        for name, pin, register_cell, kind in endpoints:
            allowed = kind == "data" and any(name.startswith(prefix) for prefix in allow)
            if kind == "data" and not allowed:
                counts["data"] += 1
                failures += 1
                print(f"FAIL {source}: reaches {name} pin {pin} ({register_cell}) through logic")
            else:
                counts["sampled" if allowed else kind] += 1
        if not endpoints:
            sys.exit(f"reset_paths: {source} reaches no register, so the trace is not understood")
        print(f"{source}: {counts['clear']} clear pins, {counts['sampled']} sampling inputs, "
              f"{counts['data']} other data inputs, {counts['clock']} clock pins")
    return failures


# SELF TEST
# A reset copy that clears one flop, is sampled by a second and reaches a
# third through a NAND must fail once, and pass with the third allowed.
SELFTEST_NETLIST = """module top(clk, rst_n, scan_mode, a, q);
  input clk, rst_n, scan_mode, a;
  output [2:0] q;
  wire held, copy, gated;
  sg13g2_dfrbpq_1 \\u_sync.held  (.Q(held), .D(a), .RESET_B(rst_n), .CLK(clk));
  sg13g2_mux2_1 \\u_sync.u_bypass  (.X(copy), .A0(held), .A1(rst_n), .S(scan_mode));
  sg13g2_dfrbpq_1 \\cleared  (.Q(q[0]), .D(a), .RESET_B(copy), .CLK(clk));
  sg13g2_dfrbpq_1 \\sample  (.Q(q[1]), .D(copy), .RESET_B(rst_n), .CLK(clk));
  sg13g2_nand2_1 \\gate  (.Y(gated), .A(copy), .B(a));
  sg13g2_dfrbpq_1 \\late  (.Q(q[2]), .D(gated), .RESET_B(rst_n), .CLK(clk));
endmodule
"""


def selftest(liberty):
    import tempfile
    with tempfile.TemporaryDirectory() as folder:
        netlist = f"{folder}/selftest.v"
        with open(netlist, "w") as handle:
            handle.write(SELFTEST_NETLIST)
        bad = check(netlist, liberty, ["u_sync.u_bypass"], ["sample"])
        good = check(netlist, liberty, ["u_sync.u_bypass"], ["sample", "late"])
    if bad != 1 or good != 0:
        sys.exit(f"reset_paths: self test gave {bad} and {good} failures, expected 1 and 0")
    print("reset_paths: self test passed")


def main():
    parser = argparse.ArgumentParser(description="Register inputs that an asynchronously asserted reset reaches through logic")
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--source", action="append", default=[], metavar="INSTANCE",
                        help="cell whose output is an asynchronously asserted reset")
    parser.add_argument("--allow", action="append", default=[], metavar="REGISTER",
                        help="register allowed to sample a source at a data input (name prefix)")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        selftest(args.liberty)
        return
    if not args.netlist or not args.source:
        sys.exit("reset_paths: --netlist and at least one --source are needed")
    failures = check(args.netlist, args.liberty, args.source, args.allow)
    if failures:
        print(f"reset_paths: FAIL, {failures} register data inputs reached")
        sys.exit(1)
    print("reset_paths: pass")


if __name__ == "__main__":
    main()
