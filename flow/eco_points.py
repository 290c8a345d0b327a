#!/usr/bin/env python3
# ============================================================================
# eco_points.py : nets of the routed layout that the late change taps
# ============================================================================
import argparse
import re
import sys

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)?\s*\)")
DRIVER_PINS = {"Y", "QN", "Q", "CON", "SN"}

WINDOW = 4
LANES = 2
INTAKE_LANES = 2
RESP_DEPTH = 8
RESP_WIDTH = 30


class PointError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_bits(text):
    """Nets of a connection, least significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        parts = [plain(part) for part in text[1:-1].split(",")]
        return list(reversed(parts))
    return [plain(text)]


def read_modules(path):
    """Module -> list of (master, instance, {pin: [nets, bit 0 first]})."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        cells = []
        for statement in STATEMENT.findall(found.group(3)):
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            pins = {pin: split_bits(nets) for pin, nets in CONNECTION.findall(match.group(3)) if nets}
            cells.append((match.group(1), plain(match.group(2)), pins))
        modules[plain(found.group(1))] = cells
    return modules


class Layout:
    """The flat netlist of the routed layout."""

    def __init__(self, path, top):
        modules = read_modules(path)
        if top not in modules:
            raise PointError(f"no module {top} in {path}")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in modules[top]:
            self.cells[name] = (master, {pin: nets[0] for pin, nets in pins.items()})
            for pin, nets in pins.items():
                if pin in DRIVER_PINS:
                    self.driver[nets[0]] = (name, pin)
                else:
                    self.loads.setdefault(nets[0], []).append((name, pin))

    def net_of(self, cell, pin):
        if cell not in self.cells:
            return None
        return self.cells[cell][1].get(pin)

    def driven(self, net):
        return net in self.driver


class Design:
    """The hierarchical netlist from synthesis, which names the ports of every unit."""

    def __init__(self, path, top):
        self.modules = read_modules(path)
        self.top = top

    def unit(self, instance):
        for master, name, pins in self.modules[self.top]:
            if name == instance:
                return master, pins
        raise PointError(f"no unit {instance} at the top of the synthesized netlist")


def layout_root(layout, net):
    """First driver behind a net that is no inverter or buffer, and the number
    of inverters passed."""
    inverters = 0
    for _ in range(16):
        if net not in layout.driver:
            return None, inverters
        cell, _pin = layout.driver[net]
        master, pins = layout.cells[cell]
        if not master.startswith(("INV", "BUF")) or "A" not in pins:
            return cell, inverters
        inverters += master.startswith("INV")
        net = pins["A"]
    return None, inverters


def design_root(design, net):
    """The same for a net of the synthesized top, across unit ports."""
    inverters = 0
    scope = design.top
    prefix = ""
    for _ in range(32):
        found = None
        for master, name, pins in design.modules[scope]:
            for pin, nets in pins.items():
                for index, candidate in enumerate(nets):
                    if candidate != net:
                        continue
                    if master in design.modules:
                        inner = f"{pin}[{index}]" if len(nets) > 1 else pin
                        if any(cell_nets[0] == inner and cell_pin in DRIVER_PINS
                               for _m, _n, cell_pins in design.modules[master]
                               for cell_pin, cell_nets in cell_pins.items()):
                            found = ("unit", master, f"{prefix}{name}/", inner)
                    elif pin in DRIVER_PINS:
                        found = ("cell", master, f"{prefix}{name}", pins)
        if found is None:
            return None, inverters
        if found[0] == "unit":
            _, scope, prefix, net = found
            continue
        _, master, name, pins = found
        if not master.startswith(("INV", "BUF")) or "A" not in pins:
            return name, inverters
        inverters += master.startswith("INV")
        net = pins["A"][0]
    return None, inverters


def checked(design, layout, net, top_net):
    """Whether a net kept under its synthesized name still carries the same
    sense: both are traced to the same driving gate."""
    root, layout_inverters = layout_root(layout, net)
    origin, design_inverters = design_root(design, top_net)
    if root is None or origin is None or root != origin:
        return None
    return (layout_inverters - design_inverters) % 2 == 1


