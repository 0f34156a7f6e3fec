import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--macro", default="demosaic")
parser.add_argument("--instance", default="u_block")
parser.add_argument("--routed", required=True)
parser.add_argument("--drc", required=True)
parser.add_argument("--status", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--label", default="readback access")
args = parser.parse_args()

faults = []


def overlap(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def read_text(path, what):
    if not os.path.isfile(path):
        faults.append(f"{what} {path} is missing")
        return None
    return open(path).read()


# TECHNOLOGY
# Wire widths and the fixed vias, in microns.
tech = read_text(args.tech_lef, "technology LEF")
if tech is None:
    sys.exit("\n".join(faults))
widths = {}
for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", tech, re.M | re.S):
    kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
    if kind and kind.group(1) == "ROUTING" and width:
        widths[name] = float(width.group(1))
routing_layers = set(widths)


def lef_shapes(body):
    shapes = []
    for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
            shapes.append((layer, tuple(float(value) for value in rect)))
    return shapes


vias = {}
for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", tech, re.M | re.S):
    vias[name] = lef_shapes(body)

# BLOCK ABSTRACT
lef = read_text(args.lef, "block LEF")
if lef is None:
    sys.exit("\n".join(faults))
macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(args.macro), re.escape(args.macro)), lef, re.M | re.S)
if not macro:
    sys.exit(f"{args.lef}: no MACRO {args.macro}")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
block_width, block_height = float(size.group(1)), float(size.group(2))
block_pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
    use = re.search(r"USE\s+(\w+)\s*;", body)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    shapes = lef_shapes(body)
    if len(shapes) != 1:
        faults.append(f"block pin {name} has {len(shapes)} shapes, the trial takes one")
        continue
    block_pins[name] = shapes[0]

# ROUTED TOP
routed = read_text(args.routed, "routed DEF")
if routed is None:
    routed = ""
routed = re.sub(r"#[^\n]*", "", routed)
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", routed)
dbu = float(units.group(1)) if units else 1000.0
if routed and not units:
    faults.append("routed DEF has no UNITS")


def section(name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s\s*$" % (name, name), routed, re.M | re.S)
    return match.group(1) if match else ""


def statements(text):
    return [statement.split() for statement in re.split(r";\s*(?=-\s|$)", text) if statement.strip()]


die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", routed)
die_box = tuple(int(value) / dbu for value in die.groups()) if die else None
if routed and not die_box:
    faults.append("routed DEF has no DIEAREA")

# Vias that the router generated, by rule or by rectangles
for tokens in statements(section("VIAS")):
    name = tokens[1]
    shapes = []
    options = " ".join(tokens[2:])
    for layer, x1, y1, x2, y2 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", options):
        shapes.append((layer, (int(x1) / dbu, int(y1) / dbu, int(x2) / dbu, int(y2) / dbu)))
    rule = dict(re.findall(r"\+\s*(CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)\s+([^+]*)", options))
    if "CUTSIZE" in rule:
        cut_x, cut_y = (int(value) / dbu for value in rule["CUTSIZE"].split())
        bottom, cut, top = rule["LAYERS"].split()
        space_x, space_y = (int(value) / dbu for value in rule["CUTSPACING"].split())
        enclosure = [int(value) / dbu for value in rule["ENCLOSURE"].split()]
        rows, columns = (int(value) for value in rule.get("ROWCOL", "1 1").split())
        origin_x, origin_y = (int(value) / dbu for value in rule.get("ORIGIN", "0 0").split())
        offset = [int(value) / dbu for value in rule.get("OFFSET", "0 0 0 0").split()]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes.append((cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)))
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            center_x, center_y = origin_x + shift_x, origin_y + shift_y
            shapes.append((layer, (center_x - half_x - enclose_x, center_y - half_y - enclose_y,
                                   center_x + half_x + enclose_x, center_y + half_y + enclose_y)))
    if not shapes:
        faults.append(f"via {name} of the routed DEF has no shape that the check reads")
    vias[name] = shapes

# Block placement
block_origin = None
for tokens in statements(section("COMPONENTS")):
    if tokens[1] != args.instance:
        faults.append(f"component {tokens[1]} ({tokens[2]}) is more than the block")
        continue
    placement = re.search(r"\+\s*(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", " ".join(tokens))
    if not placement or placement.group(1) != "FIXED" or placement.group(4) != "N":
        faults.append(f"block {args.instance} is not fixed in orientation N")
    if placement:
        block_origin = (int(placement.group(2)) / dbu, int(placement.group(3)) / dbu)
if block_origin is None:
    if routed:
        faults.append(f"routed DEF has no block {args.instance}")
    block_origin = (0.0, 0.0)
