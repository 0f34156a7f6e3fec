import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

from check_floorplan import PIN_TOLERANCE, read_pin_table

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="demosaic")
parser.add_argument("--report", required=True)
parser.add_argument("--pin-table")
args = parser.parse_args()

faults = []
lines = []

# UNCONNECTED PORTS
# A port bit that no instance or assignment names in the netlist.
with open(args.netlist) as netlist_file:
    netlist = netlist_file.read()
header = re.search(r"^module\s+\S+\s*\(.*?\);", netlist, re.M | re.S)
body = netlist[header.end():]
named = set(re.findall(r"\(\s*([^()\s]+)\s*\)", body))
for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
    named.update((left, right))
unconnected = set()
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", netlist, re.M):
    bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
    unconnected.update(bit for bit in bits if bit not in named)
del netlist, body

# LAYER MAP
# The kit's technology maps each LEF layer and purpose to its GDS layer.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefdef.produce_obstructions = True
layer_map = lefdef.layer_map.dup()
options.lefdef_config = lefdef


def gds_layer(name):
    logical = layer_map.logical(db.LayerInfo(name))
    if logical < 0:
        sys.exit(f"the layer map has no {name}")
    mapped = layer_map.mapping(logical)
    return db.LayerInfo(mapped.layer, mapped.datatype)


# KLayout prints reader warnings on its own, so they are collected from the
# error stream and counted as faults.
messages = tempfile.TemporaryFile(mode="w+")
saved_stderr = os.dup(2)
os.dup2(messages.fileno(), 2)

# ABSTRACT
abstract = db.Layout()
try:
    abstract.read(args.lef, options)
except RuntimeError as error:
    faults.append(f"LEF: {error}")

# LAYOUT
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    faults.append(f"GDS: {error}")

os.dup2(saved_stderr, 2)
messages.seek(0)
for message in messages.read().splitlines():
    if message.strip():
        faults.append(f"reader: {message}")


def single_top(target, what):
    cells = target.top_cells()
    if len(cells) != 1 or cells[0].name != args.top:
        faults.append(f"{what}: top cells {[cell.name for cell in cells]}, expected {args.top}")
        return None
    return cells[0]


macro = single_top(abstract, "LEF") if not faults else None
top = single_top(layout, "GDS") if not faults else None

if macro is not None and top is not None:
    scale = abstract.dbu / layout.dbu

    def layer_region(name):
        index = layout.find_layer(gds_layer(name))
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    def abstract_region(name):
        index = abstract.find_layer(gds_layer(name))
        if index is None:
            return db.Region()
        return db.Region(macro.begin_shapes_rec(index)).transformed(db.ICplxTrans(scale))

    # OUTLINE
    # The LEF size is taken from its text, and the GDS outline from the die
    # area layer that the merge writes.
    with open(args.lef) as lef_file:
        lef_text = lef_file.read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef_text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;", lef_text, re.M)
    origin_x, origin_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    lef_box = db.DBox(-origin_x, -origin_y, float(size.group(1)) - origin_x, float(size.group(2)) - origin_y)
    die = layer_region("DIEAREA")
    gds_box = die.bbox().to_dtype(layout.dbu)
    lines.append(f"outline LEF {lef_box} GDS {gds_box}")
    if die.count() != 1 or not lef_box.to_itype(layout.dbu) == die.bbox():
        faults.append(f"outline: LEF {lef_box}, GDS die area {gds_box} ({die.count()} shapes)")
    if not top.bbox().inside(die.bbox()):
        faults.append(f"outline: GDS shapes reach {top.bbox().to_dtype(layout.dbu)}, outside the die area")

    # PINS
    # Each LEF pin is found by its label. Its shape on the pin layer must be
    # drawn in the GDS on the pin and the metal layer, with a label of the
    # same name on it.
    lef_pins = re.findall(r"^\s*PIN\s+(\S+)\s*$", lef_text, re.M)
    pin_layers = sorted({abstract.get_info(index).name[:-4] for index in abstract.layer_indexes() if abstract.get_info(index).name.endswith(".PIN")})
    gds_labels = {}
    for layer in pin_layers:
        index = layout.find_layer(gds_layer(layer + ".LABEL"))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                gds_labels.setdefault(shape.text_string, []).append((layer, shape.text.trans.disp))

    checked = set()
    for layer in pin_layers:
        lef_shapes = abstract_region(layer + ".PIN")
        gds_pins = layer_region(layer + ".PIN")
        gds_metal = layer_region(layer)
        missing = lef_shapes - gds_pins
        extra = gds_pins - lef_shapes
        if not missing.is_empty():
            faults.append(f"{layer}: {missing.count()} LEF pin shapes without GDS pin shapes, first at {missing.bbox().to_dtype(layout.dbu)}")
        if not extra.is_empty():
            faults.append(f"{layer}: {extra.count()} GDS pin shapes without LEF pin, first at {extra.bbox().to_dtype(layout.dbu)}")

        lef_labels = []
        label_index = abstract.find_layer(gds_layer(layer + ".LABEL"))
        if label_index is not None:
            for shape in macro.shapes(label_index).each():
                if shape.is_text():
                    position = shape.text.trans.disp * scale
                    lef_labels.append((shape.text_string, db.Point(round(position.x), round(position.y))))

        for name, position in lef_labels:
            pin = [polygon for polygon in lef_shapes.each() if polygon.bbox().contains(position)]
            if not pin:
                faults.append(f"pin {name}: LEF label on {layer} lies on no pin shape")
                continue
            box = pin[0].bbox()
            found = [place for label_layer, place in gds_labels.get(name, []) if label_layer == layer and box.contains(place)]
            if not found:
                faults.append(f"pin {name}: no GDS label on {layer} within its LEF shape {box.to_dtype(layout.dbu)}")
            checked.add(name)
            lines.append(f"pin {name} {layer} {box.to_dtype(layout.dbu)} labels {len(found)}")

        # A port that the netlist leaves unconnected gets no wire, so its pin
        # is drawn on the pin layer alone. It is listed, not counted.
        for polygon in (lef_shapes - gds_metal).each():
            names = [name for name, position in lef_labels if polygon.bbox().contains(position)]
            place = polygon.bbox().to_dtype(layout.dbu)
            if names and all(name in unconnected for name in names):
                lines.append(f"unconnected {' '.join(names)} {layer} {place} has no GDS metal")
            else:
                faults.append(f"pin {' '.join(names) or '(unlabelled)'}: {layer} shape {place} not covered by GDS metal")

    for name in lef_pins:
        if name not in checked:
            faults.append(f"pin {name}: no label in the LEF, so its shapes were not checked")
    for name in gds_labels:
        if name not in lef_pins:
            faults.append(f"pin {name}: labelled in the GDS, missing from the LEF")
    lines.append(f"pins LEF {len(lef_pins)} checked {len(checked)} GDS labels {len(gds_labels)}")

