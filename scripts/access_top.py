import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--macro", default="demosaic")
parser.add_argument("--top", default="demosaic_access")
parser.add_argument("--margin", type=float, default=20.0)
parser.add_argument("--out-dir", required=True)
args = parser.parse_args()

DBU = 1000


def dbu(value):
    return int(round(value * DBU))


# BLOCK ABSTRACT
text = open(args.lef).read()
macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(args.macro), re.escape(args.macro)), text, re.M | re.S)
if not macro:
    sys.exit(f"{args.lef}: no MACRO {args.macro}")
body = macro.group(1)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
if not size:
    sys.exit(f"{args.lef}: {args.macro} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

pins = []
for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
    use = re.search(r"USE\s+(\w+)\s*;", pin_body)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
    shapes = re.findall(r"LAYER\s+(\w+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin_body)
    if not direction or len(shapes) != 1:
        sys.exit(f"{args.lef}: pin {name} needs one direction and one shape, has {len(shapes)} shapes")
    layer, *box = shapes[0]
    pins.append((name, direction.group(1), layer, tuple(float(value) for value in box)))
if not pins:
    sys.exit(f"{args.lef}: {args.macro} has no signal pins")

# FACING DIE PINS
# Each die pin is the block pin's shape moved out across the nearest block
# edge to the die edge. A pin that lies inside the outline is given a die pin
# all the same, so that the router, not this script, shows that it cannot be
# reached.
margin = args.margin
die_width = width + 2 * margin
die_height = height + 2 * margin
die_pins = []
for name, direction, layer, (x1, y1, x2, y2) in pins:
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    edge = min(gaps, key=gaps.get)
    if edge in ("west", "east"):
        depth = x2 - x1
        left = 0.0 if edge == "west" else die_width - depth
        box = (left, y1 + margin, left + depth, y2 + margin)
    else:
        depth = y2 - y1
        bottom = 0.0 if edge == "south" else die_height - depth
        box = (x1 + margin, bottom, x2 + margin, bottom + depth)
    if gaps[edge] > 0:
        print(f"pin {name} lies {gaps[edge]:.3f} um inside the {edge} edge")
    die_pins.append((name, direction, layer, edge, box))

# NETLIST
buses = {}
for name, direction, *_ in pins:
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    buses.setdefault(base, [direction, []])[1].append(bit)

os.makedirs(args.out_dir, exist_ok=True)
netlist_path = os.path.join(args.out_dir, f"{args.top}.v")
with open(netlist_path, "w") as netlist:
    netlist.write(f"module {args.top} (\n")
    netlist.write(",\n".join(f"  {base}" for base in buses) + "\n);\n")
    for base, (direction, bits) in buses.items():
        if None in bits:
            netlist.write(f"  {direction.lower()} {base};\n")
        else:
            netlist.write(f"  {direction.lower()} [{max(bits)}:{min(bits)}] {base};\n")
    netlist.write(f"\n  {args.macro} u_block (\n")
    netlist.write(",\n".join(f"    .{base}({base})" for base in buses) + "\n  );\n")
    netlist.write("endmodule\n")

# FLOORPLAN
floorplan_path = os.path.join(args.out_dir, f"{args.top}.def")
with open(floorplan_path, "w") as floorplan:
    floorplan.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
    floorplan.write(f"DESIGN {args.top} ;\nUNITS DISTANCE MICRONS {DBU} ;\n")
    floorplan.write(f"DIEAREA ( 0 0 ) ( {dbu(die_width)} {dbu(die_height)} ) ;\n")
    floorplan.write(f"COMPONENTS 1 ;\n  - u_block {args.macro} + FIXED ( {dbu(margin)} {dbu(margin)} ) N ;\nEND COMPONENTS\n")
    floorplan.write(f"PINS {len(die_pins)} ;\n")
    for name, direction, layer, edge, (x1, y1, x2, y2) in die_pins:
        center_x, center_y = dbu((x1 + x2) / 2), dbu((y1 + y2) / 2)
        half_x, half_y = center_x - dbu(x1), center_y - dbu(y1)
        floorplan.write(f"  - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n")
        floorplan.write(f"    + LAYER {layer} ( {-half_x} {-half_y} ) ( {dbu(x2) - center_x} {dbu(y2) - center_y} )\n")
        floorplan.write(f"    + FIXED ( {center_x} {center_y} ) N ;\n")
    floorplan.write("END PINS\nEND DESIGN\n")

edges = {}
for *_, edge, _ in die_pins:
    edges[edge] = edges.get(edge, 0) + 1
print(f"die {die_width:.3f} x {die_height:.3f} um, block at ({margin:.3f}, {margin:.3f}), "
      f"{len(die_pins)} die pins ({', '.join(f'{edge} {count}' for edge, count in sorted(edges.items()))})")
print(f"wrote {netlist_path} and {floorplan_path}")
