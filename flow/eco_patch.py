#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict, deque

PATTERNS = 8192                      # random vectors a net's signature holds
MASK = (1 << PATTERNS) - 1
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{},;:.=]")


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        pin_depth = cell_depth = -1
        for line in open(path):
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "sequential": False})
                cell_depth = depth
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match and cell is not None:
                pin = match.group(2)
                pin_depth = depth
            if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", text):
                cell["sequential"] = True
            match = re.match(r"direction\s*:\s*\"?(\w+)", text)
            if match and pin is not None:
                cell["pins"][pin] = match.group(1)
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
            if match and pin is not None:
                cell["functions"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text, inputs):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()]", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def either():
        out = both()
        while peek() in ("+", "|"):
            take()
            out = f"({out} | {both()})"
        return out

    def both():
        out = differ()
        while peek() in ("*", "&"):
            take()
            out = f"({out} & {differ()})"
        return out

    def differ():
        out = factor()
        while peek() == "^":
            take()
            out = f"({out} ^ {factor()})"
        return out

    def factor():
        word = take()
        if word == "!":
            return f"(M ^ {factor()})"
        if word == "(":
            out = either()
            take()
            return out
        if word == "0":
            return "0"
        if word == "1":
            return "M"
        if word in inputs:
            return f"v[{word!r}]"
        raise ValueError(word)

    try:
        expression = either()
    except (ValueError, IndexError):
        return None
    if position != len(words):
        return None
    return compile(expression, text, "eval")


