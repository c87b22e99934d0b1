#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# SHIFT MODE
PERIOD_NS = 50.0
CHAINS = 16
MACROS = 14
WINDOW = 12                          # cycles of whole-chain checks, one LFSR degree
LFSR_TAPS = (12, 6, 4, 1)            # x^12 + x^6 + x^4 + x + 1, period 4095

# The clock gate is a statetable in Liberty, which Yosys does not model, so
# it is written here: the enable is taken while CLK is low and gates the high
# phase.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1(GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def verilog_name(name):
    plain = name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".")
    if re.fullmatch(r"[A-Za-z_]\w*", plain):
        return plain
    return "\\" + plain + " "


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        index, domain, count = int(fields[0]), fields[1], int(fields[2])
        flops = fields[3:]
        if index != len(chains) or len(flops) != count:
            fail(f"{path} line {number}: chain {index} lists {len(flops)} flops, says {count}")
        chains.append((domain, [verilog_name(flop) for flop in flops]))
    if len(chains) != CHAINS:
        fail(f"{path} has {len(chains)} chains, not {CHAINS}")
    return chains


def lfsr_stream(seed, length):
    state = seed
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = 0
        for tap in LFSR_TAPS:
            feedback ^= (state >> (tap - 1)) & 1
        state = (state >> 1) | (feedback << (LFSR_TAPS[0] - 1))
    return bits


