#!/usr/bin/env python3
# ============================================================================
# check_targets.py : placed layout against floorplan and scan targets
# ============================================================================
import argparse
import collections
import re
import sys

CHECKS = ("outline", "keepouts", "pins", "macros", "chains", "layers", "density", "vt")
DENSE_UNITS = ("u_bank_alloc", "g_wheel_lane", "u_config")
DENSITY_LIMIT = 0.70
SLVT_LIMIT = 0.35
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, path):
        self.die = None
        self.units = 1000.0
        self.pins = {}
        self.components = {}
        self.blockages = []
        self.special_layers = collections.defaultdict(set)
        self.nets = {}
        section = None
        item = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                self.die = [n / self.units for n in numbers[:4]]
            elif words[0] in ("PINS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section, item = words[0], []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                self.finish(section, item)
                section = None
            elif section:
                if words[0] == "-" and item:
                    self.finish(section, item)
                    item = []
                item += words

    def finish(self, section, words):
        if not words:
            return
        text = " ".join(words)
        name = words[1].replace("\\", "")
        if section == "PINS":
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            self.pins[name] = (layer.group(1) if layer else None,
                               [int(v) / self.units for v in place.groups()] if place else None)
        elif section == "COMPONENTS":
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if place:
                self.components[name] = (words[2], int(place.group(1)) / self.units,
                                         int(place.group(2)) / self.units, place.group(3))
        elif section == "BLOCKAGES":
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if rect:
                self.blockages.append(("SOFT" in text, [int(v) / self.units for v in rect.groups()]))
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+)", text):
                self.special_layers[name].add(layer)
        elif section == "NETS":
            pairs = re.findall(r"\( (\S+) (\S+) \)", text)
            self.nets[name] = [(a.replace("\\", ""), b) for a, b in pairs]


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def bits(names, base):
    found = []
    for name in names:
        if name == base:
            found.append((0, name))
        else:
            match = re.match(r"^(.+)\[(\d+)\]$", name)
            if match and match.group(1) == base:
                found.append((int(match.group(2)), name))
    return [name for _, name in sorted(found)]


def interface(names, prefix, handshakes, data):
    lanes = len(bits(names, "%s_%s" % (prefix, handshakes[0])))
    order = []
    for lane in range(lanes):
        for handshake in handshakes:
            order.append(bits(names, "%s_%s" % (prefix, handshake))[lane])
    return order + bits(names, "%s_%s" % (prefix, data))


