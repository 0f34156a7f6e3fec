#!/usr/bin/env python3
"""Compare two GDS files cell by cell and shape by shape with KLayout.

Exit 0 and print 'same shapes' when every cell, layer and shape is equal;
exit 1 and print what differs otherwise. The header (library name, dates)
is not compared. Run with the Python that has the klayout module
($PYTHON_EXE).

Usage: gds_same.py A.gds B.gds
"""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    diff = db.LayoutDiff()
    same = diff.compare(layouts[0], layouts[1], db.LayoutDiff.Verbose)
    print("gds_same: %s: %s and %s (%d cells)" % ("same shapes" if same else "DIFFER", sys.argv[1], sys.argv[2], layouts[0].cells()))
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
