#!/usr/bin/env python3
# ============================================================================
# gds_same.py : compare two GDS files by their layout
# ============================================================================
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: gds_same.py FIRST.gds SECOND.gds")
        return 2
    first = db.Layout()
    first.read(sys.argv[1])
    second = db.Layout()
    second.read(sys.argv[2])

    # Cells, instances, shapes and layers, without the dates of the headers
    same = db.LayoutDiff().compare(first, second, 0)
    print(f"gds: {first.cells()} and {second.cells()} cells, top {first.top_cell().name}: "
          f"{'same layout' if same else 'layouts differ'}")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