def resolve(design, layout, instance, port, bit):
    """Net of the layout that carries bit 'bit' of port 'port' of a unit, and
    whether it carries the complement."""
    master, pins = design.unit(instance)
    if port not in pins or bit >= len(pins[port]):
        raise PointError(f"{instance}.{port}[{bit}] is not connected in the synthesized netlist")
    top_net = pins[port][bit]
    if layout.driven(top_net):
        inverted = checked(design, layout, top_net, top_net)
        if inverted is None:
            print(f"eco points: {instance}.{port}[{bit}] on {top_net}: driver not traced", file=sys.stderr)
            return top_net, False
        return top_net, inverted

    # The top net was renamed in layout: take the net at a pin that it
    # reaches inside any unit or at the top, or the output of an inverter on
    # it, which layout optimization may have merged with the gate ahead.
    direct = []
    inverted = []
    rebuilt = []
    for unit_master, unit_name, unit_pins in design.modules[design.top]:
        for unit_port, nets in unit_pins.items():
            for index, net in enumerate(nets):
                if net != top_net:
                    continue
                if unit_master not in design.modules:
                    direct.append((unit_port in DRIVER_PINS, unit_name, unit_port))
                    continue
                inner = f"{unit_port}[{index}]" if len(nets) > 1 else unit_port
                for cell_master, name, cell_pins in design.modules[unit_master]:
                    for pin, cell_nets in cell_pins.items():
                        if cell_nets[0] != inner:
                            continue
                        direct.append((pin in DRIVER_PINS, f"{unit_name}/{name}", pin))
                        if pin in DRIVER_PINS:
                            inputs = {other: f"{unit_name}/{nets_in[0]}"
                                      for other, nets_in in cell_pins.items() if other not in DRIVER_PINS}
                            rebuilt.append((cell_master, pin, inputs))
                        if cell_master.startswith("INV") and "Y" in cell_pins:
                            inverted.append(f"{unit_name}/{cell_pins['Y'][0]}")
    for _, cell, pin in sorted(direct, reverse=True):
        net = layout.net_of(cell, pin)
        if net and layout.driven(net):
            return net, False
    for net in inverted:
        if layout.driven(net):
            return net, True

    # Last, the gate that drove it, built again from its inputs
    for cell_master, pin, inputs in rebuilt:
        if all(layout.driven(net) for net in inputs.values()):
            return (cell_master, pin, inputs), False
    raise PointError(f"no net of the layout carries {instance}.{port}[{bit}]")


def register_output(layout, pattern):
    """Output net of the one register whose name matches."""
    found = [name for name in layout.cells if re.fullmatch(pattern, name)]
    if len(found) != 1:
        raise PointError(f"{len(found)} registers match {pattern}")
    net = layout.net_of(found[0], "QN")
    if not net:
        raise PointError(f"register {found[0]} has no QN net")
    return net


def read_value_net(layout, bit):
    """Read value of bit 'bit', the one data net common to every response entry."""
    def inputs(entry, value_bit):
        name = f"u_config/resp_entry[{entry * RESP_WIDTH + value_bit}]$_DFFE_PP_"
        d_net = layout.net_of(name, "D")
        if not d_net or d_net not in layout.driver:
            raise PointError(f"no data input of {name}")
        cell, _ = layout.driver[d_net]
        return {net for pin, net in layout.cells[cell][1].items() if pin not in DRIVER_PINS}

    common = inputs(0, bit)
    for entry in range(1, RESP_DEPTH):
        common &= inputs(entry, bit)
    other = inputs(0, bit - 1)
    for entry in range(1, RESP_DEPTH):
        other &= inputs(entry, bit - 1)
    common -= other
    if len(common) != 1:
        raise PointError(f"read value bit {bit}: {len(common)} candidate nets {sorted(common)}")
    return common.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--top", default="ccu")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Design(args.synth, args.top)
    layout = Layout(args.layout, args.top)
    points = []

    # Allocator ports
    def port_bits(port, count, name):
        for index in range(count):
            points.append((f"{name}({index})",) + resolve(design, layout, "u_bank_alloc", port, index))

    port_bits("wh_req", LANES * WINDOW, "wh_req")
    port_bits("wh_late", LANES * WINDOW * 4, "wh_late")
    port_bits("wh_bank", LANES * WINDOW * 4, "wh_bank")
    port_bits("wh_older", LANES * WINDOW * WINDOW, "wh_older")
    port_bits("in_bank", INTAKE_LANES * WINDOW * 4, "in_bank")
    port_bits("in_req", INTAKE_LANES * WINDOW, "in_req")


    # Register block
    # The core reset from its synchronizer. The units' own reset nets are not
    # used, because layout optimization removed inverter pairs on them and
    # left nets of the old names with the opposite sense.
    points.append(("core_reset",) + resolve(design, layout, "u_core_reset", "rst_n_sync", 0))
    points.append(("access_valid_n", register_output(layout, r"u_config/access_valid\$\w+"), False))
    points.append(("access_write_n", register_output(layout, r"u_config/access_write\$\w+"), False))
    for bit in range(13):
        points.append((f"access_addr_n({bit})", register_output(layout, rf"u_config/access_addr\[{bit}\]\$\w+"), False))
        points.append((f"reply_addr_n({bit})", register_output(layout, rf"u_config/reply_addr\[{bit}\]\$\w+"), False))
    for bit in range(12, 16):
        points.append((f"access_wdata_n({bit})", register_output(layout, rf"u_config/access_wdata\[{bit}\]\$\w+"), False))
        points.append((f"read_value({bit})", read_value_net(layout, bit), False))

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_points.py from the synthesized and routed netlists\n")
        for key, net, inverted in points:
            if isinstance(net, tuple):
                master, pin, inputs = net
                pairs = " ".join(f"{name} {{{value}}}" for name, value in sorted(inputs.items()))
                out.write(f"set eco_rebuilt({key}) [list {master} {pin} [list {pairs}]]\n")
                net = ""
            out.write(f"set eco_net({key}) {{{net}}}\n")
            out.write(f"set eco_inverted({key}) {int(inverted)}\n")
    print(f"eco points: {len(points)} nets written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except PointError as error:
        print(f"eco points: {error}", file=sys.stderr)
        sys.exit(1)
