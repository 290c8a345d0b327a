#!/usr/bin/env python3
# ============================================================================
# grid_move_strap.py : one M8 supply strap moved in a copy
# ============================================================================
# Usage: grid_move_strap.py DEF COPY. Moves the first M8 strap of VDD by
# 0.5 um across its length and leaves every other line as it was, so the
# grid comparison must find exactly one wire removed and one added on VDD.
import re
import sys

STEP = 0.5

source, copy = sys.argv[1], sys.argv[2]
strap = re.compile(r"^(\s+(?:NEW|\+ ROUTED) M8 \d+ \+ SHAPE STRIPE )"
                   r"\( (-?\d+) (-?\d+|\*) \) \( (-?\d+|\*) (-?\d+|\*) \)(.*)$")

units, net, moved = None, None, None
with open(source) as layout, open(copy, "w") as changed:
    for line in layout:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("    - "):
            net = line.split()[1]
        found = strap.match(line) if net == "VDD" and moved is None else None
        if found:
            lead, x1, y1, x2, y2, rest = found.groups()
            step = round(STEP * units)
            shift = lambda value: value if value == "*" else str(int(value) + step)
            if x2 == "*" or x2 == x1:
                x1, x2 = shift(x1), shift(x2)
            else:
                y1, y2 = shift(y1), shift(y2)
            line = "%s( %s %s ) ( %s %s )%s\n" % (lead, x1, y1, x2, y2, rest)
            moved = line.strip()
        changed.write(line)

if moved is None:
    sys.exit("grid_move_strap: no M8 strap of VDD in " + source)
print("grid_move_strap: %s" % moved)
