#!/usr/bin/env python3
# ============================================================================
# check_grid.py : supply grid of two layouts compared
# ============================================================================
import argparse
import collections
import sys

STATUSES = ("ROUTED", "FIXED", "COVER", "SHIELD")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "VOLTAGE", "FIXEDBUMP", "PROPERTY",
               "ESTCAP", "POLYGON", "RECT", "VIA")
SHOWN = 5


def statements(path, section):
    """Yields each statement of one DEF section as a list of words."""
    inside, words = False, []
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            for word in line.split():
                if word == ";":
                    yield words
                    words = []
                else:
                    words.append(word)
    sys.exit("check_grid: no %s section in %s" % (section, path))


def split_net(words):
    """Returns the options of one special net and its paths.

    Each path keeps its status, layer, width, shape, points and vias. A '*'
    coordinate is replaced by the one before it, so that a shape compares
    equal however the writer abbreviated it.
    """
    options, paths = [], []
    path, point, last = None, None, None
    status = None
    index = 2
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""

        # Path boundaries
        if word == "+" and following in STATUSES:
            if path:
                paths.append(tuple(path))
            status = following
            path, last = [status], None
            index += 2
            continue
        if word == "NEW" and path is not None:
            paths.append(tuple(path))
            path, last = [status], None
        elif word == "+" and following in NET_OPTIONS:
            if path:
                paths.append(tuple(path))
            path = None
            options.append(word)

        # Points
        elif word == "(" and path is not None:
            point = []
        elif word == ")" and point is not None:
            if last is not None:
                point = [last[n] if value == "*" and n < len(last) else value for n, value in enumerate(point)]
            last = point
            path.append("( %s )" % " ".join(point))
            point = None
        elif point is not None:
            point.append(word)
        elif path is not None:
            path.append(word)
        else:
            options.append(word)
        index += 1
    if path:
        paths.append(tuple(path))
    return " ".join(options), paths


class Grid:
    def __init__(self, path):
        self.path = path
        self.units = None
        with open(path) as layout:
            for line in layout:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                    break
        self.nets = {}
        for words in statements(path, "SPECIALNETS"):
            if len(words) < 2 or words[0] != "-":
                continue
            options, paths = split_net(words)
            self.nets[words[1]] = (options, collections.Counter(paths))
        self.vias = {}
        for words in statements(path, "VIAS"):
            if len(words) >= 2 and words[0] == "-":
                self.vias[words[1]] = " ".join(words[2:])

    def vias_used(self, net):
        names = set()
        for path in self.nets[net][1]:
            names.update(word for word in path if word in self.vias)
        return names


def describe(path, units):
    """A path with its coordinates in um, for the report."""
    words = []
    for word in path:
        if word.startswith("("):
            numbers = word.strip("() ").split()
            words.append("(%s)" % " ".join("%.3f" % (int(n) / units) if n.lstrip("-").isdigit() else n
                                         for n in numbers))
        else:
            words.append(word)
    return " ".join(words)


def compare(base, other):
    failures = []
    if base.units != other.units:
        failures.append("units %s against %s" % (base.units, other.units))
        return failures

    # Nets
    for net in sorted(set(base.nets) | set(other.nets)):
        if net not in other.nets:
            failures.append("%s is missing" % net)
            continue
        if net not in base.nets:
            failures.append("%s is new" % net)
            continue
        base_options, base_paths = base.nets[net]
        other_options, other_paths = other.nets[net]
        if base_options != other_options:
            failures.append("%s options differ: '%s' against '%s'" % (net, base_options, other_options))

        # Wires and vias
        removed = base_paths - other_paths
        added = other_paths - base_paths
        print("grid: %-4s %7d wires and vias, %d removed, %d added"
              % (net, sum(base_paths.values()), sum(removed.values()), sum(added.values())))
        if removed or added:
            failures.append("%s: %d of %d wires and vias removed, %d added"
                            % (net, sum(removed.values()), sum(base_paths.values()), sum(added.values())))
            for path in sorted(removed)[:SHOWN]:
                print("  removed %s" % describe(path, base.units))
            for path in sorted(added)[:SHOWN]:
                print("  added   %s" % describe(path, base.units))

        # Via definitions
        for name in sorted(base.vias_used(net) | other.vias_used(net)):
            if base.vias.get(name) != other.vias.get(name):
                failures.append("%s via %s is defined differently" % (net, name))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the layout whose grid is kept")
    parser.add_argument("other", help="DEF of the changed layout")
    args = parser.parse_args()

    base, other = Grid(args.base), Grid(args.other)
    if not base.nets:
        print("FAIL grid: %s has no special nets" % args.base)
        return 1
    failures = compare(base, other)
    for failure in failures:
        print("FAIL grid: " + failure)
    print("%s: grid of %d nets, %d differences" % ("PASS" if not failures else "FAIL", len(base.nets), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
