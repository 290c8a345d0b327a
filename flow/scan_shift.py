#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains of a netlist, for the shift bench
# ============================================================================
import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KIT_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|SL)$")

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*"
    r"((?:[A-Za-z_]\w*)(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def read_models(paths):
    """Module -> {pin: direction} for every module of the model files."""
    models = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in PORT_DECLARATION.finditer(found.group(2)):
                for name in declaration.group(2).split(","):
                    pins[name.strip()] = declaration.group(1)
            models[found.group(1)] = pins
    return models


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def net_name(text):
    return text.strip() if text else None


def read_netlist(path, top):
    """Instances of the top module as (master, name, {pin: net})."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    begin = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if begin is None:
        raise ChainError(f"no module {top} in {path}")
    end = text.find("endmodule", begin.end())
    instances = []
    aliases = {}
    for statement in STATEMENT.finditer(text, begin.end(), end):
        body = statement.group(0)
        first = body.split(None, 1)[0] if body.strip() else ""
        if first in KEYWORDS or first.startswith("("):
            assigned = ASSIGN.match(body)
            if assigned:
                aliases[net_name(assigned.group(1))] = net_name(assigned.group(2))
            continue
        found = INSTANCE.match(body)
        if found is None:
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(found.group(3))}
        instances.append((found.group(1), found.group(2).strip(), pins))
    return instances, aliases


def model_of(master, models):
    if master in models:
        return models[master]
    kit = KIT_NAME.match(master)
    if kit and f"{kit.group(1)}_ASAP7_75t_R" in models:
        return models[f"{kit.group(1)}_ASAP7_75t_R"]
    return None


def drivers_of(instances, models):
    drivers = {}
    for master, name, pins in instances:
        directions = model_of(master, models)
        if directions is None:
            if pins and not PHYSICAL.match(master):
                raise ChainError(f"no model for {master} ({name})")
            continue
        for pin, net in pins.items():
            if net and directions.get(pin) == "output":
                if net in drivers:
                    raise ChainError(f"net {net} has two drivers")
                drivers[net] = (master, name, pins)
    return drivers


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def base(master):
    kit = KIT_NAME.match(master)
    return kit.group(1) if kit else master


def clock_root(net, drivers, aliases, roots):
    """Port that clocks a net, through buffers, inverters and clock gates."""
    path = []
    while net is not None and net not in roots and len(path) < 64:
        path.append(net)
        net = aliases.get(net, net)
        if net not in drivers:
            root = re.sub(r"\[\d+\]$", "", net)
            break
        master, name, pins = drivers[net]
        cell = base(master)
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = pins.get("A")
        elif CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        else:
            root = f"{master} {name}"
            break
    else:
        root = roots.get(net, "(open)")
    for visited in path:
        roots[visited] = root
    return root


def trace(index, drivers, aliases, roots):
    """Flops of one chain from scan_in to scan_out, and its inverting stages."""
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    seen = set()
    while net != start:
        if net in seen:
            raise ChainError(f"chain {index}: loop at net {net}")
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise ChainError(f"chain {index}: net {net} has no driver")
        master, name, pins = drivers[net]
        cell = base(master)
        if SCAN_FLOP.match(cell):
            flops.append((name, clock_root(pins.get("CLK"), drivers, aliases, roots)))
            net = pins.get("SI")
        elif BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            inverters += 1
            net = pins.get("A")
        else:
            raise ChainError(f"chain {index}: passes through {master} {name}")
        if net is None:
            raise ChainError(f"chain {index}: {name} has an open input")
    flops.reverse()
    return flops, inverters


def find_chains(instances, drivers, aliases, count):
    chains = []
    roots = {}
    for index in range(count):
        flops, inverters = trace(index, drivers, aliases, roots)
        if not flops:
            raise ChainError(f"chain {index}: no scan flop between scan_in and scan_out")
        clocks = sorted({clock for _, clock in flops})
        if len(clocks) != 1:
            raise ChainError(f"chain {index}: clocked from {', '.join(clocks)}")
        chains.append({"flops": [name for name, _ in flops], "inverters": inverters, "clock": clocks[0]})

    placed = {}
    for index, chain in enumerate(chains):
        for name in chain["flops"]:
            if name in placed:
                raise ChainError(f"{name} is in chains {placed[name]} and {index}")
            placed[name] = index
    left = [name for master, name, _ in instances if SCAN_FLOP.match(base(master)) and name not in placed]
    if left:
        raise ChainError(f"{len(left)} scan flops are in no chain, among them {', '.join(left[:5])}")
    return chains


# ----------------------------------------------------------------------------
# Bench inputs
# ----------------------------------------------------------------------------
def write_header(path, chains, clocks):
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(path, "w") as header:
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        header.write(f"localparam int LENGTH [CHAINS] = {array(len(c['flops']) for c in chains)};\n")
        header.write(f"localparam bit INVERTS [CHAINS] = "
                     f"{array((len(c['flops']) + c['inverters']) % 2 for c in chains)};\n")
        header.write(f"localparam bit ON_TS_CLK [CHAINS] = "
                     f"{array(int(c['clock'] == clocks[1]) for c in chains)};\n")


def write_report(path, chains):
    with open(path, "w") as report:
        report.write(f"{'Chain':>5}  {'Flops':>6}  {'Inverters':>9}  {'Output':>8}  {'Clock':<8}  First and last flop\n")
        for index, chain in enumerate(chains):
            parity = (len(chain["flops"]) + chain["inverters"]) % 2
            report.write(f"{index:>5}  {len(chain['flops']):>6}  {chain['inverters']:>9}  "
                         f"{'inverted' if parity else 'true':>8}  {chain['clock']:<8}  "
                         f"{chain['flops'][0]} .. {chain['flops'][-1]}\n")
        report.write(f"{'all':>5}  {sum(len(c['flops']) for c in chains):>6}\n")


def write_cells(path, instances, models, own):
    """Modules for the netlist's masters that the model files name otherwise."""
    needed = {}
    for master, _, pins in instances:
        needed.setdefault(master, pins)
    with open(path, "w") as cells:
        cells.write("`timescale 1ns/1ps\n")
        for master in sorted(needed):
            if master in own or master in models:
                continue
            kit = KIT_NAME.match(master)
            model = f"{kit.group(1)}_ASAP7_75t_R" if kit else None
            if model in models:
                directions = models[model]
                ports = list(directions)
                cells.write(f"\nmodule {master} ({', '.join(ports)});\n")
                for port in ports:
                    cells.write(f"  {directions[port]} {port};\n")
                connections = ", ".join(f".{port}({port})" for port in ports)
                cells.write(f"  {model} kit_cell ({connections});\n")
                cells.write("endmodule\n")
            elif not needed[master]:
                cells.write(f"\nmodule {master};\nendmodule\n")
            else:
                raise ChainError(f"no model for {master}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the shift bench inputs.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", nargs=2, default=["clk", "ts_clk"])
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    own = read_models(arguments.models)
    models = read_models(arguments.cell_models)
    models.update(own)
    try:
        instances, aliases = read_netlist(arguments.netlist, arguments.top)
        drivers = drivers_of(instances, models)
        chains = find_chains(instances, drivers, aliases, arguments.chains)
        for index, chain in enumerate(chains):
            if chain["clock"] not in arguments.clocks:
                raise ChainError(f"chain {index}: clocked from {chain['clock']}")
        write_cells(os.path.join(arguments.out, "cells.v"), instances, models, own)
    except ChainError as error:
        print(f"scan: {error}")
        return 1

    write_header(os.path.join(arguments.out, "scan_chains.svh"), chains, arguments.clocks)
    write_report(os.path.join(arguments.out, "chains.txt"), chains)
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        files.write(f"+incdir+{os.path.abspath(arguments.out)}\n")
        files.write(os.path.abspath(os.path.join(arguments.out, "cells.v")) + "\n")
        for path in arguments.cell_models + arguments.models + [arguments.netlist] + arguments.bench:
            files.write(os.path.abspath(path) + "\n")

    flops = sum(len(chain["flops"]) for chain in chains)
    print(f"scan: {len(chains)} chains, {flops} flops, "
          f"{min(len(c['flops']) for c in chains)} to {max(len(c['flops']) for c in chains)} a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
