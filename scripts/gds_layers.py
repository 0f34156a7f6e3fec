"""Compare two GDS files layer by layer, flattened from the top cell, and list
the layers whose shapes differ. A layer is a metal or via layer when its
name in the platform's layer properties starts with M or V and a digit; any
other layer that differs fails the comparison. Run with the Python that has
the klayout module ($PYTHON_EXE)."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("revised")
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) that name the layers")
args = parser.parse_args()

names = {}
with open(args.layers) as properties:
    for name, source in re.findall(r"<name>([^<]*)</name>.*?<source>([^<]*)</source>", properties.read(), re.S):
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split()[3:-1])

layouts = []
for path in (args.base, args.revised):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))


def region(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


changed = []
faults = 0
print("%-8s %-16s %10s %10s %12s" % ("layer", "name", "base", "revised", "xor um2"))
for key in sorted(keys):
    first, second = region(layouts[0], key), region(layouts[1], key)
    difference = first ^ second
    name = names.get(key, "unnamed")
    if difference.is_empty():
        continue
    area = difference.area() * layouts[0].dbu * layouts[0].dbu
    metal = re.match(r"[MV]\d", name) is not None
    print("%-8s %-16s %10d %10d %12.3f%s" % ("%d/%d" % key, name, first.count(), second.count(), area, "" if metal else "  NOT METAL OR VIA"))
    changed.append(name)
    faults += not metal
print("gds_layers: %d of %d layers differ (%s)" % (len(changed), len(keys), ", ".join(changed) or "none"))
if faults:
    print("gds_layers: FAIL, %d layers other than metal and via differ" % faults)
    sys.exit(1)
print("gds_layers: pass, only metal and via layers differ")