# NETLIST
def db_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_netlist(path):
    tokens = TOKEN.findall(open(path).read())
    ports = {}
    instances = []
    buses = {}
    index = 0

    def bits(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression():
        nonlocal index
        if tokens[index] == "{":
            index += 1
            items = []
            while tokens[index] != "}":
                items += expression()
                if tokens[index] == ",":
                    index += 1
            index += 1
            return items
        name = db_name(tokens[index])
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            if tokens[index + 2] == ":":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                index += 5
                return bits(name, high, low)
            bit = tokens[index + 1]
            index += 3
            return [f"{name}[{bit}]"]
        if name in buses:
            return bits(name, *buses[name])
        return [name]

    while index < len(tokens):
        word = tokens[index]
        if word in ("module", "endmodule"):
            while word == "module" and tokens[index] != ";":
                index += 1
            index += 1
            continue
        if word in ("input", "output", "inout", "wire"):
            index += 1
            span = None
            if tokens[index] == "[":
                span = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = db_name(tokens[index])
                    if span:
                        buses[name] = span
                    if word != "wire":
                        for bit in (bits(name, *span) if span else [name]):
                            ports[bit] = word
                index += 1
            index += 1
            continue
        if word == "assign":
            fail(f"{path}: assign statements are not handled")
        cell, name = word, db_name(tokens[index + 1])
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ".":
                pin = tokens[index + 1]
                index += 3
                pins[pin] = expression() if tokens[index] != ")" else []
                index += 1
            else:
                index += 1
        index += 2
        instances.append((cell, name, pins))
    return ports, instances


# SIMULATION
def random_word(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(PATTERNS // 8), "little")


# Each source (input port, register, macro output) has one bit, the same in
# both netlists, so that a net's support is the set of sources it reads.
SOURCES = {}


def source_bit(key):
    return 1 << SOURCES.setdefault(key, len(SOURCES))


def register_name(instance):
    return SUFFIX.sub("", instance)


class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for position, (cell, name, pins) in enumerate(self.instances):
            info = library.get(cell)
            for pin, nets in pins.items():
                direction = info["pins"].get(pin, "input") if info else self.macro_direction(pin)
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (position, pin)
                    else:
                        self.loads[net].append((position, pin))
            # Spare flops of the base hold no register of the design.
            if info and info["sequential"] and "D" in pins and not name.startswith("spare_"):
                self.registers[register_name(name)] = position

    @staticmethod
    def macro_direction(pin):
        return "output" if re.search(r"DOUT", pin) else "input"

    def simulate(self):
        value = {}
        support = {}
        for port, direction in self.ports.items():
            if direction == "input":
                value[port] = random_word(f"port:{port}")
                support[port] = source_bit(f"port:{port}")
        waiting = {}
        ready = deque()
        compiled = {}
        for position, (cell, name, pins) in enumerate(self.instances):
            info = self.library.get(cell)
            outputs = [(pin, nets) for pin, nets in pins.items()
                       if (info["pins"].get(pin) if info else self.macro_direction(pin)) == "output"]
            inputs = [net for pin, nets in pins.items() for net in nets
                      if (info["pins"].get(pin, "input") if info else self.macro_direction(pin)) != "output"]
            function = None
            if info and not info["sequential"] and len(outputs) == 1 and outputs[0][0] in info["functions"]:
                key = (cell, outputs[0][0])
                if key not in compiled:
                    compiled[key] = compile_function(info["functions"][outputs[0][0]],
                                                     [pin for pin, d in info["pins"].items() if d == "input"])
                function = compiled[key]
            if function is None:
                # Registers, macros and cells without a function are sources.
                for pin, nets in outputs:
                    for bit, net in enumerate(nets):
                        if info and info["sequential"]:
                            word = random_word(f"reg:{register_name(name)}")
                            value[net] = MASK ^ word if pin in ("Q_N", "QN") else word
                            support[net] = source_bit(f"reg:{register_name(name)}")
                        else:
                            value[net] = random_word(f"inst:{name}/{pin}/{bit}")
                            support[net] = source_bit(f"inst:{name}/{pin}/{bit}")
                continue
            waiting[position] = len(set(inputs))
            if waiting[position] == 0:
                ready.append(position)
        users = defaultdict(list)
        for position in waiting:
            cell, name, pins = self.instances[position]
            info = self.library[cell]
            for net in {net for pin, nets in pins.items() if info["pins"].get(pin) == "input" for net in nets}:
                users[net].append(position)

        def settle(net):
            for position in users.get(net, []):
                waiting[position] -= 1
                if waiting[position] == 0:
                    ready.append(position)

        for net in list(value):
            settle(net)
        for net in {net for position in waiting for net in self.input_nets(position)} - set(value) - set(self.driver):
            value[net] = random_word(f"undriven:{net}")
            support[net] = source_bit(f"undriven:{net}")
            settle(net)
        while ready:
            position = ready.popleft()
            cell, name, pins = self.instances[position]
            info = self.library[cell]
            output = next(pin for pin in pins if info["pins"].get(pin) == "output")
            inputs = {pin: value[nets[0]] for pin, nets in pins.items() if info["pins"].get(pin) == "input" and nets}
            result = eval(compiled[(cell, output)], {"M": MASK}, {"v": inputs}) & MASK
            reads = 0
            for pin, nets in pins.items():
                if info["pins"].get(pin) == "input" and nets:
                    reads |= support[nets[0]]
            for net in pins[output]:
                value[net] = result
                support[net] = reads
                settle(net)
        stuck = [self.instances[position][1] for position, count in waiting.items() if count > 0]
        if stuck:
            fail(f"{len(stuck)} gates on a loop or an unknown net, such as {stuck[:5]}")
        self.value = value
        self.support = support

    def input_nets(self, position):
        cell, name, pins = self.instances[position]
        info = self.library[cell]
        return [net for pin, nets in pins.items() if info["pins"].get(pin) == "input" for net in nets]


# CONE
# The gates to add, as one module whose ports are the layout nets they read
# and the new nets that registers read. Port names follow the order of the
# references, so the same patch always gives the same ports.
def cone_ports(cells, flops, rewire):
    produced = {connections[pin] for _, _, connections in cells for pin in connections
                if connections[pin][0] == "new" and connections[pin][1].startswith("eco_net_")}
    inputs = []
    for _, _, connections in cells:
        for reference in connections.values():
            if reference[0] in ("layout", "new") and reference not in produced and reference not in inputs:
                inputs.append(reference)
    outputs = []
    for item in flops:
        for reference in item[4].values():
            if reference in produced and reference not in outputs:
                outputs.append(reference)
    for _, connections in rewire:
        for reference in connections.values():
            if reference in produced and reference not in outputs:
                outputs.append(reference)
    return inputs, outputs, produced


def verilog_function(text):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()]", text)
    table = {"!": "~", "*": "&", "+": "|"}
    return words, [table.get(word, word) for word in words]


def write_cone(path, cells, flops, rewire, library):
    inputs, outputs, produced = cone_ports(cells, flops, rewire)
    names = {reference: f"in_{index}" for index, reference in enumerate(inputs)}
    names.update({reference: f"out_{index}" for index, reference in enumerate(outputs)})
    for reference in sorted(produced):
        names.setdefault(reference, "w_" + reference[1])
    lines = [f"module eco_cone ({', '.join(list(names[r] for r in inputs) + list(names[r] for r in outputs))});"]
    lines += [f"  input {names[reference]};" for reference in inputs]
    lines += [f"  output {names[reference]};" for reference in outputs]
    lines += [f"  wire {names[reference]};" for reference in sorted(produced) if reference not in outputs]
    for name, cell, connections in cells:
        info = library[cell]
        output = next(pin for pin in connections if info["pins"].get(pin) == "output")
        words, verilog = verilog_function(info["functions"][output])
        terms = []
        for word, text in zip(words, verilog):
            if word in connections:
                reference = connections[word]
                text = names[reference] if reference[0] != "const" else f"1'b{reference[1]}"
            elif word in ("0", "1"):
                text = f"1'b{word}"
            terms.append(text)
        lines.append(f"  assign {names[connections[output]]} = {' '.join(terms)};")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_mapped(path, cells, flops, rewire, library):
    inputs, outputs, produced = cone_ports(cells, flops, rewire)
    ports = {f"in_{index}": reference for index, reference in enumerate(inputs)}
    ports.update({f"out_{index}": reference for index, reference in enumerate(outputs)})
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)

    # Plain assignments join two nets; the netlist reader takes gates only.
    aliases = {}
    for target, source in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        aliases[db_name(target)] = db_name(source)
    text = re.sub(r"assign\s+[^;]*;", "", text)
    scratch = path + ".gates.v"
    with open(scratch, "w") as stream:
        stream.write(text)
    _, instances = read_netlist(scratch)

    def reference_of(net):
        while net in aliases:
            net = aliases[net]
        if net in ports:
            return ports[net]
        match = re.fullmatch(r"1'b([01])", net)
        if match:
            return ("const", int(match.group(1)))
        return ("new", f"eco_net_m_{net}")

    replaced = {}
    for name, reference in ports.items():
        if name.startswith("out_"):
            replaced[reference] = reference_of(name) if name in aliases else reference
    mapped = []
    for index, (cell, name, pins) in enumerate(instances):
        info = library.get(cell)
        if not info or info["sequential"]:
            fail(f"mapped cone has {name} of type {cell}, which is no spare gate")
        connections = {}
        for pin, nets in pins.items():
            if len(nets) != 1:
                fail(f"mapped cone: {name}/{pin} has {len(nets)} nets")
            reference = reference_of(nets[0])
            if info["pins"].get(pin) == "output" and reference[0] != "new":
                fail(f"mapped cone: {name} drives a port that is no output")
            connections[pin] = reference
        mapped.append((f"eco_{index}", cell, connections))

    def swap(connections):
        return {pin: replaced.get(reference, reference) for pin, reference in connections.items()}

    flops = [(name, cell, clock, output, swap(connections)) for name, cell, clock, output, connections in flops]
    rewire = [(name, swap(connections)) for name, connections in rewire]
    return mapped, flops, rewire


# PATCH
def main():
    parser = argparse.ArgumentParser(description="Work out the logic patch between a layout and a new netlist.")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="patch for the layout tool")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--cone", help="write the gates to add as a module of plain logic, for mapping to spares")
    parser.add_argument("--mapped", help="the cone mapped to the spare types, which replaces the gates to add")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    layout = Design(args.layout, library)
    patched = Design(args.patched, library)
    layout.simulate()
    patched.simulate()

    # CHANGED AND NEW REGISTERS
    removed = sorted(set(layout.registers) - set(patched.registers))
    if removed:
        fail(f"registers missing from the patched netlist: {removed[:10]}")
    changed = []
    for register, position in patched.registers.items():
        cell, name, pins = patched.instances[position]
        if register not in layout.registers:
            changed.append(register)
            continue
        _, _, base_pins = layout.instances[layout.registers[register]]
        for pin in ("D", "RESET_B"):
            if pin in pins and layout.value[base_pins[pin][0]] != patched.value[pins[pin][0]]:
                changed.append(register)
                break
    new = [register for register in changed if register not in layout.registers]

    # LAYOUT NETS BY SIGNATURE
    # A net of the patched netlist is taken from the layout where a layout net
    # has the same signature and reads the same sources. Signatures alone mix
    # up nets that differ only on rare inputs: the core reset and a term that
    # also clears on one register write agreed on every vector, and the patch
    # took the second for the first. Among equal nets the one with fewest
    # loads wins.
    known = defaultdict(list)
    for net, word in layout.value.items():
        if net not in layout.driver and layout.ports.get(net) != "input":
            continue
        if word in (0, MASK):
            continue
        known[word].append(net)

    def layout_equal(word, support):
        found = [net for net in known.get(word, ()) if layout.support[net] == support]
        return min(found, key=lambda net: len(layout.loads[net])) if found else None

    cells = []
    nets = {}
    flop_outputs = {}
    for register in new:
        cell, name, pins = patched.instances[patched.registers[register]]
        flop_outputs[pins["Q"][0]] = pins["Q"][0]

    def resolve(net):
        if net in nets:
            return nets[net]
        word = patched.value[net]
        support = patched.support[net]
        equal = layout_equal(word, support)
        inverse = layout_equal(MASK ^ word, support)
        if net in flop_outputs:
            reference = ("new", flop_outputs[net])
        elif support == 0 and word in (0, MASK):
            reference = ("const", 1 if word else 0)
        elif equal:
            reference = ("layout", equal)
        elif inverse:
            output = f"eco_net_{len(cells)}"
            cells.append((f"eco_{len(cells)}", "sg13g2_inv_1", {"A": ("layout", inverse), "Y": ("new", output)}))
            reference = ("new", output)
        else:
            if net not in patched.driver:
                fail(f"net {net} of the patched netlist has no driver and no equal in the layout")
            position, pin = patched.driver[net]
            cell, name, pins = patched.instances[position]
            info = library.get(cell)
            if not info or info["sequential"]:
                fail(f"net {net} comes from {name} ({cell}), which the layout lacks")
            output = f"eco_net_{len(cells)}"
            index = len(cells)
            cells.append(None)
            connections = {pin: ("new", output)}
            for input_pin, input_nets in pins.items():
                if info["pins"].get(input_pin) == "input":
                    connections[input_pin] = resolve(input_nets[0])
            cells[index] = (f"eco_{index}", cell, connections)
            reference = ("new", output)
        nets[net] = reference
        return reference

    rewire = []
    flops = []
    for register in changed:
        cell, name, pins = patched.instances[patched.registers[register]]
        clock = pins["CLK"][0]
        if register in layout.registers:
            _, layout_name, layout_pins = layout.instances[layout.registers[register]]
            connections = {pin: resolve(pins[pin][0]) for pin in ("D", "RESET_B")
                           if pin in pins and layout.value[layout_pins[pin][0]] != patched.value[pins[pin][0]]}
            rewire.append((layout_name, connections))
        else:
            connections = {pin: resolve(pins[pin][0]) for pin in ("D", "RESET_B") if pin in pins}
            flops.append((name, cell, clock, pins["Q"][0], connections))

    if args.cone:
        write_cone(args.cone, cells, flops, rewire, library)
    if args.mapped:
        cells, flops, rewire = read_mapped(args.mapped, cells, flops, rewire, library)

    def tcl_reference(reference):
        kind, value = reference
        return f"{{{kind} {{{value}}}}}"

    with open(args.tcl, "w") as stream:
        stream.write("set eco_cells {\n")
        for name, cell, connections in cells:
            pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in connections.items())
            stream.write(f"  {{{name} {cell} {{{pins}}}}}\n")
        stream.write("}\nset eco_flops {\n")
        for name, cell, clock, output, connections in flops:
            pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in connections.items())
            stream.write(f"  {{{{{name}}} {cell} {{{clock}}} {{{output}}} {{{pins}}}}}\n")
        stream.write("}\nset eco_rewire {\n")
        for name, connections in rewire:
            pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in connections.items())
            stream.write(f"  {{{{{name}}} {{{pins}}}}}\n")
        stream.write("}\n")

    summary = {
        "registers_changed": sorted(register for register in changed if register not in new),
        "registers_new": sorted(new),
        "cells": len(cells),
        "cells_by_type": {cell: sum(1 for item in cells if item[1] == cell) for cell in sorted({item[1] for item in cells})},
        "layout_nets_reused": sorted({reference[1] for reference in nets.values() if reference[0] == "layout"}),
    }
    with open(args.summary, "w") as stream:
        json.dump(summary, stream, indent=2)
    print(f"ECO PATCH: {len(summary['registers_changed'])} registers changed, {len(new)} new, "
          f"{len(cells)} gates to add, {len(summary['layout_nets_reused'])} layout nets reused")


if __name__ == "__main__":
    main()
