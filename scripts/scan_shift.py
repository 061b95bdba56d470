#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

LIBRARIES = [
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
]
FLAVOURS = ["LVT", "RVT", "SLVT"]
HALF_PERIOD_NS = 5.0
COMPARED_BITS = 256
PARTITIONS = 8

PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s")

# Liberty describes the clock gate by a state table, which read_liberty leaves out
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class Chain:
    def __init__(self, scan_in, scan_out, clock, length, falling, links=0):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.clock = clock
        self.length = int(length)
        self.falling = int(falling)
        self.links = float(links)


def read_chains(path):
    with open(path) as file:
        return [Chain(*line.split()) for line in file if line.strip()]


# a partition's chains as the top sees them: partition N owns bits N x width
# to N x width + width - 1 of each scan bus, and its port clock is port_clk_N
def partition_chains(path):
    chains = read_chains(path)
    widths = {}
    for chain in chains:
        bus = chain.scan_in.split("[")[0]
        widths[bus] = widths.get(bus, 0) + 1
    expanded = []
    for partition in range(PARTITIONS):
        for chain in chains:
            bus, bit = re.match(r"(\w+)\[(\d+)\]", chain.scan_in).groups()
            out_bus = chain.scan_out.split("[")[0]
            index = partition * widths[bus] + int(bit)
            clock = f"{chain.clock}_{partition}" if chain.clock == "port_clk" else chain.clock
            expanded.append(Chain(f"{bus}[{index}]", f"{out_bus}[{index}]", clock, chain.length, chain.falling))
    return expanded


def read_ports(netlist, design):
    ports = []
    cells = set()
    inside = False
    with open(netlist) as file:
        for line in file:
            if line.startswith("module "):
                inside = line.startswith(f"module {design} ")
            cell = CELL.match(line)
            if cell:
                cells.add(cell.group(1))
            port = PORT.match(line) if inside else None
            if port:
                direction, high, low, name = port.groups()
                width = int(high) - int(low) + 1 if high else 1
                ports.append((direction, name, width))
    return ports, cells


def run(command, log):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.stdout.write(Path(log).read_text()[-3000:])
        sys.exit(f"SCAN FAIL {command[0]} stopped, see {log}")


def cell_models(work, cells):
    platform = Path(os.environ["PLATFORM_DIR"])
    libraries = [str(platform / "lib" / "NLDM" / name.format(vt=vt)) for vt in FLAVOURS for name in LIBRARIES]
    models = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    script += f"write_verilog -noattr {models}\n"
    (work / "cells.ys").write_text(script)
    run(["yosys", "-q", "-s", str(work / "cells.ys")], work / "cells.log")
    gates = work / "clock_gates.v"
    gates.write_text("\n".join(CLOCK_GATE.format(name=name) for name in sorted(cells) if name.startswith("ICG")))
    return [models, gates]


# a macro that no chain passes through holds its outputs low, so that its own
# checks of functional use stay quiet while random data shifts past its inputs
def macro_stubs(work, lefs):
    stubs = []
    for lef in lefs:
        pins = {}
        macro = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
                pins = {}
            elif fields[:1] == ["PIN"]:
                pin = fields[1]
            elif fields[:1] == ["DIRECTION"] and pin:
                name, _, bit = pin.partition("[")
                width, direction = pins.get(name, (0, None))
                pins[name] = (max(width, int(bit.rstrip("]") or 0) + 1), fields[1].lower())
            elif fields[:1] == ["USE"] and fields[1] in ("POWER", "GROUND") and pin:
                pins.pop(pin.partition("[")[0], None)
            elif fields[:2] == ["END", macro]:
                ports = [f"{direction} [{width - 1}:0] {name}" for name, (width, direction) in sorted(pins.items())]
                outputs = [f"  assign {name} = '0;" for name, (width, direction) in sorted(pins.items()) if direction == "output"]
                stubs.append(f"module {macro} ({', '.join(ports)});\n" + "\n".join(outputs) + "\nendmodule\n")
    path = work / "macros.v"
    path.write_text("\n".join(stubs))
    return [path] if stubs else []


def bits(pattern):
    return f"{len(pattern)}'b" + "".join(str(bit) for bit in reversed(pattern))


