#!/usr/bin/env python3
# ============================================================================
# cell_counts.py : cells, flops and area of each unit
# ============================================================================
import argparse
import collections
import os
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
TOP_LEVEL = "(top level)"


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_netlist(path):
    """Module -> list of (master, instance)."""
    modules = {}
    start = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "wire", "assign", "inout", "reg", "endmodule"}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = re.match(r"module\s+([\w$]+)", line).group(1)
                modules[current] = []
                continue
            found = start.match(line)
            if current and found and found.group(1) not in keywords:
                modules[current].append((found.group(1), found.group(2).lstrip("\\")))
    return modules


def plain(module):
    return re.sub(r"(__[0-9a-f]+|\$\d+)$", "", module)


def leaves(modules, module):
    for master, name in modules[module]:
        if master in modules:
            yield from leaves(modules, master)
        else:
            yield master


def def_cells(path):
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                yield words[1].replace("\\", ""), words[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="hierarchical netlist of synthesis")
    parser.add_argument("--def", dest="layout", help="placed layout; counts it in place of the netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="*", default=os.environ.get("CELL_LEFS", "").split())
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    modules = read_netlist(args.netlist)
    units = {name: plain(master) for master, name in modules[args.top] if master in modules}

    if args.layout:
        cells = []
        for name, master in def_cells(args.layout):
            unit = name.split("/")[0] if "/" in name else None
            cells.append((units.get(unit, TOP_LEVEL), master))
    else:
        cells = [(TOP_LEVEL, master) for master, name in modules[args.top] if master not in modules]
        for master, name in modules[args.top]:
            if master in modules:
                cells += [(plain(master), leaf) for leaf in leaves(modules, master)]

    count = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    flop_area = collections.Counter()
    gate_area = collections.Counter()
    slvt = total = macros = physical = 0
    for module, master in cells:
        if master.startswith(PHYSICAL):
            physical += 1
            continue
        if master.startswith("fake"):
            macros += 1
            continue
        count[module] += 1
        area[module] += sizes.get(master, 0.0)
        flops[module] += bool(re.match(r"(DFF|SDF)", master))
        if re.match(r"(DFF|SDF)", master):
            flop_area[module] += sizes.get(master, 0.0)
        elif master.startswith("ICG"):
            gate_area[module] += sizes.get(master, 0.0)
        slvt += master.endswith("_SL")
        total += 1

    copies = collections.Counter(units.values())
    print("Cells by unit, %s" % (args.layout or args.netlist))
    print()
    print("%-24s %6s %8s %8s %10s %10s %10s %10s" % ("Module", "Copies", "Cells", "Flops", "Area um2",
                                                    "Flops um2", "Gates um2", "Logic um2"))
    for module in sorted(count, key=lambda m: -count[m]):
        logic = area[module] - flop_area[module] - gate_area[module]
        print("%-24s %6s %8d %8d %10.1f %10.1f %10.1f %10.1f" % (
            module, copies.get(module, ""), count[module], flops[module], area[module],
            flop_area[module], gate_area[module], logic))
    logic = sum(area.values()) - sum(flop_area.values()) - sum(gate_area.values())
    print("%-24s %6s %8d %8d %10.1f %10.1f %10.1f %10.1f" % (
        "Total", "", total, sum(flops.values()), sum(area.values()),
        sum(flop_area.values()), sum(gate_area.values()), logic))
    print()
    print("SLVT cells    %6d of %d (%.1f%%)" % (slvt, total, 100.0 * slvt / max(total, 1)))
    print("Macros        %6d" % macros)
    print("Taps and fill %6d" % physical)
    return 0


if __name__ == "__main__":
    sys.exit(main())
