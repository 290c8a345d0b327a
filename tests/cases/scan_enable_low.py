#!/usr/bin/env python3
# ============================================================================
# scan_enable_low.py : one scan flop held out of shift
# ============================================================================
# Usage: scan_enable_low.py NETLIST COPY. Ties the scan enable of the first
# config register in the netlist low. That flop then loads its functional
# input, which holds its value while no config write is pending, so its
# chain breaks there and the shift bench must fail on that chain alone.
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()

flop = re.compile(r"^ SDFHx\d_ASAP7_75t_S?L (\\u_config/cfg\[\d+\]\S*)\s+\((.*?)\);", re.M | re.S)
found = flop.search(text)
if found is None:
    sys.exit("scan_enable_low: no config register in " + source)

pins, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", found.group(2))
if count != 1:
    sys.exit(f"scan_enable_low: {found.group(1)} has {count} SE pins")

with open(copy, "w") as netlist:
    netlist.write(text[:found.start(2)] + pins + text[found.end(2):])
print(f"scan_enable_low: SE of {found.group(1)} tied low")
