#!/usr/bin/env python3
import gzip
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SRAM = "fakeregfile_64x64"
BANKS = 16
DEPTH = 4
KEPT = "u_ring.u_rotate.kept"
PRINT_LIMIT = 20

GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^)"]*)"?\s*\)')
ATTRIBUTE = re.compile(r'^\s*(direction|clock|clock_gating_integrated_cell)\s*:\s*"?(\w+)"?')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        with opener(path, "rt") as file:
            for line in file:
                if "(" in line or ":" in line:
                    group = GROUP.match(line)
                    attribute = None if group else ATTRIBUTE.match(line)
                    if group:
                        kind, name = group.groups()
                        if kind == "cell":
                            cell = {"pins": {}, "clocks": set(), "storage": False}
                            cells[name] = cell
                            cell_depth = depth
                            pin = None
                        elif cell is not None and depth == cell_depth + 1:
                            if kind in ("pin", "bus"):
                                pin = name
                                pin_depth = depth
                            else:
                                cell["storage"] = True
                    elif attribute and cell is not None:
                        key, value = attribute.groups()
                        if key == "clock_gating_integrated_cell":
                            cell["storage"] = True
                        elif pin is not None and depth == pin_depth + 1:
                            if key == "direction":
                                cell["pins"][re.sub(r"\[\d+\]$", "", pin)] = value
                            elif value == "true":
                                cell["clocks"].add(re.sub(r"\[\d+\]$", "", pin))
                depth += line.count("{") - line.count("}")
    for cell in cells.values():
        if cell["clocks"]:
            cell["storage"] = True
    return cells


def flatten(netlist, build):
    build.mkdir(parents=True, exist_ok=True)
    flat = build / "flat.json"
    script = (f"read_verilog {netlist}; hierarchy -top bf_top; "
              f"setattr -mod -unset keep_hierarchy *; flatten; write_json {flat}")
    subprocess.run(["yosys", "-q", "-l", str(build / "yosys.log"), "-p", script],
                   check=True, stdout=subprocess.DEVNULL)
    with open(flat) as file:
        return json.load(file)["modules"]["bf_top"]


def group_name(instance):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", instance))