block_box = (block_origin[0], block_origin[1], block_origin[0] + block_width, block_origin[1] + block_height)


def shifted(box, origin):
    return tuple(round(value + origin[index % 2], 6) for index, value in enumerate(box))


def on_block(box):
    return shifted(box, block_origin)


# Die pins
die_pins = {}
for tokens in statements(section("PINS")):
    text = " ".join(tokens)
    layer = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    placement = re.search(r"\+\s*(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", text)
    if not layer or not placement:
        faults.append(f"die pin {tokens[1]} has no shape placed in orientation N")
        continue
    x, y = int(placement.group(2)), int(placement.group(3))
    x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
    die_pins[tokens[1]] = (layer.group(1), ((x + x1) / dbu, (y + y1) / dbu, (x + x2) / dbu, (y + y2) / dbu))


def point(tokens, index, last):
    # ( x y [ext] ) with * for a repeated coordinate
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    x = last[0] if values[0] == "*" else int(values[0]) / dbu
    y = last[1] if values[1] == "*" else int(values[1]) / dbu
    extension = int(values[2]) / dbu if len(values) > 2 else None
    return (x, y), extension, end + 1


def wire_box(start, end, width, extension_start, extension_end):
    half = width / 2
    first = half if extension_start is None else extension_start
    second = half if extension_end is None else extension_end
    if start[1] == end[1]:
        left, right = (start, end) if start[0] <= end[0] else (end, start)
        ext_left, ext_right = (first, second) if start[0] <= end[0] else (second, first)
        return shifted((-ext_left, -half, right[0] - left[0] + ext_right, half), left)
    if start[0] == end[0]:
        low, high = (start, end) if start[1] <= end[1] else (end, start)
        ext_low, ext_high = (first, second) if start[1] <= end[1] else (second, first)
        return shifted((-half, -ext_low, half, high[1] - low[1] + ext_high), low)
    return None


def routing(net, tokens):
    # Each element is one wire, patch or via, as a list of (layer, box).
    elements = []
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        last = None
        last_extension = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                here, extension, index = point(tokens, index, last)
                if last is not None and layer in widths:
                    box = wire_box(last, here, widths[layer], last_extension, extension)
                    if box is None:
                        faults.append(f"net {net}: diagonal wire on {layer}")
                    else:
                        elements.append([(layer, box)])
                last, last_extension = here, extension
            elif token == "VIRTUAL":
                last, last_extension, index = point(tokens, index + 1, last)
            elif token == "RECT":
                values = [int(value) / dbu for value in tokens[index + 2:index + 6]]
                elements.append([(layer, shifted((values[0], values[1], values[2], values[3]), last))])
                index += 7
            elif token in vias:
                shapes = [(via_layer, shifted(box, last)) for via_layer, box in vias[token]]
                elements.append(shapes)
                metals = [via_layer for via_layer, _ in shapes if via_layer in routing_layers]
                others = [metal for metal in metals if metal != layer]
                if layer not in metals or not others:
                    faults.append(f"net {net}: via {token} does not land on {layer}")
                else:
                    layer = others[0]
                last_extension = None
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                faults.append(f"net {net}: routing token {token} is not read by the check")
                index += 1
    return elements


def connected(nodes, start, goal):
    reached = {start}
    frontier = [start]
    while frontier:
        current = frontier.pop()
        for other in range(len(nodes)):
            if other in reached:
                continue
            if any(layer == other_layer and overlap(box, other_box)
                   for layer, box in nodes[current] for other_layer, other_box in nodes[other]):
                reached.add(other)
                frontier.append(other)
    return goal in reached