def write_bench(path, top, ports, chains, macros, streams, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]

    # PORTS
    for direction, high, name in ports:
        width = f"[{high}:0] " if high is not None else ""
        if direction == "input":
            lines.append(f"  reg {width}{name} = '0;")
        else:
            lines.append(f"  wire {width}{name};")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")

    # CHAIN CONTENTS
    for index, (_, flops) in enumerate(chains):
        count = len(flops)
        lines.append(f"  localparam [{cycles - 1}:0] STREAM_{index} = {cycles}'b"
                     + "".join(str(bit) for bit in reversed(streams[index])) + ";")
        lines.append(f"  wire [{count - 1}:0] held_{index};")
        for position, flop in enumerate(flops):
            lines.append(f"  assign held_{index}[{position}] = dut.{flop}.Q;")

    lines.append("  integer errors = 0;")
    lines.append("  integer men_rises = 0;")
    lines.append("  integer cycle;")
    lines.append("  integer position;")
    lines.append("  reg shifting = 0;")

    # SRAM ENABLES
    for macro in macros:
        lines.append(f"  always @(posedge dut.{macro}.A_MEN) if (shifting) begin")
        lines.append(f"    men_rises = men_rises + 1;")
        lines.append(f"    $display(\"A_MEN of {macro.strip().lstrip(chr(92))} rose in cycle %0d\", cycle);")
        lines.append("  end")

    # SHIFT
    lines.append("  initial begin")
    lines.append("    scan_mode = 1;")
    lines.append("    scan_en = 1;")
    lines.append("    core_rst_n = 1;")
    lines.append("    rx_rst_n = 1;")
    lines.append("    ring_rst_n = 1;")
    lines.append("    shifting = 1;")
    lines.append(f"    #({PERIOD_NS / 4});")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for macro in macros:
        lines.append(f"      if (dut.{macro}.A_MEN !== 1'b0) begin")
        lines.append(f"        men_rises = men_rises + 1;")
        lines.append(f"        $display(\"A_MEN of {macro.strip().lstrip(chr(92))} is %b in cycle %0d\", dut.{macro}.A_MEN, cycle);")
        lines.append("      end")
    for index, (_, flops) in enumerate(chains):
        count = len(flops)
        lines.append(f"      if (cycle >= {count} && scan_out[{index}] !== STREAM_{index}[cycle - {count}]) begin")
        lines.append("        errors = errors + 1;")
        lines.append(f"        $display(\"OUT {index} %0d %b %b\", cycle, scan_out[{index}], STREAM_{index}[cycle - {count}]);")
        lines.append("      end")
        lines.append(f"      if (cycle >= {cycles - WINDOW})")
        lines.append(f"        for (position = 0; position < {count}; position = position + 1)")
        lines.append(f"          if (held_{index}[position] !== STREAM_{index}[cycle - 1 - position]) begin")
        lines.append("            errors = errors + 1;")
        lines.append(f"            $display(\"HELD {index} %0d %0d %b %b\", cycle, position, held_{index}[position],"
                     f" STREAM_{index}[cycle - 1 - position]);")
        lines.append("          end")
    lines.append("      scan_in = {" + ", ".join(f"STREAM_{index}[cycle]" for index in reversed(range(len(chains))))
                 + "};")
    lines.append(f"      #({PERIOD_NS / 4});")
    lines.append("      core_clk = 1;")
    lines.append("      rx_clk = 1;")
    lines.append("      ring_clk = 1;")
    lines.append(f"      #({PERIOD_NS / 2});")
    lines.append("      core_clk = 0;")
    lines.append("      rx_clk = 0;")
    lines.append("      ring_clk = 0;")
    lines.append(f"      #({PERIOD_NS / 4});")
    lines.append("    end")
    lines.append("    $display(\"DONE %0d %0d\", errors, men_rises);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--netlist", required=True, help="stitched Verilog netlist")
    parser.add_argument("--chains", required=True, help="chain order written by the flow")
    parser.add_argument("--work", default="build/verif/scan", help="scratch folder")
    parser.add_argument("--liberty", default=None, help="standard cell Liberty for the cell models")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for build and run together")
    args = parser.parse_args()
    started = time.monotonic()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    liberty = Path(args.liberty or pdk / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
    sram = pdk / "sg13g2_sram" / "verilog"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (Path(args.netlist), Path(args.chains), liberty, sram):
        if not path.exists():
            fail(f"{path} does not exist")

    # NETLIST
    netlist = Path(args.netlist).read_text()
    header = netlist[:netlist.index(");")]
    top = re.search(r"^module\s+(\w+)", netlist, re.M)
    if not top:
        fail("the netlist has no module")
    module_end = netlist.index("endmodule")
    ports = []
    for match in PORT.finditer(netlist, 0, module_end):
        high = int(match.group(3)) if match.group(2) else None
        ports.append((match.group(1), high, match.group(5)))
    names = {name for _, _, name in ports}
    for needed in ("core_clk", "rx_clk", "ring_clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if needed not in names or needed not in header:
            fail(f"the netlist has no port {needed}")
    cells = {}
    for match in INSTANCE.finditer(netlist):
        cells[match.group(2)] = match.group(1)
    macros = sorted(name + " " if name.startswith("\\") else name
                    for name, cell in cells.items() if cell.startswith("RM_IHPSG13_"))
    if len(macros) != MACROS:
        fail(f"the netlist has {len(macros)} SRAM macros, not {MACROS}")

    # CHAINS
    chains = read_chains(args.chains)
    cell_of = {name.strip(): cell for name, cell in cells.items()}
    seen = set()
    for index, (_, flops) in enumerate(chains):
        for flop in flops:
            cell = cell_of.get(flop.strip())
            if cell is None or not cell.startswith("sg13g2_sdf"):
                fail(f"chain {index} names {flop.strip()}, which is not a scan flop of the netlist")
            if flop in seen:
                fail(f"{flop.strip()} stands in two places of the chains")
            seen.add(flop)
    # Spare flops whose output is still open stand outside the chains; one
    # that the ECO took must be in a chain like any other.
    idle = set()
    for name, cell in cells.items():
        if name.strip().startswith("spare_") and cell.startswith("sg13g2_sdf"):
            body = re.search(re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\((.*?)\);", netlist, re.S)
            if body is None:
                fail(f"no connections found for {name.strip()}")
            if not re.search(r"\.Q\s*\(\s*[^\s)]", body.group(1)):
                idle.add(name.strip())
    flops_total = sum(1 for name, cell in cells.items() if cell.startswith("sg13g2_sdf") and name.strip() not in idle)
    if flops_total != len(seen):
        fail(f"the chains hold {len(seen)} flops, the netlist {flops_total} scan flops in use")

    # BENCH
    longest = max(len(flops) for _, flops in chains)
    cycles = 2 * longest + 1
    streams = [lfsr_stream(1 + 97 * index, cycles) for index in range(len(chains))]
    yosys_log = work / "cells.log"
    models = work / "cells.v"
    with open(yosys_log, "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                                 f"write_verilog -noattr {models}"], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the cell models could not be made from {liberty} (see {yosys_log})")
    with open(models, "a") as handle:
        handle.write(CLOCK_GATE_MODEL)
    bench = work / "scan_shift_tb.v"
    write_bench(bench, top[1], ports, chains, macros, streams, cycles)

    # BUILD AND RUN
    binary = work / "scan_shift.vvp"
    sources = [str(bench), str(models), args.netlist, str(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sources += sorted(str(path) for path in sram.glob("RM_IHPSG13_1P_*x*_c*_bm_bist.v"))
    remaining = args.timeout - (time.monotonic() - started)
    try:
        build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(binary)]
                               + sources, capture_output=True, text=True, timeout=remaining)
        (work / "build.log").write_text(build.stdout + build.stderr)
        if build.returncode != 0:
            fail(f"the bench did not build (see {work / 'build.log'})")
        remaining = args.timeout - (time.monotonic() - started)
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=remaining)
    except subprocess.TimeoutExpired:
        fail(f"no result within {args.timeout} s")
    (work / "run.log").write_text(run.stdout + run.stderr)

    # RESULTS
    done = re.search(r"^DONE (\d+) (\d+)$", run.stdout, re.M)
    if run.returncode != 0 or done is None:
        fail(f"the simulation ended early (see {work / 'run.log'})")
    out_errors = {index: [] for index in range(len(chains))}
    held_errors = {index: [] for index in range(len(chains))}
    for match in re.finditer(r"^OUT (\d+) (\d+) (\S) (\S)$", run.stdout, re.M):
        out_errors[int(match.group(1))].append(match.groups()[1:])
    for match in re.finditer(r"^HELD (\d+) (\d+) (\d+) (\S) (\S)$", run.stdout, re.M):
        held_errors[int(match.group(1))].append(match.groups()[1:])
    failed = 0
    for index, (domain, flops) in enumerate(chains):
        count = len(flops)
        bits = cycles - count
        if out_errors[index] or held_errors[index]:
            failed += 1
            detail = []
            if out_errors[index]:
                cycle, got, want = out_errors[index][0]
                detail.append(f"{len(out_errors[index])} wrong bits out, first in cycle {cycle} ({got} for {want})")
            if held_errors[index]:
                cycle, position, got, want = held_errors[index][0]
                flop = flops[int(position)].strip()
                detail.append(f"{len(held_errors[index])} wrong flop states, first {flop} at position {position} "
                              f"({got} for {want})")
            print(f"chain {index:2d} {domain:8s} {count:4d} flops: FAIL, " + "; ".join(detail))
        else:
            print(f"chain {index:2d} {domain:8s} {count:4d} flops: PASS, {bits} bits out and every flop in "
                  f"{WINDOW} cycles as expected")
    enables = [line for line in run.stdout.splitlines() if line.startswith("A_MEN")]
    for line in enables[:8]:
        print(line)
    if len(enables) > 8:
        print(f"... and {len(enables) - 8} more SRAM enable events")
    men_rises = int(done.group(2))
    seconds = time.monotonic() - started
    if failed or men_rises:
        fail(f"{failed} of {len(chains)} chains wrong, {men_rises} SRAM enable events in shift ({seconds:.0f} s)")
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {len(seen)} flops, {cycles} shift cycles, "
          f"A_MEN of all {len(macros)} SRAMs low throughout ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