class Checker:
    def __init__(self, layout, config, sizes):
        self.layout, self.config, self.sizes = layout, config, sizes
        self.failures = []
        margin = float(config["CORE_MARGIN"])
        x0, y0, x1, y1 = layout.die
        self.core = [x0 + margin, y0 + margin, x1 - margin, y1 - margin]
        self.macros = {n: c for n, c in layout.components.items() if c[0].startswith("fake")}

    def fail(self, check, text):
        self.failures.append("%s: %s" % (check, text))

    def outline(self):
        x0, y0, x1, y1 = self.core
        width, height = x1 - x0, y1 - y0
        aspect = float(self.config["CORE_ASPECT"])
        if abs(width / height - aspect) > 0.01 * aspect:
            self.fail("outline", "core is %.2f x %.2f um, not %.2f:1" % (width, height, aspect))
        # Filler and decap cells of a finished layout take no part in utilization.
        area = sum(self.sizes[c[0]][0] * self.sizes[c[0]][1] for c in self.layout.components.values()
                   if not c[0].startswith(("FILLER", "DECAP")))
        use = area / (width * height)
        print("outline   core %.2f x %.2f um, %.1f%% used" % (width, height, 100 * use))
        if not 0.45 < use < 0.65:
            self.fail("outline", "utilization %.1f%% is far from the %s%% start" % (100 * use, self.config["CORE_UTILIZATION"]))

    def keepouts(self):
        halo = float(self.config["MACRO_HALO"]) - 0.01
        boxes = [box_of(c, self.sizes) for c in self.macros.values()]
        crowded = 0
        for name, component in self.layout.components.items():
            if component[0].startswith(("fake",) + PHYSICAL):
                continue
            x0, y0, x1, y1 = box_of(component, self.sizes)
            for bx0, by0, bx1, by1 in boxes:
                if x0 < bx1 + halo and bx0 - halo < x1 and y0 < by1 + halo and by0 - halo < y1:
                    crowded += 1
                    break
        if crowded:
            self.fail("keepouts", "%d cells stand within %.1f um of a macro" % (crowded, halo))
        soft = [b for b in self.layout.blockages if b[0]]
        if not soft:
            self.fail("keepouts", "no soft blockage over the macro gaps")
        print("keepouts  %d cells in halos, %d soft blockages" % (crowded, len(soft)))

    def pins(self):
        names = list(self.layout.pins)
        x0, y0, x1, y1 = self.layout.die
        north = interface(names, "enq", ["valid", "ready"], "data") + \
            interface(names, "ret", ["valid", "credit"], "data") + \
            interface(names, "req", ["valid", "ready"], "data")
        west = []
        for base in ["ts_clk", "ts_rst_n", "ts_time", "clk", "rst_n", "scan_en", "scan_in", "scan_out", "test_mode"]:
            west += bits(names, base)
        for edge, order, coordinate, fixed, along, reverse in (
                ("north", north, 1, y1, 0, False), ("west", west, 0, x0, 1, True)):
            places = []
            for name in order:
                layer, place = self.layout.pins[name]
                if place is None or abs(place[coordinate] - fixed) > 0.5:
                    self.fail("pins", "%s is not on the %s edge" % (name, edge))
                    continue
                places.append((place[along], name))
            found = [name for _, name in sorted(places, reverse=reverse)]
            expected = [name for name in order if name in found]
            for index, (want, got) in enumerate(zip(expected, found)):
                if want != got:
                    self.fail("pins", "%s edge: position %d holds %s, expected %s" % (edge, index, got, want))
                    break
        others = set(names) - set(north) - set(west)
        if others:
            self.fail("pins", "ports without a side: %s" % " ".join(sorted(others)))
        print("pins      %d north, %d west" % (len(north), len(west)))

    def macros_placed(self):
        x0, y0, x1, y1 = self.core
        banks = {n: c for n, c in self.macros.items() if c[0] == "fakeram_256x64"}
        wheels = {n: c for n, c in self.macros.items() if c[0] == "fakeregfile_128x64"}
        for name, component in self.macros.items():
            if component[3] not in ("N", "FN"):
                self.fail("macros", "%s stands %s, not upright" % (name, component[3]))
        rows = collections.Counter(round(c[2], 1) for c in banks.values())
        if len(rows) != 2 or sorted(rows.values()) != [8, 8] or min(c[2] for c in banks.values()) > y0 + 0.01:
            self.fail("macros", "state banks are not two rows of eight on the south edge: %s" % dict(rows))
        channel = float(self.config["BANK_CHANNEL"])
        for row in rows:
            line = sorted((c[1], c[3]) for c in banks.values() if round(c[2], 1) == row)
            for index in range(0, len(line) - 1, 2):
                (west_x, west_o), (east_x, east_o) = line[index], line[index + 1]
                gap = east_x - west_x - self.sizes["fakeram_256x64"][0]
                # Each macro may move a few sites east so that no track of
                # the layer above its pins crosses them, which widens or
                # narrows the channel by up to half a micron.
                if west_o != "FN" or east_o != "N" or abs(gap - channel) > 0.5:
                    self.fail("macros", "banks at x %.2f and %.2f do not face across a %.1f um channel" % (west_x, east_x, channel))
        # The wheel row steps down to the next multiple of 2.16 um from the
        # core edge, where its M4 pins meet the tracks.
        top = y1 - float(self.config["WHEEL_TOP_MARGIN"])
        for name, component in wheels.items():
            below = top - component[2] - self.sizes["fakeregfile_128x64"][1]
            if below < -0.01 or below > 2.17:
                self.fail("macros", "%s is not %.1f um below the north edge" % (name, float(self.config["WHEEL_TOP_MARGIN"])))
        line = sorted((c[1], c[3]) for c in wheels.values())
        if [o for _, o in line] != ["FN", "N"] * 4:
            self.fail("macros", "wheel macros are not four facing pairs")
        print("macros    %d state banks, %d wheel macros" % (len(banks), len(wheels)))

    def chains(self):
        pins_of = collections.defaultdict(dict)
        port_net = {}
        for net, pairs in self.layout.nets.items():
            for component, pin in pairs:
                if component == "PIN":
                    port_net[pin] = net
                else:
                    pins_of[component][pin] = net
        components = self.layout.components

        # The next scan input behind a net. Repair may have put buffers,
        # delay cells or inverter pairs on the way, the clock-style
        # inverters among them.
        def next_cell(net, depth=0):
            found = []
            for component, pin in self.layout.nets.get(net, []):
                master = components.get(component, ("",))[0]
                if pin == "SI":
                    found.append(component)
                elif pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")) and depth < 16:
                    found += next_cell(pins_of[component].get("Y"), depth + 1)
            return found

        def reaches(net, port, depth=0):
            if net == port_net.get(port):
                return True
            for component, pin in self.layout.nets.get(net, []):
                if pin == "A" and components.get(component, ("",))[0].startswith(("BUF", "HB", "INV", "CKINV")) and depth < 16:
                    if reaches(pins_of[component].get("Y"), port, depth + 1):
                        return True
            return False

        scan_cells = {n for n, c in components.items() if c[0].startswith("SDFH")}

        # Nets of the ts_clk tree, which buffers split after the clock tree
        ts_nets = {port_net.get("ts_clk")}
        pending = list(ts_nets)
        while pending:
            for component, pin in self.layout.nets.get(pending.pop(), []):
                if pin == "A" and components.get(component, ("",))[0].startswith(("BUF", "INV")):
                    output = pins_of[component].get("Y")
                    if output not in ts_nets:
                        ts_nets.add(output)
                        pending.append(output)
        count = int(self.config["SCAN_CHAINS"])
        seen = set()
        for chain in range(count):
            net = port_net.get("scan_in[%d]" % chain)
            cells = []
            while True:
                following = next_cell(net)
                if not following:
                    break
                cell = following[0]
                if cell in seen or len(following) > 1:
                    self.fail("chains", "chain %d forks or loops at %s" % (chain, cell))
                    break
                seen.add(cell)
                cells.append(cell)
                net = pins_of[cell].get("QN")
            if not reaches(net, "scan_out[%d]" % chain):
                self.fail("chains", "chain %d does not reach scan_out[%d]" % (chain, chain))
            on_ts = [pins_of[c].get("CLK") in ts_nets for c in cells]
            if chain == count - 1 and not all(on_ts):
                self.fail("chains", "chain %d holds cells that ts_clk does not clock" % chain)
            if chain < count - 1 and any(on_ts):
                self.fail("chains", "chain %d holds ts_clk cells" % chain)
            for index, cell in enumerate(cells):
                first = re.match(r"^(.*)\.stage1(\$.*)?$", cell)
                if not first:
                    continue
                following = cells[index + 1] if index + 1 < len(cells) else None
                if following is None or not re.match(re.escape(first.group(1)) + r"\.stage2", following):
                    self.fail("chains", "chain %d: %s is not followed by its second stage" % (chain, cell))
        missing = scan_cells - seen
        if missing:
            self.fail("chains", "%d scan cells are in no chain" % len(missing))
        print("chains    %d chains, %d of %d scan cells" % (count, len(seen & scan_cells), len(scan_cells)))

    def layers(self):
        top = int(self.config["MAX_ROUTING_LAYER"].lstrip("M"))
        if top != 7:
            self.fail("layers", "signals route up to M%d, not M7" % top)
        for name, (layer, _) in self.layout.pins.items():
            if layer and int(layer.lstrip("M")) > top:
                self.fail("layers", "pin %s is on %s" % (name, layer))
        for net, layers in self.layout.special_layers.items():
            if net not in ("VDD", "VSS"):
                self.fail("layers", "special net %s" % net)
        supply = set().union(*self.layout.special_layers.values()) if self.layout.special_layers else set()
        for layer in ("M1", "M2", "M5", "M6", "M8", "M9"):
            if layer not in supply:
                self.fail("layers", "the grid has nothing on %s" % layer)
        print("layers    signals M1 to M%d, grid on %s" % (top, " ".join(sorted(supply))))

    def density(self):
        step = 10.0
        x0, y0, x1, y1 = self.core
        used = collections.Counter()
        unit_area = collections.defaultdict(collections.Counter)
        free = collections.Counter()
        columns, rows = int((x1 - x0) // step) + 1, int((y1 - y0) // step) + 1
        for i in range(columns):
            for j in range(rows):
                free[(i, j)] = step * step
        blocked = [box_of(c, self.sizes) for c in self.macros.values()]
        for bx0, by0, bx1, by1 in blocked:
            for i in range(int((bx0 - x0) // step), int((bx1 - x0) // step) + 1):
                for j in range(int((by0 - y0) // step), int((by1 - y0) // step) + 1):
                    cx0, cy0 = x0 + i * step, y0 + j * step
                    overlap = max(0, min(bx1, cx0 + step) - max(bx0, cx0)) * max(0, min(by1, cy0 + step) - max(by0, cy0))
                    free[(i, j)] -= overlap
        for name, component in self.layout.components.items():
            if component[0].startswith(("fake", "FILLER", "DECAP")):
                continue
            width, height = self.sizes[component[0]]
            key = (int((component[1] - x0) // step), int((component[2] - y0) // step))
            used[key] += width * height
            unit = name.split("/")[0] if "/" in name else ""
            for prefix in DENSE_UNITS:
                if unit.startswith(prefix):
                    unit_area[prefix][key] += width * height
        for prefix in DENSE_UNITS:
            bins = unit_area[prefix]
            total = sum(bins.values())
            if not total:
                self.fail("density", "no cells of %s" % prefix)
                continue
            seen = sum(area * used[key] / max(free[key], 1e-3) for key, area in bins.items()) / total
            print("density   %-14s %.2f" % (prefix, seen))
            if seen > DENSITY_LIMIT:
                self.fail("density", "%s sits at %.2f, above %.2f" % (prefix, seen, DENSITY_LIMIT))


    def vt(self):
        cells = [c[0] for c in self.layout.components.values() if not c[0].startswith(("fake",) + PHYSICAL)]
        slvt = sum(master.endswith("_SL") for master in cells)
        share = slvt / max(len(cells), 1)
        print("vt        %d of %d cells SLVT (%.1f%%)" % (slvt, len(cells), 100 * share))
        if not cells:
            self.fail("vt", "no standard cells")
        elif share > SLVT_LIMIT:
            self.fail("vt", "SLVT share %.1f%% is above %.0f%%" % (100 * share, 100 * SLVT_LIMIT))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed DEF")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=list(CHECKS))
    args = parser.parse_args()

    checker = Checker(Layout(args.layout), settings(args.config), lef_sizes(args.lef))
    run = {"outline": checker.outline, "keepouts": checker.keepouts, "pins": checker.pins,
           "macros": checker.macros_placed, "chains": checker.chains, "layers": checker.layers,
           "density": checker.density, "vt": checker.vt}
    for check in args.only:
        run[check]()
    for failure in checker.failures:
        print("FAIL " + failure)
    print("%s: %d checks, %d failures" % ("PASS" if not checker.failures else "FAIL", len(args.only), len(checker.failures)))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