# NETS
rows = []
nets_seen = set()
edge_names = ("west", "east", "south", "north")
for tokens in statements(section("NETS")):
    net = tokens[1]
    text = " ".join(tokens)
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
    die_pin = [pin for owner, pin in connections if owner == "PIN"]
    block_pin = [pin for owner, pin in connections if owner == args.instance]
    if len(connections) != 2 or len(die_pin) != 1 or len(block_pin) != 1 or die_pin[0] != block_pin[0]:
        faults.append(f"net {net} does not join one die pin to the block pin of its name: {connections}")
        continue
    name = block_pin[0]
    nets_seen.add(name)
    if name not in block_pins:
        faults.append(f"net {net} reaches block pin {name}, which the LEF does not have as a signal pin")
        continue
    pin_layer, pin_local = block_pins[name]
    pin_box = on_block(pin_local)
    tokens = re.sub(r"([()])", r" \1 ", text).split()
    elements = routing(net, tokens)
    if not elements:
        faults.append(f"net {net} is not routed")

    # Die pin on the edge that faces the block pin, on its layer
    gaps = (pin_local[0], block_width - pin_local[2], pin_local[1], block_height - pin_local[3])
    edge = edge_names[gaps.index(min(gaps))]
    facing = False
    if name in die_pins and die_box:
        die_layer, die_rect = die_pins[name]
        if edge in ("west", "east"):
            on_edge = die_rect[0] == die_box[0] if edge == "west" else die_rect[2] == die_box[2]
            along = (die_rect[1], die_rect[3]) == (pin_box[1], pin_box[3])
        else:
            on_edge = die_rect[1] == die_box[1] if edge == "south" else die_rect[3] == die_box[3]
            along = (die_rect[0], die_rect[2]) == (pin_box[0], pin_box[2])
        facing = on_edge and along and die_layer == pin_layer
    if not facing:
        faults.append(f"net {net}: its die pin does not face block pin {name} on the {edge} edge on {pin_layer}")

    # Reached on its own layer, and joined to the die pin
    reached = any(layer == pin_layer and overlap(box, pin_box) for element in elements for layer, box in element)
    if not reached:
        faults.append(f"net {net}: no wire on {pin_layer} overlaps block pin {name}")
    joined = False
    if name in die_pins:
        nodes = [[die_pins[name]], [(pin_layer, pin_box)]] + elements
        joined = connected(nodes, 0, 1)
    if not joined:
        faults.append(f"net {net}: the wires do not join die pin and block pin")

    # Inside the block only on the pin shape
    crossings = []
    for element in elements:
        for layer, box in element:
            part = overlap(box, block_box)
            if part and not (layer == pin_layer and inside(part, pin_box)):
                crossings.append(f"{layer} ({part[0]:.3f}, {part[1]:.3f}) - ({part[2]:.3f}, {part[3]:.3f})")
    for crossing in crossings:
        faults.append(f"net {net}: wire inside the block outline off the pin shape, {crossing}")

    length = sum(max(box[2] - box[0], box[3] - box[1]) for element in elements if len(element) == 1 for _, box in element)
    via_count = sum(1 for element in elements if len(element) > 1)
    rows.append((name, edge, pin_layer, "yes" if reached and joined else "no", len(crossings), via_count, length))

for name in sorted(set(block_pins) - nets_seen):
    faults.append(f"block pin {name} has no net in the routed DEF")
if routed and not rows:
    faults.append("routed DEF has no nets")

# ROUTER REPORTS
# The detailed router writes its report in every run, empty when it is clean.
violations = "missing"
drc = read_text(args.drc, "detailed route violation report")
if drc is not None:
    kinds = re.findall(r"^violation type:\s*(.*)$", drc, re.M)
    violations = len(kinds)
    if drc.strip() and not kinds:
        faults.append(f"{args.drc} is not empty but holds no violation that the check reads")
    for kind in sorted(set(kinds)):
        faults.append(f"router violations: {kinds.count(kind)} {kind}")
global_status = None
seconds = None
status = read_text(args.status, "route status")
if status is not None:
    for line in status.splitlines():
        key, _, value = line.partition(" ")
        if key == "global_route":
            global_status = value
        elif key == "seconds":
            seconds = value
        else:
            faults.append(f"{args.status}: line '{line}' is not read by the check")
    if global_status is None or seconds is None:
        faults.append(f"{args.status} lacks the global route status or the run time")
    elif global_status != "clean":
        faults.append(f"global route {global_status}")

# REPORT
reached_count = sum(1 for row in rows if row[3] == "yes")
crossing_count = sum(row[4] for row in rows)
summary = (f"{args.label}: {reached_count} of {len(block_pins)} block pins reached on their layers, "
           f"router violations {violations}, global route {global_status or 'missing'}, "
           f"shapes inside the outline {crossing_count}, {seconds or '?'} s"
           f"{'' if not faults else f', {len(faults)} faults'}")
with open(args.report + ".new", "w") as report:
    report.write(summary + "\n\n")
    report.write(f"{'pin':<16} {'edge':<6} {'layer':<6} {'reached':<8} {'inside':>6} {'vias':>5} {'wire um':>8}\n")
    for name, edge, layer, reached, crossing, via_count, length in sorted(rows):
        report.write(f"{name:<16} {edge:<6} {layer:<6} {reached:<8} {crossing:>6} {via_count:>5} {length:>8.3f}\n")
    for fault in faults:
        report.write(f"FAULT {fault}\n")
for fault in faults:
    print(f"FAULT {fault}")
print(summary)
if faults:
    os.remove(args.report + ".new")
    sys.exit(1)
os.replace(args.report + ".new", args.report)
