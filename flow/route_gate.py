#!/usr/bin/env python3
# ============================================================================
# route_gate.py : overflow and slack gate before detailed routing
# ============================================================================
import argparse
import os
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--congestion", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--slack", required=True)
parser.add_argument("--setup", type=float, required=True)
parser.add_argument("--hold", type=float, required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------
# The router writes one entry for each gcell edge whose usage passes its
# capacity, and no report at all where none does. A missing report counts as
# a clean route only if the last congestion table of the stage log says so.
entry = re.compile(
    r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)"
    r"\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
    re.S,
)
table_total = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", re.M)

if os.path.exists(args.congestion):
    edges = entry.findall(open(args.congestion).read())
else:
    totals = table_total.findall(open(args.log).read())
    if not totals:
        sys.exit("gate: no congestion report and no congestion table in the log")
    if int(totals[-1][2]) != 0:
        sys.exit(f"gate: no congestion report, but the log gives an overflow of {totals[-1][2]}")
    edges = []
overflow = sum(int(found[3]) for found in edges)
failures = []
if edges:
    places = Counter((int(float(found[4]) // 20) * 20, int(float(found[5]) // 20) * 20) for found in edges)
    failures.append(f"{len(edges)} gcell edges overflow by {overflow} tracks")
    for (x, y), count in places.most_common(5):
        failures.append(f"  {count:5d} edges in the 20 um square at ({x}, {y})")
print(f"gate: {len(edges)} overflowing edges, overflow {overflow}")

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
rows = [line.split() for line in open(args.slack) if line.strip() and not line.startswith("Corner")]
for corner, setup_wns, setup_tns, hold_wns, hold_tns in rows:
    print(f"gate: {corner} setup {float(setup_wns):.1f} ps, hold {float(hold_wns):.1f} ps")
    if float(setup_wns) < args.setup:
        failures.append(f"{corner}: setup WNS {setup_wns} ps is below {args.setup} ps")
    if float(hold_wns) < args.hold:
        failures.append(f"{corner}: hold WNS {hold_wns} ps is below {args.hold} ps")

for failure in failures:
    print(f"gate: FAIL {failure}")
sys.exit(1 if failures else 0)