def testbench(path, design, ports, chains):
    cycles = max(chain.length for chain in chains) + COMPARED_BITS + 1
    clocks = [name for direction, name, width in ports if direction == "input" and re.search(r"(^|_)clk(_\d+)?$", name)]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]

    # design ports
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        value = " = '1" if name == "scan_en" else (" = '0" if direction == "input" else "")
        lines.append(f"  {kind} {vector}{name}{value};")
    lines.append("  int finished = 0;")
    lines.append("")
    lines.append(f"  {design} dut (.*);")
    lines.append("")

    # every clock at 100 MHz, each at its own phase
    for index, clock in enumerate(clocks):
        lines.append(f"  initial begin #{0.5 + 0.7 * index:.1f}; forever #{HALF_PERIOD_NS} {clock} = ~{clock}; end")
    lines.append("")

    # each chain shifts its own random pattern and compares what comes out; scan_in moves
    # after each falling edge, so that a bit leaves after exactly as many cycles as the
    # chain has flops, and one cycle early behind a rising-edge flop ahead of a falling-edge one
    for index, chain in enumerate(chains):
        generator = random.Random(1000 + index)
        pattern = [generator.getrandbits(1) for _ in range(cycles)]
        parity = chain.length % 2
        lines += [
            f"  localparam bit [{cycles - 1}:0] PATTERN_{index} = {bits(pattern)};",
            "  initial begin",
            "    automatic int errors = 0;",
            "    automatic int first = -1;",
            f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
            f"      @(negedge {chain.clock});",
            "      #1;",
            f"      if (cycle >= {chain.length} && {chain.scan_out} !== (PATTERN_{index}[cycle - {chain.length}] ^ 1'b{parity})) begin",
            "        errors++;",
            f"        if (first < 0) first = cycle - {chain.length};",
            "      end",
            f"      {chain.scan_in} = PATTERN_{index}[cycle];",
            "    end",
            f"    $display(\"SCAN {index} %0d %0d\", errors, first);",
            "    finished++;",
            "  end",
            "",
        ]
    lines += [f"  initial begin wait (finished == {len(chains)}); $finish; end", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-chains")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    chains = read_chains(arguments.chains)
    if arguments.partition_chains:
        chains += partition_chains(arguments.partition_chains)
    ports = None
    cells = set()
    for netlist in arguments.netlist:
        found, used = read_ports(netlist, arguments.design)
        ports = ports or found
        cells |= used
    if not ports:
        sys.exit(f"SCAN FAIL no module {arguments.design} in {arguments.netlist}")
    port_names = {name.split("[")[0] for direction, name, width in ports}
    for chain in chains:
        for name in (chain.scan_in, chain.scan_out, chain.clock):
            if name.split("[")[0] not in port_names:
                sys.exit(f"SCAN FAIL {arguments.design} has no port {name}")

    # build
    start = time.time()
    models = cell_models(work, cells) + macro_stubs(work, arguments.macro)
    cycles = testbench(work / "scan_shift_tb.sv", arguments.design, ports, chains)
    sources = [str(path) for path in models] + arguments.netlist + [str(work / "scan_shift_tb.sv")]
    run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
         "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"), "-o", "scan_shift"] + sources,
        work / "verilator.log")
    built = time.time()

    # shift
    run([str(work / "obj" / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"], work / "shift.log")
    shifted = time.time()
    results = {}
    for line in (work / "shift.log").read_text().splitlines():
        if line.startswith("SCAN "):
            index, errors, first = (int(field) for field in line.split()[1:])
            results[index] = (errors, first)

    print(f"{'chain':<20} {'domain':<12} {'length':>6} {'falling':>7}  result")
    failed = 0
    for index, chain in enumerate(chains):
        compared = cycles - chain.length
        if index not in results:
            result = "no result"
        elif results[index][0]:
            errors, first = results[index]
            result = f"FAIL, {errors} of {compared} bits wrong from bit {first}"
        else:
            result = f"pass, {compared} bits {'inverted' if chain.length % 2 else 'true'} after {chain.length} cycles"
        failed += not result.startswith("pass")
        print(f"{chain.scan_in:<20} {chain.clock:<12} {chain.length:>6} {chain.falling:>7}  {result}")
    verdict = "FAIL" if failed else "PASS"
    print(f"SCAN {verdict} {arguments.design}: {len(chains) - failed} of {len(chains)} chains, "
          f"{sum(chain.length for chain in chains)} flops, {cycles} cycles at 100 MHz, "
          f"build {built - start:.0f} s, shift {shifted - built:.1f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
