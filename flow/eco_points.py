#!/usr/bin/env python3
# ============================================================================
# eco_points.py : nets of the routed layout that the late change taps
# ============================================================================
import argparse
import gzip
import random
import re
import sys

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\\\S+|\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)?\s*\)")
DECLARATION = re.compile(r"\b(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)\s*;")

WINDOW = 4
LANES = 2
INTAKE_LANES = 2
RESP_DEPTH = 8
RESP_WIDTH = 30
BANKS = 16
HORIZON = 8
INTAKE_D = 5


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
    """(module -> [(master, instance, {pin: [nets, bit 0 first]})],
    module -> {port: width, 0 for a scalar})."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    modules = {}
    ports = {}
    for found in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        cells = []
        declared = {}
        for statement in STATEMENT.findall(found.group(3)):
            declaration = DECLARATION.match(statement.strip())
            if declaration:
                high, low = declaration.group(1), declaration.group(2)
                declared[plain(declaration.group(3))] = abs(int(high) - int(low)) + 1 if high else 0
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            pins = {plain(pin): split_bits(nets) for pin, nets in CONNECTION.findall(match.group(3)) if nets}
            cells.append((match.group(1), plain(match.group(2)), pins))
        modules[plain(found.group(1))] = cells
        ports[plain(found.group(1))] = declared
    return modules, ports


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
class Liberty:
    """Output pins and functions of the library cells. A cell without a
    function (register, clock gate, macro) starts the nets that it drives."""

    def __init__(self, paths):
        self.functions = {}
        self.outputs = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source:
                self._read(source.read())
        if not self.functions:
            raise PointError("no cell in the Liberty files")

    def _read(self, text):
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            sequential = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", chunk) is not None
            functions = {}
            outputs = set()
            for pin_chunk in re.split(r"\n\s*(?=(?:pin|bus)\s*\()", chunk)[1:]:
                pin = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)", pin_chunk).group(1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_chunk)
                if not direction or direction.group(1) != "output":
                    continue
                outputs.add(pin)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_chunk)
                if function and not sequential:
                    functions[pin] = self._compile(function.group(1))
            self.functions[name] = functions
            self.outputs[name] = outputs

    @staticmethod
    def _compile(expression):
        text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"\b([01])\b", lambda found: "ONES" if found.group(1) == "1" else "0", text)
        return compile(text, expression, "eval")


# ----------------------------------------------------------------------------
# Flat netlists
# ----------------------------------------------------------------------------
class Netlist:
    """cell -> (master, {pin: [nets, bit 0 first]}), with the driver of each
    net."""

    def __init__(self, cells, liberty):
        self.cells = cells
        self.liberty = liberty
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            outputs = liberty.outputs.get(master, ())
            for pin, nets in pins.items():
                if pin in outputs:
                    for index, net in enumerate(nets):
                        self.driver[net] = (name, pin, index)
                else:
                    for net in nets:
                        self.loads.setdefault(net, []).append((name, pin))

    def net_of(self, cell, pin):
        if cell not in self.cells:
            return None
        nets = self.cells[cell][1].get(pin)
        return nets[0] if nets else None

    def driven(self, net):
        return net in self.driver

    def master(self, cell):
        return self.cells[cell][0] if cell in self.cells else None


def read_layout(path, top, liberty):
    modules, _ports = read_modules(path)
    if top not in modules:
        raise PointError(f"no module {top} in {path}")
    return Netlist({name: (master, pins) for master, name, pins in modules[top]}, liberty)


def read_synthesized(path, top, liberty):
    """The hierarchical netlist from synthesis, flattened with the names that
    the layout gives (unit/cell, unit/net)."""
    modules, ports = read_modules(path)
    if top not in modules:
        raise PointError(f"no module {top} in {path}")
    cells = {}

    def walk(module, prefix, outer):
        for master, name, pins in modules[module]:
            if master in modules:
                inner = {}
                for pin, nets in pins.items():
                    wide = ports[master].get(pin, 0) > 0
                    for index, net in enumerate(nets):
                        inner[f"{pin}[{index}]" if wide else pin] = outer.get(net, prefix + net)
                walk(master, f"{prefix}{name}/", inner)
            else:
                cells[prefix + name] = (master, {pin: [outer.get(net, prefix + net) for net in nets]
                                                 for pin, nets in pins.items()})

    walk(top, "", {})
    netlist = Netlist(cells, liberty)
    netlist.units = {name: (master, pins) for master, name, pins in modules[top] if master in modules}
    return netlist


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# Every source (input port, register or macro output) gets the same random
# word in both netlists, so a net of the layout and a net of synthesis that
# carry one function get one value. Word width 4096.
class Signatures:
    def __init__(self, liberty, width=4096, seed=1):
        self.liberty = liberty
        self.ones = (1 << width) - 1
        self.width = width
        self.random = random.Random(seed)
        self.sources = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.random.getrandbits(self.width)
        return self.sources[key]


class Support:
    """The sources (registers, macro outputs and ports) that each net of one
    netlist depends on, computed on demand. Two nets whose signatures agree
    can still differ where a term is nearly constant under random sources,
    such as a hold from a 12-bit queue compare; such nets then differ in
    their sources."""

    def __init__(self, liberty, netlist):
        self.liberty = liberty
        self.netlist = netlist
        self.sets = {}

    def _inputs(self, net):
        driver = self.netlist.driver.get(net)
        if not driver:
            return None, f"net:{net}"
        name, pin, index = driver
        master, pins = self.netlist.cells[name]
        if self.liberty.functions.get(master, {}).get(pin) is None:
            return None, f"{name.replace(chr(92), '')}:{pin}[{index}]"
        outputs = self.liberty.outputs.get(master, ())
        return [nets[0] for other, nets in pins.items() if other not in outputs], None

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.sets:
                stack.pop()
                continue
            inputs, source = self._inputs(current)
            if inputs is None:
                self.sets[current] = frozenset([source])
                stack.pop()
                continue
            missing = [input_net for input_net in inputs if input_net not in self.sets]
            if missing:
                if len(stack) > 200000:
                    raise PointError(f"no end to the logic behind {net}")
                stack.extend(missing)
                continue
            self.sets[current] = frozenset().union(*(self.sets[input_net] for input_net in inputs))
            stack.pop()
        return self.sets[net]


class Values:
    """Signature of each net of one netlist, computed on demand."""

    def __init__(self, signatures, netlist):
        self.signatures = signatures
        self.netlist = netlist
        self.values = {}

    def _function(self, net):
        driver = self.netlist.driver.get(net)
        if not driver:
            return None, None
        name, pin, _index = driver
        master, pins = self.netlist.cells[name]
        outputs = self.signatures.liberty.outputs.get(master, ())
        inputs = {other: nets[0] for other, nets in pins.items() if other not in outputs}
        return self.signatures.liberty.functions.get(master, {}).get(pin), inputs

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            function, inputs = self._function(current)
            if function is None:
                driver = self.netlist.driver.get(current)
                key = f"{driver[0]}:{driver[1]}[{driver[2]}]" if driver else f"net:{current}"
                self.values[current] = self.signatures.source(key)
                stack.pop()
                continue
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise PointError(f"no end to the logic behind {net}")
                stack.extend(missing)
                continue
            scope = {pin: self.values[input_net] for pin, input_net in inputs.items()}
            scope["ONES"] = self.signatures.ones
            self.values[current] = eval(function, {}, scope) & self.signatures.ones
            stack.pop()
        return self.values[net]


# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------
# Gates of synthesis rebuilt in a row behind one point, at most
REBUILD_DEPTH = 3


class Matcher:
    """Finds the net of the layout that carries a net of synthesis, or its
    complement. Candidates come from names first; the signature decides."""

    def __init__(self, design, layout, signatures):
        self.design = design
        self.layout = layout
        self.design_values = Values(signatures, design)
        self.layout_values = Values(signatures, layout)
        self.design_support = Support(signatures.liberty, design)
        self.layout_support = Support(signatures.liberty, layout)
        self.ones = signatures.ones
        self.by_value = None

    def _candidates(self, net):
        yield net
        driver = self.design.driver.get(net)
        if driver:
            yield self.layout.net_of(driver[0], driver[1])
        for cell, pin in self.design.loads.get(net, []):
            master = self.layout.master(cell)
            if master and master.startswith(("INV", "BUF")):
                yield self.layout.net_of(cell, "A")
                yield self.layout.net_of(cell, "Y")

    def _index(self):
        # Every driven net of the layout, by signature, for the nets that no
        # name leads to
        self.by_value = {}
        for net in sorted(self.layout.driver):
            self.by_value.setdefault(self.layout_values(net), []).append(net)

    def find(self, net, unit):
        # A net that is all zeros or all ones under random sources is nearly
        # constant, and its signature tells nothing apart. It is matched only
        # to the net of the same name or the same driver, or through an
        # inverter or buffer on it, never by signature alone.
        # A net of the layout is taken only where it depends on the same
        # sources as the net of synthesis as well.
        wanted = self.design_values(net)
        sources = self.design_support(net)
        for candidate in self._candidates(net):
            if candidate and self.layout.driven(candidate):
                value = self.layout_values(candidate)
                if value not in (wanted, wanted ^ self.ones) or self.layout_support(candidate) != sources:
                    continue
                return candidate, value != wanted
        if wanted in (0, self.ones):
            raise PointError(f"{net} is constant under random sources, and no net of its name or driver carries it")
        if self.by_value is None:
            self._index()
        for inverted, value in ((False, wanted), (True, wanted ^ self.ones)):
            found = self.by_value.get(value, [])
            found.sort(key=lambda name: (not name.startswith(f"{unit}/"), "/" in name, name))
            for candidate in found:
                if self.layout_support(candidate) == sources:
                    return candidate, inverted
        raise PointError(f"no net of the layout carries {net} or its complement from the same sources")

    def find_value(self, wanted, sources, unit, what):
        """The net of the layout that carries a signature computed from nets
        of synthesis, or its complement, from the same sources."""
        if wanted in (0, self.ones):
            raise PointError(f"{what} is constant under random sources")
        if self.by_value is None:
            self._index()
        for inverted, value in ((False, wanted), (True, wanted ^ self.ones)):
            found = self.by_value.get(value, [])
            found.sort(key=lambda name: (not name.startswith(f"{unit}/"), "/" in name, name))
            for candidate in found:
                if self.layout_support(candidate) == sources:
                    return candidate, inverted
        raise PointError(f"no net of the layout carries {what} or its complement from the same sources")

    def find_or_rebuild(self, net, unit, depth=0):
        """A net of the layout, or else the gate of synthesis that drives the
        net, with a net of the layout, a rebuilt gate or a tie for each
        input, up to REBUILD_DEPTH gates deep."""
        try:
            return self.find(net, unit)
        except PointError:
            driver = self.design.driver.get(net)
            if not driver or depth >= REBUILD_DEPTH:
                raise
            master, pins = self.design.cells[driver[0]]
            outputs = self.design.liberty.outputs.get(master, ())
            inputs = {pin: self.find_or_tie(nets[0], unit, depth + 1)
                      for pin, nets in pins.items() if pin not in outputs}
            return (master, driver[1], inputs), False

    def find_or_tie(self, net, unit, depth):
        """An input of a rebuilt gate. A tie cell stands only for a net that
        synthesis ties, never for one that random sources leave constant,
        since such a net may still change in some state."""
        if net in ("1'b0", "1'h0"):
            return "tie_low", False
        if net in ("1'b1", "1'h1"):
            return "tie_high", False
        driver = self.design.driver.get(net)
        if driver:
            master = self.design.cells[driver[0]][0]
            if master.startswith("TIELO"):
                return "tie_low", False
            if master.startswith("TIEHI"):
                return "tie_high", False
        return self.find_or_rebuild(net, unit, depth)


def tcl_sources(inputs):
    """Inputs of a rebuilt gate as Tcl pairs: a pin, then {net inverted} or
    {gate MASTER PIN {pairs}} for a gate rebuilt behind it."""
    pairs = []
    for name, (value, flip) in sorted(inputs.items()):
        if isinstance(value, tuple):
            master, pin, inner = value
            pairs.append(f"{name} {{gate {master} {pin} {{{tcl_sources(inner)}}}}}")
        else:
            pairs.append(f"{name} {{{value} {int(flip)}}}")
    return " ".join(pairs)


def unit_port(design, instance, port, bit, driver=None):
    """Net on a port bit of a unit. Synthesis splits a bus port into bits
    when it drops some of them, so a bit is looked up by its own name too,
    and a dropped input bit is taken from the unit that drives it."""
    if instance not in design.units:
        raise PointError(f"no unit {instance} at the top of the synthesized netlist")
    _master, pins = design.units[instance]
    if port in pins and bit < len(pins[port]):
        return pins[port][bit]
    if f"{port}[{bit}]" in pins:
        return pins[f"{port}[{bit}]"][0]
    if driver is not None:
        return unit_port(design, *driver)
    raise PointError(f"{instance}.{port}[{bit}] is not connected in the synthesized netlist")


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
    """Read value of bit 'bit', the one data net common to every response
    entry. Buffers and inverters that synthesis or timing repair put on the
    net are looked through, since an entry's multiplexer may take the value
    in either sense; the net is then the one that entry 0 reads."""
    def root(net):
        for _depth in range(4):
            driver = layout.driver.get(net)
            if not driver or not layout.master(driver[0]).startswith(("BUF", "INV")):
                break
            net = inputs_of(layout, driver[0])["A"]
        return net

    # A buffer, hold cell or inverter in front of an entry's D is looked
    # through to the entry's multiplexer, and an inverter turns the sense
    def data_cell(name):
        net = layout.net_of(name, "D")
        sense = 1
        for _depth in range(4):
            if not net or net not in layout.driver:
                raise PointError(f"no data input of {name}")
            cell = layout.driver[net][0]
            master = layout.master(cell)
            if not master.startswith(("BUF", "HB", "INV")):
                return cell, net, sense
            if master.startswith("INV"):
                sense = -sense
            net = inputs_of(layout, cell)["A"]
        raise PointError(f"no multiplexer in front of {name}")

    def inputs(entry, value_bit):
        cell, out, _sense = data_cell(f"u_config/resp_entry[{entry * RESP_WIDTH + value_bit}]$_DFFE_PP_")
        return {nets[0]: root(nets[0]) for pin, nets in layout.cells[cell][1].items() if nets[0] != out}

    first = inputs(0, bit)
    common = set(first.values())
    for entry in range(1, RESP_DEPTH):
        common &= set(inputs(entry, bit).values())
    for entry in range(RESP_DEPTH):
        common -= set(inputs(entry, bit - 1).values())
    if len(common) != 1:
        raise PointError(f"read value bit {bit}: {len(common)} candidate nets {sorted(common)}")
    found = common.pop()
    net = next(net for net, source in first.items() if source == found)
    cell, _out, sense = data_cell(f"u_config/resp_entry[{bit}]$_DFFE_PP_")
    return net, sense * sense_of(layout, cell, net) < 0


def sense_of(layout, cell, net):
    """+1 where the cell's output follows 'net' at every input that lets it
    through, -1 where it follows its complement."""
    master, pins = layout.cells[cell]
    outputs = layout.liberty.outputs.get(master, ())
    pin = next(other for other in pins if other in outputs)
    function = layout.liberty.functions.get(master, {}).get(pin)
    if function is None:
        raise PointError(f"{cell} ({master}) has no function")
    tied = [other for other, nets in pins.items() if other not in outputs and nets[0] == net]
    free = [other for other, nets in pins.items() if other not in outputs and nets[0] != net]
    senses = set()
    for word in range(1 << len(free)):
        scope = {other: (word >> index) & 1 for index, other in enumerate(free)}
        scope["ONES"] = 1
        low = eval(function, {}, dict(scope, **{other: 0 for other in tied})) & 1
        high = eval(function, {}, dict(scope, **{other: 1 for other in tied})) & 1
        if low != high:
            senses.add(1 if high else -1)
    if len(senses) != 1:
        raise PointError(f"{cell} ({master}) follows {net} in {len(senses)} senses")
    return senses.pop()


def register_cell(layout, pattern):
    found = [name for name in layout.cells if re.fullmatch(pattern, name)]
    if len(found) != 1:
        raise PointError(f"{len(found)} registers match {pattern}")
    return found[0]


def inputs_of(layout, cell):
    master, pins = layout.cells[cell]
    outputs = layout.liberty.outputs.get(master, ())
    return {pin: nets[0] for pin, nets in pins.items() if pin not in outputs}


def output_of(layout, cell):
    master, pins = layout.cells[cell]
    outputs = layout.liberty.outputs.get(master, ())
    found = [nets[0] for pin, nets in pins.items() if pin in outputs]
    if len(found) != 1:
        raise PointError(f"{cell} has {len(found)} outputs")
    return found[0]


def scan_only(layout, net, depth=0):
    """Whether a net reaches nothing but scan inputs, through buffers."""
    for cell, pin in layout.loads.get(net, []):
        master = layout.master(cell)
        if pin == "SI":
            continue
        if master.startswith(("BUF", "HB")) and depth < 4 and scan_only(layout, output_of(layout, cell), depth + 1):
            continue
        return False
    return True


def bank_terms(layout, bank):
    """Loads to move for one bank: the intake side's loads of the register
    of the write INTAKE_D + 1 cycles ahead, and the wheel side's loads of
    wh_free."""
    nearest = register_cell(layout, rf"u_bank_alloc/write_busy\[{bank * HORIZON}\]\$\w+")
    intake = register_cell(layout, rf"u_bank_alloc/write_busy\[{bank * HORIZON + INTAKE_D}\]\$\w+")
    shifted = register_cell(layout, rf"u_bank_alloc/write_busy\[{bank * HORIZON + INTAKE_D - 1}\]\$\w+")
    peek = register_cell(layout, rf"u_bank_alloc/peek_hold\[{bank}\]\$\w+")
    nearest_net = layout.net_of(nearest, "QN")
    intake_net = layout.net_of(intake, "QN")
    peek_net = layout.net_of(peek, "QN")

    # Next state of the shift register behind the intake register: the logic
    # in front of its D, a few gates deep, where synthesis may have merged
    # the shift with its reset and the bookings
    next_state = set()
    pending = [(layout.net_of(shifted, "D"), 0)]
    while pending:
        net, depth = pending.pop()
        driver = layout.driver.get(net)
        if not driver or depth > 3 or driver[0] in next_state:
            continue
        if not layout.liberty.functions.get(layout.master(driver[0])):
            continue
        next_state.add(driver[0])
        pending += [(source, depth + 1) for source in inputs_of(layout, driver[0]).values()]

    intake_loads = []
    behind = None
    for cell, pin in layout.loads.get(intake_net, []):
        master = layout.master(cell)
        if pin == "SI" or cell in next_state:
            continue
        # An inverter or buffer that feeds the next state is left alone if
        # that is all it feeds. One that feeds the intake side too gets a
        # copy on the gated term, and the intake side's loads behind it move
        # there.
        if master.startswith(("INV", "BUF", "HB")):
            out = output_of(layout, cell)
            shared = [(load, load_pin) for load, load_pin in layout.loads.get(out, []) if load in next_state]
            if shared:
                moved = [(load, load_pin) for load, load_pin in layout.loads.get(out, [])
                         if load not in next_state and load_pin != "SI"]
                if not moved:
                    continue
                if behind is not None:
                    raise PointError(f"bank {bank}: two cells on the intake register feed its next state")
                behind = (master[:3], cell, moved)
                continue
        if master.startswith(("BUF", "HB")) and scan_only(layout, output_of(layout, cell)):
            continue
        # A buffer or inverter here feeds the intake side's logic: the next
        # state of the shift register and the scan path are left out above.
        if master.startswith("SDF"):
            raise PointError(f"bank {bank}: {cell} ({master}) on the intake register is neither logic nor scan")
        intake_loads.append((cell, pin))
    if not intake_loads and not (behind and behind[2]):
        raise PointError(f"bank {bank}: no intake-side load of {intake_net}")

    gates = [cell for cell, _pin in layout.loads.get(nearest_net, [])
             if set(inputs_of(layout, cell).values()) == {nearest_net, peek_net}]
    if len(gates) != 1:
        raise PointError(f"bank {bank}: {len(gates)} gates of wh_free")
    wheel_net = output_of(layout, gates[0])

    # Buffers that timing repair put on the net are followed, and the loads
    # behind them that are on the wheel side move one by one.
    def loads_behind(net, depth=0):
        found = []
        for cell, pin in layout.loads.get(net, []):
            if layout.master(cell).startswith("BUF") and depth < 3:
                found += loads_behind(output_of(layout, cell), depth + 1)
            else:
                found.append((cell, pin))
        return found

    wheel_loads = [(cell, pin) for cell, pin in loads_behind(wheel_net)
                   if intake_net not in inputs_of(layout, cell).values()]
    # One load for each window entry of each wheel lane, a few more where
    # synthesis shares a term between entries, or a single one where it first
    # joins the term with the bank's other per-bank terms; the equivalence
    # check of the second stepping judges the result.
    if not 1 <= len(wheel_loads) <= 2 * LANES * WINDOW:
        raise PointError(f"bank {bank}: {len(wheel_loads)} wheel-side loads of {wheel_net}, {LANES * WINDOW} expected")
    return intake_net, intake_loads, behind, wheel_net, wheel_loads


def booked_term(layout, support, reset_sources, bank):
    """The complement of the intake grant of one bank, as the scoreboard
    books it into the register of the write INTAKE_D cycles ahead: the
    inputs of that register's next-state gate that carry more than the shift
    from the register after it and the reset. Synthesis gives the grant as
    one net or as two terms, one of each intake lane, and may join a term
    with the shift in a gate of its own, which is then looked into. The next
    state rises with the grant, so a term that it follows is part of the
    grant and one that it follows inverted is part of the complement.
    Returns a net and whether it is inverted, or a gate to rebuild that
    joins two terms."""
    shifted = register_cell(layout, rf"u_bank_alloc/write_busy\[{bank * HORIZON + INTAKE_D - 1}\]\$\w+")
    after = register_cell(layout, rf"u_bank_alloc/write_busy\[{bank * HORIZON + INTAKE_D}\]\$\w+")
    shift_net = layout.net_of(after, "QN")
    known = support(shift_net) | reset_sources

    # The shift itself, through buffers and inverters
    def is_shift(net):
        for _depth in range(3):
            if net == shift_net:
                return True
            driver = layout.driver.get(net)
            if not driver or not layout.master(driver[0]).startswith(("BUF", "INV", "HB")):
                return False
            net = inputs_of(layout, driver[0])["A"]
        return False

    def terms_of(cell, sense, depth):
        found = []
        for source in inputs_of(layout, cell).values():
            if is_shift(source) or not support(source) - known:
                continue
            source_sense = sense * sense_of(layout, cell, source)
            driver = layout.driver.get(source)
            joined = driver and any(is_shift(net) for net in inputs_of(layout, driver[0]).values())
            if joined and depth < 3:
                found += terms_of(driver[0], source_sense, depth + 1)
            else:
                found.append((source, source_sense > 0))
        return found

    net = layout.net_of(shifted, "D")
    sense = 1
    for _depth in range(4):
        driver = layout.driver.get(net)
        if not driver:
            break
        inputs = list(inputs_of(layout, driver[0]).values())
        # A buffer, hold cell or inverter in front of D is followed
        if len(inputs) == 1:
            sense *= sense_of(layout, driver[0], inputs[0])
            net = inputs[0]
            continue
        terms = terms_of(driver[0], sense, 0)
        if len(terms) == 1:
            return terms[0]
        if len(terms) == 2:
            return ("AND2x2_ASAP7_75t_L", "Y", {"A": terms[0], "B": terms[1]}), False
        raise PointError(f"bank {bank}: {len(terms)} terms of the intake grant at {driver[0]}")
    raise PointError(f"bank {bank}: no next-state gate in front of {shifted}")


def tcl_pairs(pairs):
    return " ".join(f"{{{cell}}} {pin}" for cell, pin in pairs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="ccu")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = Liberty(args.liberty)
    design = read_synthesized(args.synth, args.top, liberty)
    layout = read_layout(args.layout, args.top, liberty)
    matcher = Matcher(design, layout, Signatures(liberty))
    points = []
    scoreboard = []

    # Allocator ports, each driven by a wheel lane's alloc_* output
    def port_bits(port, count, name):
        per_lane = count // LANES
        for index in range(count):
            lane = f"g_wheel_lane[{index // per_lane}].u_lane"
            source = (lane, "alloc_" + port[3:], index % per_lane)
            net, inverted = matcher.find_or_rebuild(unit_port(design, "u_bank_alloc", port, index, source),
                                                    "u_bank_alloc")
            points.append((f"{name}({index})", net, inverted))

    port_bits("wh_req", LANES * WINDOW, "wh_req")
    port_bits("wh_late", LANES * WINDOW * 4, "wh_late")
    port_bits("wh_bank", LANES * WINDOW * 4, "wh_bank")
    port_bits("wh_older", LANES * WINDOW * WINDOW, "wh_older")

    # Scoreboard terms of each bank. The intake side reads the register of
    # a write booked INTAKE_D + 1 cycles ahead only through in_free, and the
    # wheel side reads wh_free, the AND of the nearest write and the peek.
    # Loads of wh_free that also read that register belong to the intake
    # side.
    for bank in range(BANKS):
        scoreboard.append((bank,) + bank_terms(layout, bank))

    # Intake grant of each bank as the scoreboard books it, and the register
    # of the write booked INTAKE_D cycles ahead
    reset_net, _ = matcher.find(unit_port(design, "u_core_reset", "rst_n_sync", 0), "u_bank_alloc")
    reset_sources = matcher.layout_support(reset_net)
    for bank in range(BANKS):
        points.append((f"intake_booked_n({bank})",) +
                      booked_term(layout, matcher.layout_support, reset_sources, bank))
        points.append((f"write_busy_n({bank})",
                       register_output(layout, rf"u_bank_alloc/write_busy\[{bank * HORIZON + INTAKE_D - 1}\]\$\w+"),
                       False))

    # Register block
    # The core reset from its synchronizer. The units' own reset nets are not
    # used, because layout optimization removed inverter pairs on them and
    # left nets of the old names with the opposite sense.
    reset = unit_port(design, "u_core_reset", "rst_n_sync", 0)
    points.append(("core_reset",) + matcher.find(reset, "u_config"))
    points.append(("access_valid_n", register_output(layout, r"u_config/access_valid\$\w+"), False))
    points.append(("access_write_n", register_output(layout, r"u_config/access_write\$\w+"), False))
    for bit in range(13):
        points.append((f"access_addr_n({bit})", register_output(layout, rf"u_config/access_addr\[{bit}\]\$\w+"), False))
        points.append((f"reply_addr_n({bit})", register_output(layout, rf"u_config/reply_addr\[{bit}\]\$\w+"), False))
    for bit in range(12, 16):
        points.append((f"access_wdata_n({bit})", register_output(layout, rf"u_config/access_wdata\[{bit}\]\$\w+"), False))
        points.append((f"read_value({bit})",) + read_value_net(layout, bit))

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_points.py from the synthesized and routed netlists\n")
        for key, net, inverted in points:
            if isinstance(net, tuple):
                master, pin, inputs = net
                out.write(f"set eco_rebuilt({key}) [list {master} {pin} [list {tcl_sources(inputs)}]]\n")
                net = ""
            out.write(f"set eco_net({key}) {{{net}}}\n")
            out.write(f"set eco_inverted({key}) {int(inverted)}\n")
        for bank, intake_net, intake_loads, behind, wheel_net, wheel_loads in scoreboard:
            out.write(f"set eco_intake_net({bank}) {{{intake_net}}}\n")
            out.write(f"set eco_intake_loads({bank}) [list {tcl_pairs(intake_loads)}]\n")
            if behind:
                kind, cell, moved = behind
                out.write(f"set eco_intake_behind({bank}) [list {kind} {{{cell}}} [list {tcl_pairs(moved)}]]\n")
            out.write(f"set eco_wheel_net({bank}) {{{wheel_net}}}\n")
            out.write(f"set eco_wheel_loads({bank}) [list {tcl_pairs(wheel_loads)}]\n")
    rebuilt = sum(isinstance(point[1], tuple) for point in points)
    inverted = sum(point[2] for point in points)
    print(f"eco points: {len(points)} points written to {args.out}, {inverted} inverted, {rebuilt} rebuilt")


if __name__ == "__main__":
    try:
        main()
    except PointError as error:
        print(f"eco points: {error}", file=sys.stderr)
        sys.exit(1)
