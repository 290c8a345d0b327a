#!/usr/bin/env python3
# ============================================================================
# netlist_bench.py : file list to run the testbench on a netlist
# ============================================================================
import argparse
import os
import re
import sys

from scan_shift import ChainError, read_models, read_netlist, write_cells


def main():
    parser = argparse.ArgumentParser(description="Write the cell wrappers and file list that run a testbench on a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    own = read_models(arguments.models)
    models = read_models(arguments.cell_models)
    models.update(own)

    # A synthesized netlist keeps its units as modules, which are no cells
    with open(arguments.netlist) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    units = [name.lstrip("\\") for name in re.findall(r"\bmodule\s+(\\\S+|[\w$]+)", text)]
    instances = []
    try:
        for unit in units:
            cells, _aliases = read_netlist(arguments.netlist, unit)
            instances += [cell for cell in cells if cell[0] not in units]
        write_cells(os.path.join(arguments.out, "cells.v"), instances, models, own)
    except ChainError as error:
        print(f"netlist bench: {error}")
        return 1

    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        files.write(os.path.abspath(os.path.join(arguments.out, "cells.v")) + "\n")
        for path in arguments.cell_models + arguments.models + [arguments.netlist] + arguments.bench:
            files.write(os.path.abspath(path) + "\n")
    print(f"netlist bench: {len(units)} modules, {len(instances)} cells, {len({cell[0] for cell in instances})} masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