# PIN PLAN
# Every signal pin of the LEF has a rectangle on the planned layer, centred
# on the planned place.
if args.pin_table:
    try:
        plan = read_pin_table(args.pin_table)
    except (OSError, ValueError) as error:
        plan = {}
        faults.append(f"pin table {args.pin_table}: {error}")
    with open(args.lef) as lef_file:
        lef_text = lef_file.read()
    origin = re.search(r"^\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;", lef_text, re.M)
    origin_x, origin_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    lef_shapes = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef_text, re.M | re.S):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            continue
        shapes = lef_shapes.setdefault(name, [])
        for layer, rects in re.findall(r"^\s*LAYER\s+(\S+)\s*;(.*?)(?=^\s*(?:LAYER|END)\b)", body, re.M | re.S):
            for corners in re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", rects):
                left, bottom, right, top = map(float, corners)
                shapes.append((layer, (left + right) / 2 + origin_x, (bottom + top) / 2 + origin_y))
    if plan:
        for name in sorted(set(lef_shapes) - set(plan)):
            faults.append(f"pin {name}: in the LEF, not in the pin table")
        for name in sorted(set(plan) - set(lef_shapes)):
            faults.append(f"pin {name}: in the pin table, not in the LEF")
    as_planned = 0
    for name in sorted(set(plan) & set(lef_shapes)):
        row = plan[name]
        if any(layer == row["layer"] and abs(x - row["x"]) <= PIN_TOLERANCE and abs(y - row["y"]) <= PIN_TOLERANCE
               for layer, x, y in lef_shapes[name]):
            as_planned += 1
            continue
        found = ", ".join(f"{layer} ({x:.4f}, {y:.4f})" for layer, x, y in lef_shapes[name]) or "no rectangle"
        faults.append(f"pin {name}: planned {row['layer']} ({row['x']:.3f}, {row['y']:.3f}), LEF {found}")
    lines.append(f"pin plan {args.pin_table}: {as_planned} of {len(lef_shapes)} LEF signal pins as planned")

with open(args.report, "w") as report:
    for line in lines:
        print(line, file=report)
    for fault in faults:
        print(f"fault {fault}", file=report)

for fault in faults:
    print(fault)
if faults:
    sys.exit(f"readback layout: {len(faults)} faults")
print(f"readback layout: {len(lef_pins)} LEF pins on their GDS shapes, outline {lef_box.width()} x {lef_box.height()} um")
