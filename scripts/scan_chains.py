#!/usr/bin/env python3
import argparse
import contextlib
import io
import re
import sys
import tempfile
from pathlib import Path

# CELLS
SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)|assign$")      # one input A, output X, not inverting
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_")
AND2 = re.compile(r"sg13g2_and2_")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SPARE_PREFIX = "spare_"

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|//[^\n]*|/\*.*?\*/|(\S)", re.S)


class NetlistError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# NETLIST
class Netlist:
    def __init__(self, text):
        self.ports = {}                # bit: input or output
        self.cells = {}                # instance: (cell, {pin: bit or None})
        self.loads = {}                # bit: [(instance, pin)]
        self.drivers = {}              # bit: [(instance, pin)]
        self.widths = {}
        self.tokens = self.tokenize(text)
        self.position = 0
        self.parse()

    @staticmethod
    def tokenize(text):
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, number, symbol = match.groups()
            if escaped is not None:
                tokens.append(("name", "\\" + escaped))
            elif word is not None:
                tokens.append(("name", word))
            elif number is not None:
                tokens.append(("number", number))
            elif symbol is not None:
                tokens.append(("symbol", symbol))
        return tokens

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("the netlist ends inside a statement")
        return self.tokens[self.position][1]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"'{expected}' expected, '{value}' found (token {self.position})")
        self.position += 1
        return value

    def parse(self):
        while self.position < len(self.tokens) and self.peek() != "module":
            self.position += 1
        self.take("module")
        self.module = self.take()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                for to, source_bit in zip(target, source):
                    self.add_cell(f"assign:{to}", "assign", {"A": source_bit, "X": to})
            else:
                self.instance(word)

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.take()
            if kind != "wire":
                if bits is None:
                    self.ports[name] = kind
                else:
                    self.widths[name] = bits
                    for bit in bits:
                        self.ports[f"{name}[{bit}]"] = kind
            elif bits is not None:
                self.widths[name] = bits
            if self.take() == ";":
                return

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if self.tokens[self.position][0] == "number":
            return [self.take()]
        name = self.take()
        if self.peek() != "[":
            if name in self.widths:
                return [f"{name}[{bit}]" for bit in reversed(self.widths[name])]
            return [name]
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def instance(self, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            pins[pin] = bits[0] if len(bits) == 1 else None if not bits else tuple(bits)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.add_cell(name[1:] if name.startswith("\\") else name, cell, pins)

    def add_cell(self, name, cell, pins):
        self.cells[name] = (cell, pins)
        for pin, bits in pins.items():
            for bit in bits if isinstance(bits, tuple) else (bits,):
                if bit is None or "'" in bit:
                    continue
                table = self.drivers if pin in OUTPUT_PINS else self.loads
                table.setdefault(bit, []).append((name, pin))

    # TRACING
    def pin(self, instance, pin):
        return self.cells[instance][1].get(pin)

    def driver(self, bit):
        """The one driver of a net: ('port', bit), (instance, pin) or None."""
        if bit is None or isinstance(bit, tuple):
            return None
        if "'" in bit:
            return ("constant", bit)
        found = [("port", bit)] if self.ports.get(bit) == "input" else []
        found += self.drivers.get(bit, [])
        return found[0] if len(found) == 1 else None

    def repeater(self, instance, clock=False):
        """(input pin, output pin, inverting) of a buffer, an inverter or, on a clock, a clock gate."""
        cell = self.cells[instance][0]
        if BUFFER.search(cell):
            return "A", "X", False
        if INVERTER.search(cell):
            return "A", "Y", True
        if clock and CLOCK_GATE.search(cell):
            return "CLK", "GCLK", False
        return None

    def back_to(self, bit, clock=False):
        """Follow a net back through repeaters; return its source and whether it arrives inverted."""
        passed, inverted = set(), False
        while True:
            source = self.driver(bit)
            if source is None or source[0] in ("port", "constant") or source[0] in passed:
                return source, inverted
            kind = self.repeater(source[0], clock)
            if kind is None or source[1] != kind[1]:
                return source, inverted
            passed.add(source[0])
            inverted ^= kind[2]
            bit = self.pin(source[0], kind[0])

    def forward(self, bit):
        """The SCD pins and scan_out ports that a net reaches through repeaters, each with its polarity."""
        flops, outs, seen, pending = [], [], set(), [(bit, False)]
        while pending:
            bit, inverted = pending.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            if self.ports.get(bit) == "output" and bit.startswith(SCAN_OUT + "["):
                outs.append((bit, None, inverted))
            for instance, pin in self.loads.get(bit, []):
                cell = self.cells[instance][0]
                kind = self.repeater(instance)
                if SCAN_FLOP.search(cell) and pin == "SCD":
                    flops.append((instance, inverted))
                elif kind and pin == kind[0]:
                    pending.append((self.pin(instance, kind[1]), inverted ^ kind[2]))
                elif AND2.search(cell) and pin in ("A", "B"):
                    other = self.pin(instance, "B" if pin == "A" else "A")
                    for port, _, port_inverted in self.forward(self.pin(instance, "X"))[1]:
                        outs.append((port, (instance, other), inverted ^ port_inverted))
        return flops, outs


def port_index(bit):
    return int(bit[bit.index("[") + 1:-1])


def read_chain_list(path):
    chains = {}
    named = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        index, domain, count = int(fields[0]), fields[1], int(fields[2])
        flops = [unescape(name) for name in fields[3:]]
        if len(flops) != count:
            raise NetlistError(f"{path} line {number}: chain {index} names {len(flops)} flops but counts {count}")
        for flop in flops:
            if flop in named:
                raise NetlistError(f"{path} names {flop} twice")
            named.add(flop)
        chains[index] = (domain, flops)
    return chains


# CHAINS
def trace(netlist):
    """Every chain from its scan_in port; returns (chains, flops outside them, errors)."""
    errors = []
    flops = sorted(name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.search(cell))

    # Scan pins
    for flop in flops:
        for pin in ("CLK", "SCD", "SCE"):
            bit = netlist.pin(flop, pin)
            if bit is None:
                errors.append(f"{pin} of {flop} is unconnected")
            elif netlist.driver(bit) is None:
                errors.append(f"{pin} of {flop} is on {bit}, which has no single driver")

    # Walk each chain
    chain_of = {}
    chains = {}
    scan_ins = sorted((bit for bit, kind in netlist.ports.items() if kind == "input" and bit.startswith(SCAN_IN + "[")),
                      key=port_index)
    if not scan_ins:
        errors.append(f"the netlist has no {SCAN_IN} port")
    for scan_in in scan_ins:
        index = port_index(scan_in)
        order, bit, where, end = [], scan_in, scan_in, None
        while True:
            reached, outs = netlist.forward(bit)
            if len(reached) + len(outs) > 1:
                names = [flop for flop, _ in reached] + [port for port, _, _ in outs]
                errors.append(f"chain {index} forks after {where} to {', '.join(names)}")
                break
            if not reached and not outs:
                errors.append(f"chain {index} stops after {where}, which reaches no SCD pin and no {SCAN_OUT} port")
                break
            inverted = (reached or outs)[0][-1]
            if inverted:
                errors.append(f"chain {index} inverts the data after {where}")
            if outs:
                end = outs[0]
                break
            flop = reached[0][0]
            if flop in chain_of:
                if chain_of[flop] == index:
                    errors.append(f"chain {index} loops back to {flop} after {where}")
                else:
                    errors.append(f"{flop} is reached twice, by chains {chain_of[flop]} and {index}")
                break
            chain_of[flop] = index
            order.append(flop)
            where = flop
            bit = netlist.pin(flop, "Q")
            if bit is None:
                errors.append(f"Q of {flop} in chain {index} is unconnected")
                break
        if end is None:
            continue
        scan_out, gate, _ = end
        if port_index(scan_out) != index:
            errors.append(f"chain {index} from {scan_in} ends at {scan_out}")

        # Clock, scan enable and gate of the chain
        clocks, enables = set(), set()
        for flop in order:
            source, inverted = netlist.back_to(netlist.pin(flop, "CLK"), clock=True)
            if source is None or source[0] != "port" or inverted:
                errors.append(f"the clock of {flop} in chain {index} is not a port's, through repeaters and clock gates")
            else:
                clocks.add(source[1])
            source, inverted = netlist.back_to(netlist.pin(flop, "SCE"))
            if source is None or source[0] != "port" or inverted:
                errors.append(f"SCE of {flop} in chain {index} is not a port's, through repeaters")
            else:
                enables.add(source[1])
        gate_port = "-"
        if gate is not None:
            source, inverted = netlist.back_to(gate[1])
            if source is None or source[0] != "port" or inverted:
                errors.append(f"the gate {gate[0]} before {scan_out} is not held by a port through repeaters")
            else:
                gate_port = source[1]
        if len(clocks) > 1 or len(enables) > 1:
            errors.append(f"chain {index} mixes clocks {sorted(clocks)} or scan enables {sorted(enables)}")
        chains[index] = {"clock": min(clocks, default="?"), "scan_in": scan_in, "scan_out": scan_out,
                         "enable": min(enables, default="?"), "gate": gate_port, "flops": order}

    reached_outs = {chain["scan_out"] for chain in chains.values()}
    for bit, kind in netlist.ports.items():
        if kind == "output" and bit.startswith(SCAN_OUT + "[") and bit not in reached_outs:
            errors.append(f"{bit} is reached by no chain")

    # Loops outside the chains
    outside = [flop for flop in flops if flop not in chain_of]
    before = {}
    for flop in outside:
        source, _ = netlist.back_to(netlist.pin(flop, "SCD"))
        if source is not None and source[0] in netlist.cells and SCAN_FLOP.search(netlist.cells[source[0]][0]):
            before[flop] = source[0]
    done = set()
    for start in outside:
        path = []
        flop = start
        while flop in before and flop not in done and flop not in path:
            path.append(flop)
            flop = before[flop]
        if flop in path:
            ring = path[path.index(flop):]
            errors.append(f"{len(ring)} flops outside the chains form a loop: {' <- '.join(ring + [flop])}")
        done.update(path)
    return chains, outside, errors


def compare(chains, listed):
    errors = []
    for index in sorted(set(chains) | set(listed)):
        if index not in listed:
            errors.append(f"chain {index} is in the netlist but not in the chain list")
            continue
        if index not in chains:
            errors.append(f"chain {index} of the chain list could not be traced in the netlist")
            continue
        domain, flops = listed[index]
        traced = chains[index]
        if traced["clock"] != domain:
            errors.append(f"chain {index} is clocked by {traced['clock']} in the netlist, by {domain} in the chain list")
        if traced["flops"] != flops:
            position = next((number for number, (a, b) in enumerate(zip(traced["flops"], flops)) if a != b),
                            min(len(flops), len(traced["flops"])))
            found = traced["flops"][position] if position < len(traced["flops"]) else "its end"
            wanted = flops[position] if position < len(flops) else "its end"
            errors.append(f"chain {index} differs at position {position + 1} of {len(traced['flops'])}: "
                          f"the netlist has {found}, the chain list {wanted}")
    return errors


def describe(design, chains, outside, total):
    spares = sum(1 for flop in outside if flop.startswith(SPARE_PREFIX))
    lines = [
        f"# Scan chains of {design}, traced through its final netlist",
        "#",
        "# A chain shifts while its scan_enable port is 1, and its scan_out is",
        "# held at 0 unless its gate port is 1. Flops are listed from scan_in to",
        "# scan_out, position 1 first, by their netlist names without the",
        "# Verilog escape.",
        "",
        "# CHAINS",
        f"# {'chain':<6} {'clock':<10} {'scan_in':<13} {'scan_out':<13} {'scan_enable':<12} {'gate':<10} length",
    ]
    for index in sorted(chains):
        chain = chains[index]
        lines.append(f"  {index:<6} {chain['clock']:<10} {chain['scan_in']:<13} {chain['scan_out']:<13} "
                     f"{chain['enable']:<12} {chain['gate']:<10} {len(chain['flops'])}")
    lines += [
        "",
        "# FLOPS",
        f"# {total} scan flops, {total - len(outside)} in the chains, {len(outside)} outside them "
        f"({spares} of those named {SPARE_PREFIX}*)",
        "",
        "# ORDER",
        "# chain position instance",
    ]
    for index in sorted(chains):
        for position, flop in enumerate(chains[index]["flops"], 1):
            lines.append(f"{index} {position} {flop}")
    return "\n".join(lines) + "\n"


def run(netlist_path, chains_path, out_path, design):
    try:
        netlist = Netlist(Path(netlist_path).read_text())
        listed = read_chain_list(chains_path)
    except (OSError, ValueError, NetlistError) as error:
        errors = [str(error)]
    else:
        chains, outside, errors = trace(netlist)
        errors += compare(chains, listed)
    if errors:
        for error in errors[:20]:
            print(f"SCAN CHAINS FAIL: {error}")
        if len(errors) > 20:
            print(f"SCAN CHAINS FAIL: and {len(errors) - 20} more")
        if out_path:
            Path(out_path).unlink(missing_ok=True)
        return 1
    total = sum(1 for cell, _ in netlist.cells.values() if SCAN_FLOP.search(cell))
    if out_path:
        Path(out_path).write_text(describe(design or netlist.module, chains, outside, total))
    print(f"SCAN CHAINS PASS: {len(chains)} chains, {total - len(outside)} flops in them as listed, "
          f"{len(outside)} outside" + (f"; wrote {out_path}" if out_path else ""))
    return 0


# SELFTEST
def sample(fault=None):
    """Two chains of two flops, a spare flop with tied inputs, and one fault."""
    fault = fault or ""
    scd = {"a0": "si0", "a1": "qa0_pair", "b0": "si1", "b1": "qb0_buffered", "spare": "tie_low"}
    if fault == "unconnected":
        scd["a1"] = None
    if fault == "inverted":
        scd["a1"] = "qa0_inverted"
    if fault == "fork":
        scd["spare"] = "qa1"
    if fault == "loop":
        scd["spare"] = "q_loop"
    lines = [
        "// made-up netlist",
        "module sample (clk, scan_en, scan_mode, d, scan_in, scan_out);",
        " input clk; input scan_en; input scan_mode; input d;",
        " input [1:0] scan_in; output [1:0] scan_out;",
        " wire si0, si1, qa0, qa0_inverted, qa0_pair, qa1, qb0, qb0_buffered, qb1, gated0, gated1, tie_low, tie_high, q_loop, q_spare, gclk;",
        " sg13g2_buf_1 scan_in_buffer_0 (.A(scan_in[0]), .X(si0));",
        " sg13g2_dlygate4sd2_1 scan_in_buffer_1 (.A(scan_in[1]), .X(si1));",
        " sg13g2_slgcp_1 gate (.GATE(d), .SCE(scan_en), .CLK(clk), .GCLK(gclk));",
        " sg13g2_tielo tie0 (.L_LO(tie_low));",
        " sg13g2_tiehi tie1 (.L_HI(tie_high));",
    ]
    for name, q in (("a0", "qa0"), ("a1", "qa1"), ("b0", "qb0"), ("b1", "qb1")):
        pin = f".SCD({scd[name]})" if scd[name] else ".SCD()"
        lines.append(f" sg13g2_sdfrbpq_1 \\u_{name}.q[0]$_DFF_P_  (.Q({q}), .CLK(gclk), .RESET_B(tie_high), "
                     f"{pin}, .D(d), .SCE(scan_en));")
    lines += [
        " sg13g2_buf_2 chain_buffer (.A(qb0), .X(qb0_buffered));",
        " sg13g2_inv_1 chain_inverter_0 (.A(qa0), .Y(qa0_inverted));",
        " sg13g2_inv_2 chain_inverter_1 (.A(qa0_inverted), .Y(qa0_pair));",
        f" sg13g2_sdfrbpq_1 spare_flop (.Q(q_spare), .CLK(clk), .RESET_B(tie_high), .SCD({scd['spare']}), "
        ".D(tie_low), .SCE(tie_low));",
        " sg13g2_and2_1 scan_out_gate_0 (.A(qa1), .B(scan_mode), .X(gated0));",
        " sg13g2_and2_1 scan_out_gate_1 (.A(qb1), .B(scan_mode), .X(gated1));",
        " sg13g2_buf_1 scan_out_buffer_0 (.A(gated0), .X(scan_out[0]));",
        " sg13g2_buf_1 scan_out_buffer_1 (.A(gated1), .X(scan_out[1]));",
    ]
    if fault == "loop":
        lines.append(" sg13g2_sdfrbpq_1 spare_other (.Q(q_loop), .CLK(clk), .RESET_B(tie_high), .SCD(q_spare), "
                     ".D(tie_low), .SCE(tie_low));")
    lines.append("endmodule")
    order = {0: ["u_a0", "u_a1"], 1: ["u_b0", "u_b1"]}
    if fault == "order":
        order[1].reverse()
    chain_list = "".join(f"{index} clk 2 " + " ".join(f"{name}.q\\[0\\]$_DFF_P_" for name in names) + "\n"
                         for index, names in order.items())
    return "\n".join(lines) + "\n", chain_list


def selftest():
    cases = [
        ("clean", None, None),
        ("chain list with chain 1 reversed", "order", "chain 1 differs"),
        ("SCD of the second flop unconnected", "unconnected", "SCD of u_a1.q[0]$_DFF_P_ is unconnected"),
        ("last flop of chain 0 also feeding the spare", "fork", "chain 0 forks"),
        ("one inverter between the flops of chain 0", "inverted", "chain 0 inverts"),
        ("two spare flops feeding each other", "loop", "form a loop"),
    ]
    wrong = 0
    for title, fault, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            text, chain_list = sample(fault)
            (folder / "sample.v").write_text(text)
            (folder / "chains.txt").write_text(chain_list)
            print(f"--- {title}")
            with contextlib.redirect_stdout(io.StringIO()) as output:
                status = run(folder / "sample.v", folder / "chains.txt", folder / "scan.txt", "sample")
            report = output.getvalue()
            print(report, end="")
            if expected is None:
                written = (folder / "scan.txt").read_text() if status == 0 else ""
                good = status == 0 and "\n0 2 u_a1.q[0]$_DFF_P_\n" in written and "1 outside" in written
            else:
                good = status == 1 and expected in report and not (folder / "scan.txt").exists()
            wrong += not good
            print(f"{'ok  ' if good else 'FAIL'} selftest {title}")
    print(f"selftest: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and write the chain description.")
    parser.add_argument("--netlist", help="final Verilog netlist")
    parser.add_argument("--chains", help="chain list written by the flow")
    parser.add_argument("--out", help="chain description to write")
    parser.add_argument("--design", help="name in the description's title (default: the module's)")
    parser.add_argument("--selftest", action="store_true", help="run on a made-up netlist, clean and with faults")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.netlist or not args.chains:
        parser.error("give --netlist and --chains, or --selftest")
    return run(args.netlist, args.chains, args.out, args.design)


if __name__ == "__main__":
    sys.exit(main())
