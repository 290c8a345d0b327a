#!/usr/bin/env python3
# ============================================================================
# hold_classes.py : hold buffers of a layout by class
# ============================================================================
import argparse
import collections
import re
import sys

HOLD_NAME = re.compile(r"(^|/)hold\d+$")
CLASSES = (
    ("port", "From an input port"),
    ("scan", "Scan links, ending at SI"),
    ("register", "Functional, ending at a register's D"),
    ("macro", "Functional, ending at a macro pin"),
    ("logic", "Functional, ending in logic"),
    ("output", "Ending at an output port"),
)


def lef_pins(paths):
    """Master -> (output pins, sequential, macro)."""
    masters = {}
    name = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"outputs": set(), "block": False}
                elif len(words) >= 2 and words[0] == "CLASS" and name:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif len(words) >= 2 and words[0] == "PIN" and name:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and name and pin:
                    if words[1] == "OUTPUT":
                        masters[name]["outputs"].add(pin)
    return masters


def read_def(path):
    """Components (name -> master), nets (name -> pins) and input ports."""
    components = {}
    nets = {}
    inputs = set()
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = words
            else:
                statement += words
            if ";" not in words:
                continue
            if section == "COMPONENTS":
                components[statement[1].replace("\\", "")] = statement[2]
            elif section == "PINS":
                if "DIRECTION" in statement and statement[statement.index("DIRECTION") + 1] == "INPUT":
                    inputs.add(statement[1].replace("\\", ""))
            elif section == "NETS":
                connections = statement[:statement.index("+")] if "+" in statement else statement
                pins = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", " ".join(connections))
                nets[statement[1].replace("\\", "")] = [(c.replace("\\", ""), p) for c, p in pins]
            statement = []
    return components, nets, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    args = parser.parse_args()

    masters = lef_pins(args.lef)
    components, nets, inputs = read_def(args.layout)

    net_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for component, pin in pins:
            if component != "PIN":
                net_of[component][pin] = net

    def driver(net):
        for component, pin in nets.get(net, []):
            if component == "PIN":
                if pin in inputs:
                    return component, pin
            elif pin in masters.get(components.get(component), {}).get("outputs", ()):
                return component, pin
        return None, None

    def is_hold(component):
        return bool(HOLD_NAME.search(component))

    def is_buffer(component):
        return components.get(component, "").startswith(("BUF", "HB"))

    # Start of a hold buffer's path, through other hold buffers and the
    # buffer of an input port
    def from_port(component, depth=0):
        source, pin = driver(net_of[component].get("A"))
        if source == "PIN":
            return True
        if source is None or depth > 64 or not is_buffer(source):
            return False
        if is_hold(source):
            return from_port(source, depth + 1)
        upstream, _ = driver(net_of[source].get("A"))
        return upstream == "PIN"

    # Loads at the end of a hold buffer's path, through other hold buffers
    def ends(component, depth=0):
        found = set()
        for load, pin in nets.get(net_of[component].get("Y"), []):
            if load == "PIN":
                found.add("output")
            elif load == component:
                continue
            elif is_hold(load) and pin == "A" and depth < 64:
                found |= ends(load, depth + 1)
            elif pin in masters.get(components.get(load), {}).get("outputs", ()):
                continue
            elif pin == "SI":
                found.add("scan")
            elif masters.get(components.get(load), {}).get("block"):
                found.add("macro")
            elif pin == "D" and components[load].startswith(("SDF", "DFF", "DHL", "DLL")):
                found.add("register")
            else:
                found.add("logic")
        return found

    holds = sorted(c for c in components if is_hold(c))
    counts = collections.Counter()
    chained = collections.Counter()
    masters_used = collections.Counter()
    for hold in holds:
        masters_used[components[hold]] += 1
        if from_port(hold):
            kind = "port"
        else:
            reached = ends(hold)
            kind = next((k for k, _ in CLASSES if k in reached), "logic")
        counts[kind] += 1
        if any(is_hold(load) for load, pin in nets.get(net_of[hold].get("Y"), []) if pin == "A"):
            chained[kind] += 1

    width = max(len(title) for _, title in CLASSES)
    print(f"{'Class':<{width}}  {'Buffers':>8}  {'Drive a hold buffer':>19}")
    for kind, title in CLASSES:
        print(f"{title:<{width}}  {counts[kind]:>8,}  {chained[kind]:>19,}")
    print(f"{'All hold buffers':<{width}}  {len(holds):>8,}  {sum(chained.values()):>19,}")
    print("cells   " + ", ".join(f"{m} {n:,}" for m, n in sorted(masters_used.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