def bit_ranges(bits):
    ranges = []
    for bit in sorted(bits):
        if ranges and ranges[-1][1] == bit - 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{low}]" for low, high in reversed(ranges))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_latency.py NETLIST BUILD_DIR LIBERTY...")
    netlist, build, liberty = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]
    failures = []

    def fail(text):
        failures.append(text)
        if len(failures) <= PRINT_LIMIT:
            print(f"LATENCY FAIL {text}")

    library = read_liberty(liberty)
    top = flatten(netlist, build)

    # drivers and loads of every bit
    cells = {name: cell for name, cell in top["cells"].items() if cell["type"] != "$scopeinfo"}
    unknown = sorted({cell["type"] for cell in cells.values() if cell["type"] not in library})
    if unknown:
        print(f"LATENCY FAIL cells without a Liberty view: {' '.join(unknown)}")
        print("LATENCY FAIL")
        sys.exit(1)

    driver = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        view = library[cell["type"]]
        for pin, bits in cell["connections"].items():
            direction = view["pins"].get(pin)
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = name
                elif direction == "input" and pin not in view["clocks"]:
                    loads[bit].append(name)

    def kind(name):
        cell = cells[name]
        if cell["type"] == SRAM:
            return "sram"
        if not cell["type"].endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            return "block"
        if library[cell["type"]]["storage"]:
            return "register"
        return "logic"

    def inputs(name):
        view = library[cells[name]["type"]]
        for pin, bits in cells[name]["connections"].items():
            if view["pins"].get(pin) == "input" and pin not in view["clocks"]:
                yield from (bit for bit in bits if not isinstance(bit, str))

    def outputs(name):
        view = library[cells[name]["type"]]
        for pin, bits in cells[name]["connections"].items():
            if view["pins"].get(pin) == "output":
                yield from (bit for bit in bits if not isinstance(bit, str))

    banks = [name for name, cell in cells.items() if cell["type"] == SRAM]
    banks.sort(key=lambda name: int(re.search(r"\d+", name).group()))
    if len(banks) != BANKS:
        fail(f"{len(banks)} instances of {SRAM}, expected {BANKS}")

    # bits that an SRAM read reaches, through logic and registers
    cone = set()
    frontier = [bit for name in banks for bit in cells[name]["connections"]["rdata_out"]]
    while frontier:
        bit = frontier.pop()
        if bit in cone:
            continue
        cone.add(bit)
        for name in loads[bit]:
            if kind(name) in ("logic", "register"):
                frontier.extend(outputs(name))

    # register chains from an SRAM to each bit, as (bank, groups)
    sys.setrecursionlimit(100000)
    chains = {}
    walking = set()

    def walk(bit):
        if bit in chains:
            return chains[bit]
        if bit in walking:
            raise RuntimeError(f"loop through bit {bit} in the read path")
        walking.add(bit)
        name = driver[bit]
        found = set()
        if kind(name) == "sram":
            found = {(name.split(".")[0], ())}
        elif kind(name) == "logic":
            for source in inputs(name):
                if source in cone:
                    found |= walk(source)
        elif kind(name) == "register":
            for source in inputs(name):
                if source in cone:
                    found |= {(bank, groups + (group_name(name),)) for bank, groups in walk(source)}
        walking.discard(bit)
        chains[bit] = frozenset(found)
        return chains[bit]

    # every fft_data bit, 4 registers after the SRAM and 5 through the kept word
    rows = defaultdict(list)
    depths_found = {False: set(), True: set()}
    try:
        for index, bit in enumerate(top["ports"]["fft_data"]["bits"]):
            found = walk(bit) if bit in cone else frozenset()
            reached = {bank for bank, _ in found}
            depths = sorted({len(groups) for _, groups in found})
            paths = sorted({groups for _, groups in found})
            if not found:
                fail(f"fft_data[{index}] has no path from an SRAM")
                continue
            if len(reached) != BANKS:
                fail(f"fft_data[{index}] reaches {len(reached)} banks")
            for groups in paths:
                depths_found[KEPT in groups].add(len(groups))
                expected = DEPTH + (1 if KEPT in groups else 0)
                if len(groups) != expected:
                    fail(f"fft_data[{index}] {len(groups)} registers after the SRAM, expected {expected}: "
                         f"{' '.join(groups)}")
            rows[(tuple(depths), tuple(paths))].append(index)
    except RuntimeError as error:
        fail(str(error))

    print("LATENCY fft_data bits, registers from rdata_out to the pin, register chains")
    for (depths, paths), indices in sorted(rows.items(), key=lambda row: -max(row[1])):
        print(f"LATENCY {bit_ranges(indices)}, {len(indices)} bits: {' '.join(map(str, depths))}")
        for groups in paths:
            print(f"LATENCY   {len(groups)}: {' > '.join(groups)}")

    # one register straight to every raddr_in pin
    print("LATENCY raddr_in pins, the register that drives them, buffers and inverters between")
    for bank in banks:
        registers = set()
        between_counts = set()
        pins = cells[bank]["connections"]["raddr_in"]
        for index, bit in enumerate(pins):
            between = 0
            current = bit
            while not isinstance(current, str) and current in driver:
                name = driver[current]
                if kind(name) != "logic":
                    break
                fanin = list(inputs(name))
                if len(fanin) != 1:
                    break
                between += 1
                current = fanin[0]
            else:
                fail(f"{bank}/raddr_in[{index}] is driven by a constant or an input")
                continue
            name = driver[current]
            if kind(name) == "register":
                registers.add(group_name(name))
                between_counts.add(between)
            else:
                fail(f"{bank}/raddr_in[{index}] is driven by {cells[name]['type']} {name}")
        counts = " ".join(map(str, sorted(between_counts)))
        print(f"LATENCY {bank}/raddr_in[{len(pins) - 1}:0]: {' '.join(sorted(registers))}, {counts}")

    if failures:
        if len(failures) > PRINT_LIMIT:
            print(f"LATENCY {len(failures) - PRINT_LIMIT} more failures")
        print("LATENCY FAIL")
        sys.exit(1)
    cycles = " ".join(str(1 + depth) for depth in sorted(depths_found[False]))
    kept_cycles = " ".join(str(1 + depth) for depth in sorted(depths_found[True]))
    print(f"LATENCY cycles from the address register to the output register: {cycles}, "
          f"through the kept word: {kept_cycles}")
    print("LATENCY PASS")


if __name__ == "__main__":
    main()
