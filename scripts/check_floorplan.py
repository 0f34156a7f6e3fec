#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

# DEF orientations of R0 and MY
ALLOWED_ORIENTATIONS = {"N", "FN"}
LAST_SIGNAL_LAYER = 7

SUPPLY_PINS = {"VDD", "VSS"}
SPARE_REGIONS = ("west_strip", "raw_band", "raw_channel", "first_pass", "cd_channel", "second_pass")
SPARE_GRID = 10.0                  # um, buckets of the nearest-spare search

PIN_TABLE_COLUMNS = ["group", "port", "edge", "layer", "x (um)", "y (um)"]
PIN_EDGES = ("west", "east", "north", "south")
# The table gives three decimals, and a shape of odd width has its centre
# on a half nanometre.
PIN_TOLERANCE = 0.001 + 1e-6

# DEF orientation as a transform of a point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def read_settings(path):
    settings = {}
    lines = iter(open(path))
    for line in lines:
        included = re.match(r"\s*source\s+(\S+)\s*$", line)
        if included:
            settings.update(read_settings(included.group(1)))
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*(;#.*)?$", line)
        if not match or match.group(2).startswith("["):
            continue
        value = match.group(2).strip()
        while value.startswith("{") and value.count("{") > value.count("}"):
            value += " " + next(lines).strip()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_pin_table(path):
    lines = open(path).read().splitlines()
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)*\s*", line)]
    if len(borders) != 3 or borders[1] != borders[0] + 2:
        raise ValueError("no simple table with one header line")
    if len({lines[index].rstrip() for index in borders}) != 1:
        raise ValueError("border lines differ")
    columns = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    if len(columns) != len(PIN_TABLE_COLUMNS):
        raise ValueError("%d columns, %d expected" % (len(columns), len(PIN_TABLE_COLUMNS)))

    # Only the last column may run past its border.
    def cells(number):
        line = lines[number]
        values = []
        for index, (start, end) in enumerate(columns):
            last = index == len(columns) - 1
            if line[:start].strip() and index == 0:
                raise ValueError("line %d starts left of the table" % (number + 1))
            if not last and line[end:columns[index + 1][0]].strip():
                raise ValueError("line %d has text between columns" % (number + 1))
            values.append((line[start:] if last else line[start:end]).strip())
        return values

    header = cells(borders[0] + 1)
    if header != PIN_TABLE_COLUMNS:
        raise ValueError("header %s" % " | ".join(header))
    rows = {}
    for number in range(borders[1] + 1, borders[2]):
        if not lines[number].strip():
            continue
        group, port, edge, layer, x, y = cells(number)
        if not all((group, port, edge, layer, x, y)):
            raise ValueError("line %d has an empty cell" % (number + 1))
        if edge not in PIN_EDGES or not re.fullmatch(r"M\d+", layer):
            raise ValueError("line %d: edge %s, layer %s" % (number + 1, edge, layer))
        if not (re.fullmatch(r"-?\d+\.\d{3}", x) and re.fullmatch(r"-?\d+\.\d{3}", y)):
            raise ValueError("line %d: position %s %s" % (number + 1, x, y))
        if port in rows:
            raise ValueError("line %d repeats port %s" % (number + 1, port))
        rows[port] = {"group": group, "edge": edge, "layer": layer, "x": float(x), "y": float(y)}
    if not rows:
        raise ValueError("no rows")
    return rows


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "", "size": (0.0, 0.0), "outputs": set(), "inputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                kind = "outputs" if words[1] == "OUTPUT" else "inputs"
                cells[name][kind].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def def_statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    design["die"] = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))

    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match.group(3)), int(match.group(4)), int(match.group(5)), int(match.group(7))
        design["rows"].append((match.group(1), match.group(2), x, y, count * step))

    for words in def_statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        status, location, orientation = None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                location = (int(words[index + 2]), int(words[index + 3]))
                orientation = words[index + 5]
        design["components"][name] = {"master": master, "status": status, "location": location, "orientation": orientation}

    for words in def_statements(text, "PINS"):
        pin = {"name": words[1], "net": words[words.index("NET") + 1], "layers": [], "location": None, "direction": None, "box": None,
               "shapes": [], "orientation": "N"}
        if "DIRECTION" in words:
            pin["direction"] = words[words.index("DIRECTION") + 1]
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
                pin["box"] = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
                pin["shapes"].append((words[index + 1], pin["box"]))
            if word in ("PLACED", "FIXED"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
                pin["orientation"] = words[index + 5]
        design["pins"][pin["name"]] = pin

    for words in def_statements(text, "NETS"):
        connections = []
        layers = set()
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        for index in range(index, len(words) - 1):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                layers.add(words[index + 1])
        design["nets"][words[1]] = {"connections": connections, "layers": layers}
    return design


# A spare can be the nearest one to a point of a bucket only if the bucket
# comes as close to it as the bucket's far corner is to the spare closest to
# that corner, so each bucket keeps only those candidates.
def farthest_from_nearest(points, targets, size):
    candidates = {}
    farthest = (-1, None)
    for x, y, name in points:
        key = (x // size, y // size)
        if key not in candidates:
            left, bottom = key[0] * size, key[1] * size
            right, top = left + size, bottom + size
            reach = min(max(tx - left, right - tx) + max(ty - bottom, top - ty) for tx, ty in targets)
            candidates[key] = [(tx, ty) for tx, ty in targets if max(left - tx, 0, tx - right) + max(bottom - ty, 0, ty - top) <= reach]
        distance = min(abs(x - tx) + abs(y - ty) for tx, ty in candidates[key])
        if distance > farthest[0]:
            farthest = (distance, name)
    return farthest


class Checker:
    def __init__(self):
        self.faults = []

    def check(self, condition, message):
        if not condition:
            self.faults.append(message)
        return condition


def layer_number(name):
    return int(re.sub(r"\D", "", name))


# SPARE USE LOG
# The ECO stage lists the spares that it took, one a line, under a header.
SPARE_USE_COLUMNS = ["name", "cluster", "kind", "cell", "use"]


def read_spare_use(path):
    rows = {}
    problems = []
    header = None
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if header is None:
            header = words
            if header != SPARE_USE_COLUMNS:
                problems.append("%s line %d: header %s, expected %s" % (path, number, " ".join(words), " ".join(SPARE_USE_COLUMNS)))
            continue
        if len(words) != len(SPARE_USE_COLUMNS):
            problems.append("%s line %d: %d columns, expected %d" % (path, number, len(words), len(SPARE_USE_COLUMNS)))
            continue
        row = dict(zip(SPARE_USE_COLUMNS, words))
        if row["name"] in rows:
            problems.append("%s line %d: %s listed twice" % (path, number, row["name"]))
        rows[row["name"]] = row
    if header is None:
        problems.append("%s has no header line" % path)
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pin-table")
    parser.add_argument("--used-spares")
    parser.add_argument("--floorplan-def", help="the level's floorplan, for its start utilization")
    parser.add_argument("--pin-order", help="a pin table whose order along each edge the layout must keep")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_files = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in settings["VT_FLAVORS"]]
    lef_files += [os.path.join(lef_dir, macro + ".lef") for macro in settings["MACRO_MASTERS"]]
    cells = read_lef_cells(lef_files)
    design = read_def(args.def_file)
    units = design["units"]
    checker = Checker()
    figures = []

    # OUTLINE AND UTILIZATION
    die_left, die_bottom, die_right, die_top = design["die"]
    die_width = (die_right - die_left) / units
    die_height = (die_top - die_bottom) / units
    aspect = float(settings["CORE_ASPECT_RATIO"])
    checker.check(abs(die_width / die_height - aspect) < 0.001, "die %.3f x %.3f um is not %g:1" % (die_width, die_height, aspect))
    core_left = min(row[2] for row in design["rows"])
    core_bottom = min(row[3] for row in design["rows"])
    core_right = max(row[2] + row[4] for row in design["rows"])
    row_height = cells[settings["TAP_CELL_NAME"]]["size"][1] * units
    core_top = max(row[3] for row in design["rows"]) + row_height
    core_area = (core_right - core_left) * (core_top - core_bottom) / units ** 2

    placed_area = 0.0
    macros = {}
    standard_cells = 0
    slvt_cells = 0
    spare_cells = 0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if not checker.check(cell is not None, "%s: master %s has no view" % (name, component["master"])):
            continue
        if not checker.check(component["location"] is not None, "%s is not placed" % name):
            continue
        width, height = cell["size"]
        # Fill and decap come after routing and are not part of the outline's
        # budget, so the final layout is judged on the same terms as placement.
        if "SPACER" not in cell["class"] and not component["master"].startswith("DECAP"):
            placed_area += width * height
        if cell["class"].startswith("BLOCK"):
            macros[name] = component
        elif not any(kind in cell["class"] for kind in ("WELLTAP", "ENDCAP", "SPACER")) and not component["master"].startswith("DECAP"):
            standard_cells += 1
            slvt_cells += component["master"].endswith("_SL")
            spare_cells += name.startswith("spare_")
    utilization = 100.0 * placed_area / core_area
    target = float(settings["CORE_UTILIZATION"])
    if "FINAL_UTILIZATION_MAX" in settings:
        # A level with its own start target: the floorplan's figure within a
        # point of it, and the layout's under the level's final bound.
        bound = float(settings["FINAL_UTILIZATION_MAX"])
        start = None
        if checker.check(args.floorplan_def and os.path.exists(args.floorplan_def), "the level's start utilization needs its floorplan (--floorplan-def)"):
            start_design = read_def(args.floorplan_def)
            start_core = (max(row[2] + row[4] for row in start_design["rows"]) - min(row[2] for row in start_design["rows"])) * \
                (max(row[3] for row in start_design["rows"]) + row_height - min(row[3] for row in start_design["rows"])) / units ** 2
            start_area = 0.0
            # The floorplan's cells are not placed yet, and its flops are
            # already scan flops.
            for name, component in start_design["components"].items():
                cell = cells.get(component["master"])
                if checker.check(cell is not None, "%s of the floorplan has no view" % name):
                    start_area += cell["size"][0] * cell["size"][1]
            start = 100.0 * start_area / start_core
            checker.check(abs(start - target) <= 1.0, "start utilization %.2f%% is not within a point of %g%%" % (start, target))
        checker.check(utilization <= bound, "utilization %.2f%% is over %g%%" % (utilization, bound))
        figures.append("start utilization %s of target %g%%" % ("%.2f%%" % start if start is not None else "unknown", target))
    else:
        # The outline is sized for the target. Placement repair may add a little,
        # the clock tree comes later.
        checker.check(target - 1.0 <= utilization <= target + 3.0, "utilization %.2f%% is not within %g-%g%%" % (utilization, target - 1, target + 3))
    if "DIE_AREA_MAX" in settings:
        checker.check(die_width * die_height <= float(settings["DIE_AREA_MAX"]), "die area %.1f um2 is over %s um2" % (die_width * die_height, settings["DIE_AREA_MAX"]))
    figures.append("die %.3f x %.3f um (%.1f um2), core %.1f um2, utilization %.2f%% with spares" % (die_width, die_height, die_width * die_height, core_area, utilization))

    slvt_share = slvt_cells / max(standard_cells, 1)
    checker.check(slvt_share <= float(settings["SLVT_SHARE_MAX"]), "SLVT share %.3f over %s" % (slvt_share, settings["SLVT_SHARE_MAX"]))
    figures.append("SLVT %d of %d cells, %d spares among them (%.1f%%)" % (slvt_cells, standard_cells, spare_cells, 100 * slvt_share))

    # MACROS AND KEEP-OUTS
    checker.check(len(macros) == 16, "%d macros, 16 expected" % len(macros))
    halo = float(settings["MACRO_HALO"]) * units
    boxes = {}
    for name, component in macros.items():
        checker.check(component["orientation"] in ALLOWED_ORIENTATIONS, "macro %s is placed %s" % (name, component["orientation"]))
        checker.check(component["status"] == "FIXED", "macro %s is not fixed" % name)
        width, height = cells[component["master"]]["size"]
        x, y = component["location"]
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width * units, y + height * units)
        checker.check(x >= core_left and y >= core_bottom and boxes[name][2] <= core_right and boxes[name][3] <= core_top, "macro %s leaves the core" % name)
    for name, component in design["components"].items():
        if name in macros or component["location"] is None or component["master"] not in cells:
            continue
        width, height = cells[component["master"]]["size"]
        x, y = component["location"]
        right, top = x + width * units, y + height * units
        for macro, (left, bottom, macro_right, macro_top) in boxes.items():
            if x < macro_right + halo and right > left - halo and y < macro_top + halo and top > bottom - halo:
                checker.check(False, "%s lies within the halo of %s" % (name, macro))
    for row in design["rows"]:
        checker.check(row[4] / units >= float(settings["MIN_ROW_WIDTH"]) - 1e-6, "row %s is %.3f um wide" % (row[0], row[4] / units))
    figures.append("%d macros, %d row pieces, narrowest %.2f um" % (len(macros), len(design["rows"]), min(row[4] for row in design["rows"]) / units))

    # PINS
    edges = [
        ("left", ["pix_*"], settings["PIN_LAYERS_WEST_EAST"]),
        ("right", ["rgb_*"], settings["PIN_LAYERS_WEST_EAST"]),
        ("top", ["reg_*"], settings["PIN_LAYERS_NORTH_SOUTH"]),
        ("bottom", ["clk", "rst_n", "test_mode", "scan_*", "mbist_*"], settings["PIN_LAYERS_NORTH_SOUTH"]),
    ]
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        rule = [edge for edge in edges if any(fnmatch.fnmatchcase(name, pattern) for pattern in edge[1])]
        if not checker.check(len(rule) == 1 and pin["location"] is not None, "pin %s has no edge or place" % name):
            continue
        edge, patterns, layers = rule[0]
        x, y = pin["location"]
        left, bottom, right, top = pin["box"]
        side = {"left": x + left == die_left, "right": x + right == die_right, "bottom": y + bottom == die_bottom, "top": y + top == die_top}
        checker.check(side[edge], "pin %s is not on the %s edge" % (name, edge))
        checker.check(all(layer in layers for layer in pin["layers"]), "pin %s is on %s" % (name, " ".join(pin["layers"])))

    # PIN PLAN
    if args.pin_table:
        try:
            plan = read_pin_table(args.pin_table)
        except (OSError, ValueError) as error:
            plan = {}
            checker.check(False, "pin table %s: %s" % (args.pin_table, error))
        signal_pins = {name: pin for name, pin in design["pins"].items() if pin["net"] not in ("VDD", "VSS")}
        if plan:
            for name in sorted(set(signal_pins) - set(plan)):
                checker.check(False, "pin %s is not in the pin table" % name)
            for name in sorted(set(plan) - set(signal_pins)):
                checker.check(False, "pin %s of the pin table is not in the layout" % name)
        as_planned = 0
        for name in sorted(set(plan) & set(signal_pins)):
            row = plan[name]
            pin = signal_pins[name]
            found = []
            for layer, box in pin["shapes"] if pin["location"] else []:
                corners = [ORIENTATIONS[pin["orientation"]](x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
                left = pin["location"][0] + min(x for x, y in corners)
                right = pin["location"][0] + max(x for x, y in corners)
                bottom = pin["location"][1] + min(y for x, y in corners)
                top = pin["location"][1] + max(y for x, y in corners)
                touched = {"west": left == die_left, "east": right == die_right, "south": bottom == die_bottom, "north": top == die_top}
                edges = [edge for edge in PIN_EDGES if touched[edge]]
                found.append((layer, edges, ((left + right) / 2 - die_left) / units, ((bottom + top) / 2 - die_bottom) / units))
            matched = [shape for shape in found if shape[0] == row["layer"] and row["edge"] in shape[1]
                       and abs(shape[2] - row["x"]) <= PIN_TOLERANCE and abs(shape[3] - row["y"]) <= PIN_TOLERANCE]
            shapes = ", ".join("%s %s (%.4f, %.4f)" % ("/".join(edges) or "inside", layer, x, y) for layer, edges, x, y in found)
            if checker.check(matched, "pin %s: planned %s %s (%.3f, %.3f), found %s" % (name, row["edge"], row["layer"], row["x"], row["y"], shapes or "no shape")):
                as_planned += 1
        if plan:
            figures.append("pin plan: %d of %d ports as planned in %s" % (as_planned, len(signal_pins), args.pin_table))

    # PIN ORDER
    # The ports along each edge, from its lower-left end, against another
    # level's table: the same ports on the same edge in the same order.
    if args.pin_order:
        try:
            order = read_pin_table(args.pin_order)
        except (OSError, ValueError) as error:
            order = {}
            checker.check(False, "pin order table %s: %s" % (args.pin_order, error))
        placed = {}
        for name, pin in design["pins"].items():
            if pin["net"] in ("VDD", "VSS") or not pin["location"]:
                continue
            layer, box = pin["shapes"][0]
            corners = [ORIENTATIONS[pin["orientation"]](x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
            left = pin["location"][0] + min(x for x, y in corners)
            right = pin["location"][0] + max(x for x, y in corners)
            bottom = pin["location"][1] + min(y for x, y in corners)
            top = pin["location"][1] + max(y for x, y in corners)
            edge = "west" if left == die_left else "east" if right == die_right else "south" if bottom == die_bottom else "north"
            placed[name] = (edge, (bottom + top) / 2 if edge in ("west", "east") else (left + right) / 2)
        for edge in PIN_EDGES:
            wanted = [port for port, row in sorted(order.items(), key=lambda item: item[1]["y" if edge in ("west", "east") else "x"]) if row["edge"] == edge]
            found = [port for port, (where, along) in sorted(placed.items(), key=lambda item: item[1][1]) if where == edge]
            if order and not checker.check(found == wanted, "pins on the %s edge are not in the order of %s" % (edge, args.pin_order)):
                for index, (have, want) in enumerate(zip(found + ["none"] * len(wanted), wanted + ["none"] * len(found))):
                    if have != want:
                        print("  %s edge, place %d: %s, %s has %s" % (edge, index, have, args.pin_order, want))
                        break
        order_faults = [fault for fault in checker.faults if fault.startswith("pins on the")]
        if order:
            figures.append("pin order: %s" % ("every edge as in %s" % args.pin_order if not order_faults else "%d edges differ" % len(order_faults)))

    # ROUTING LAYERS
    bottom_layer = layer_number(settings["MIN_ROUTING_LAYER"])
    top_layer = layer_number(settings["MAX_ROUTING_LAYER"])
    checker.check(1 <= bottom_layer <= top_layer <= LAST_SIGNAL_LAYER, "signal layers %s-%s" % (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]))
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"] if layer.startswith("M") and layer_number(layer) > LAST_SIGNAL_LAYER]
        checker.check(not high, "net %s is routed on %s" % (name, " ".join(high)))

    # SCAN CHAINS
    driver_of_net = {}
    loads_of_net = {}
    net_of_pin = {}
    for net_name, net in design["nets"].items():
        for component, pin in net["connections"]:
            net_of_pin[(component, pin)] = net_name
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of_net[net_name] = ("PIN", pin)
                continue
            master = design["components"][component]["master"]
            if pin in cells[master]["outputs"]:
                driver_of_net[net_name] = (component, pin)
            else:
                loads_of_net.setdefault(net_name, []).append((component, pin))

    def source_port(net_name):
        for _ in range(64):
            driver = driver_of_net.get(net_name)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = design["components"][driver[0]]["master"]
            source = "CLK" if master.startswith("ICG") else sorted(cells[master]["inputs"])[0]
            net_name = net_of_pin.get((driver[0], source))
        return None

    # Placement repair may have put buffers or pairs of inverters between two
    # flops of a chain, and synthesis can drive a wide fanout of a chain flop
    # through a clock-class inverter (CKINVDC).
    def reached_loads(net_name):
        loads = []
        nets = [net_name]
        while nets:
            for component, pin in loads_of_net.get(nets.pop(), []):
                master = design["components"][component]["master"]
                if master.startswith(("BUF", "HB", "INV", "CKINV")) and (component, "Y") in net_of_pin:
                    nets.append(net_of_pin[(component, "Y")])
                else:
                    loads.append((component, pin))
        return loads

    # The port buffers of the back end may follow the gate.
    def reaches_pin(net_name, pin):
        nets = [net_name]
        while nets:
            name = nets.pop()
            if pin in design["nets"].get(name, {}).get("connections", []):
                return True
            for component, load_pin in design["nets"].get(name, {}).get("connections", []):
                if component == "PIN":
                    continue
                master = design["components"][component]["master"]
                if master.startswith(("BUF", "HB")) and (component, "Y") in net_of_pin:
                    nets.append(net_of_pin[(component, "Y")])
        return False

    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    chained = set()
    chain_count = int(settings["SCAN_CHAINS"])
    for index in range(chain_count):
        scan_in = "scan_in[%d]" % index
        if not checker.check(scan_in in design["pins"], "no port %s" % scan_in):
            continue
        net_name = design["pins"][scan_in]["net"]
        chain = []
        while True:
            next_flops = [load for load in reached_loads(net_name) if load[1] == "SI"]
            if len(next_flops) != 1:
                break
            flop = next_flops[0][0]
            if not checker.check(flop not in chained, "chain %d loops at %s" % (index, flop)):
                break
            chain.append(flop)
            chained.add(flop)
            net_name = net_of_pin.get((flop, "QN"))
        scan_out = ("PIN", "scan_out[%d]" % index)
        gates = [gate for gate, pin in reached_loads(net_name) if design["components"][gate]["master"].startswith("AND2")
                 and reaches_pin(net_of_pin.get((gate, "Y")), scan_out)]
        if checker.check(len(gates) == 1, "chain %d does not reach scan_out[%d] through one gate" % (index, index)):
            other = {"A": "B", "B": "A"}[next(pin for gate, pin in reached_loads(net_name) if gate == gates[0])]
            checker.check(source_port(net_of_pin.get((gates[0], other))) == "test_mode", "gate of chain %d is not held by test_mode" % index)
        checker.check(0 < len(chain) <= int(settings["SCAN_CHAIN_MAX"]), "chain %d holds %d flops" % (index, len(chain)))
        if not chain:
            continue
        clocks = {source_port(net_of_pin.get((flop, "CLK"))) for flop in chain}
        expected = "reg_clk" if index == int(settings["SCAN_REG_CHAIN"]) else "clk"
        checker.check(clocks == {expected}, "chain %d is clocked by %s, not %s alone" % (index, " ".join(sorted(map(str, clocks))), expected))
        checker.check(not fnmatch.fnmatchcase(chain[-1], settings["SCAN_FIRST_STAGE_PATTERN"][0]), "chain %d ends on synchronizer stage %s" % (index, chain[-1]))
        figures.append("chain %d: %d flops on %s" % (index, len(chain), expected))
    missing = scan_flops - chained
    checker.check(not missing, "%d scan flops are in no chain, such as %s" % (len(missing), next(iter(missing), "")))

    # SPARE CELLS
    plan = settings["SPARE_CLUSTER"]
    kinds = {kind: (master, int(count)) for kind, master, count in zip(plan[0::3], plan[1::3], plan[2::3])}
    reg_flop = (settings["SPARE_FLOP_CELL"], int(settings["SPARE_REG_CLK_PER_CLUSTER"]))
    tie_master = settings["SPARE_TIE_CELL"]
    clusters = {}
    placed = {name for name, component in design["components"].items() if component["location"] and component["master"] in cells}
    for name in sorted(placed):
        if not name.startswith("spare_"):
            continue
        match = re.fullmatch(r"(spare_c\d+)_(?:(tie)_lo|(\w+)_\d+)", name)
        if not checker.check(match, "spare %s has no cluster and kind in its name" % name):
            continue
        kind = match.group(2) or match.group(3)
        clusters.setdefault(match.group(1), {}).setdefault(kind, []).append(name)

    def centre(name):
        component = design["components"][name]
        width, height = cells[component["master"]]["size"]
        return component["location"][0] + width * units / 2, component["location"][1] + height * units / 2

    # Clusters by kind
    for prefix, members in sorted(clusters.items()):
        planned = dict(kinds, tie=(tie_master, 1))
        if "reg_flop" in members:
            planned["reg_flop"] = reg_flop
        for kind in sorted(set(members) - set(planned)):
            checker.check(False, "%s holds %s, a kind that is not planned" % (prefix, members[kind][0]))
        for kind, (master, count) in planned.items():
            found = members.get(kind, [])
            checker.check(len(found) == count, "%s holds %d %s, %d planned" % (prefix, len(found), kind, count))
            for name in found:
                checker.check(design["components"][name]["master"] == master, "%s is %s, not %s" % (name, design["components"][name]["master"], master))

    # Regions
    # The regions are found from the macros as the spare stage finds them.
    # A halo is no region, and a spare in one is reported with the keep-outs.
    raw_boxes = [box for name, box in boxes.items() if name.startswith("u_raw_store.")]
    cd_boxes = [box for name, box in boxes.items() if name.startswith("u_cd_store.")]
    middle = (core_bottom + core_top) / 2
    lower = [box[3] for box in raw_boxes if box[3] < middle]
    upper = [box[1] for box in raw_boxes if box[1] > middle]
    by_region = {region: {} for region in SPARE_REGIONS}
    if checker.check(lower and upper and cd_boxes, "no two rows of raw store macros and no color-difference store macros to find the spare regions"):
        raw_left, raw_right = min(box[0] for box in raw_boxes), max(box[2] for box in raw_boxes)
        cd_left, cd_right = min(box[0] for box in cd_boxes), max(box[2] for box in cd_boxes)
        band_bottom, band_top = max(lower), min(upper)
        for prefix, members in clusters.items():
            points = [centre(name) for names in members.values() for name in names]
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            if x < raw_left:
                region = "west_strip"
            elif x < raw_right:
                region = "raw_band" if band_bottom <= y < band_top else "raw_channel"
            elif x < cd_left:
                region = "first_pass"
            elif x < cd_right:
                region = "cd_channel"
            else:
                region = "second_pass"
            by_region[region][prefix] = members
    order = list(kinds) + ["reg_flop", "tie"]

    def counts(groups):
        total = {kind: sum(len(members.get(kind, [])) for members in groups.values()) for kind in order}
        return "%d clusters, %d cells (%s)" % (len(groups), sum(total.values()), ", ".join("%s %d" % (kind, total[kind]) for kind in order))

    figures.append("spares: %s" % counts(clusters))

    # Spares in use
    used = {}
    if args.used_spares:
        listed, problems = read_spare_use(args.used_spares)
        for problem in problems:
            checker.check(False, problem)
        kind_of = {name: kind for members in clusters.values() for kind, names in members.items() for name in names}
        for name, row in sorted(listed.items()):
            kind = kind_of.get(name)
            if not checker.check(kind is not None and kind != "tie", "%s of %s is no spare of the layout" % (name, args.used_spares)):
                continue
            found = (name[len("spare_"):].split("_")[0], kind, design["components"][name]["master"])
            checker.check(found == (row["cluster"], row["kind"], row["cell"]), "%s is listed as %s %s %s, the layout has %s" % (
                name, row["cluster"], row["kind"], row["cell"], " ".join(found)))
            used[name] = row
        spare_kinds = order[:-1]
        in_use = {kind: sum(kind_of[name] == kind for name in used) for kind in spare_kinds}
        free = {kind: sum(len(members.get(kind, [])) for members in clusters.values()) - in_use[kind] for kind in spare_kinds}
        figures.append("spares in use: %d (%s)" % (sum(in_use.values()), ", ".join("%s %d" % (kind, in_use[kind]) for kind in spare_kinds)))
        figures.append("spares free: %d (%s)" % (sum(free.values()), ", ".join("%s %d" % (kind, free[kind]) for kind in spare_kinds)))
    # A layout with the raw store flush with the core's west edge has no west strip.
    regions = SPARE_REGIONS
    if raw_boxes and (min(box[0] for box in raw_boxes) - core_left) / units < float(settings["MIN_ROW_WIDTH"]) + float(settings["MACRO_HALO"]):
        regions = [region for region in SPARE_REGIONS if region != "west_strip"]
        checker.check(not by_region["west_strip"], "spares west of a raw store that is flush with the core's edge")
    for region in regions:
        checker.check(by_region[region], "region %s holds no spares" % region)
        figures.append("spares in %s: %s" % (region, counts(by_region[region])))

    # Ties, open outputs, clock and scan enable
    for prefix, members in sorted(clusters.items()):
        tie = prefix + "_tie_lo"
        tie_net = net_of_pin.get((tie, "L")) if tie in design["components"] else None
        if not checker.check(tie_net and design["components"][tie]["master"].startswith("TIELO"), "%s has no tie-low cell driving a net" % prefix):
            continue
        for kind, names in members.items():
            if kind == "tie":
                continue
            for name in names:
                master = design["components"][name]["master"]
                if name in used:
                    tied = {"D"} if kind.endswith("flop") else cells[master]["inputs"] - SUPPLY_PINS
                    connected = [pin for pin in tied if net_of_pin.get((name, pin)) not in (None, tie_net)]
                    checker.check(connected, "%s is listed as used but not connected (%s on %s)" % (name, " ".join(sorted(tied)), tie_net))
                if kind.endswith("flop"):
                    clock = "reg_clk" if kind == "reg_flop" else "clk"
                    if name not in used:
                        checker.check(net_of_pin.get((name, "D")) == tie_net, "%s/D is not on %s" % (name, tie_net))
                    checker.check(source_port(net_of_pin.get((name, "SE"))) == "scan_en", "%s/SE is not driven from scan_en" % name)
                    checker.check(source_port(net_of_pin.get((name, "CLK"))) == clock, "%s/CLK is not driven from %s" % (name, clock))
                    continue
                if name in used:
                    continue
                loose = sorted(pin for pin in cells[master]["inputs"] - SUPPLY_PINS if net_of_pin.get((name, pin)) != tie_net)
                checker.check(not loose, "%s/%s not on %s" % (name, " ".join(loose), tie_net))
                driving = sorted(pin for pin in cells[master]["outputs"] if (name, pin) in net_of_pin)
                checker.check(not driving, "%s/%s drives a net" % (name, " ".join(driving)))

    # Distance to the nearest spare of each kind
    # Cell centres, Manhattan distance, with every flop that is not a spare as
    # a register and the spare flops of its own clock. At an ECO level the
    # distance is to the free spares and is only reported, because the bound
    # was met by spares that are no longer free.
    bound = float(settings["SPARE_BOUND"])
    registers = {"clk": [], "reg_clk": []}
    for name in sorted(scan_flops & placed):
        if name.startswith("spare_"):
            continue
        clock = source_port(net_of_pin.get((name, "CLK")))
        if checker.check(clock in registers, "register %s is clocked from %s" % (name, clock)):
            registers[clock].append(centre(name) + (name,))
    figures.append("registers against the spares: %d on clk, %d on reg_clk" % (len(registers["clk"]), len(registers["reg_clk"])))
    for kind in order[:-1]:
        clock = "reg_clk" if kind == "reg_flop" else "clk"
        points = registers[clock] if kind.endswith("flop") else registers["clk"] + registers["reg_clk"]
        targets = [centre(name) for members in clusters.values() for name in members.get(kind, []) if name not in used]
        label = "farthest %s register from a spare %s" % (clock, kind) if kind.endswith("flop") else "farthest register from a spare %s" % kind
        if args.used_spares:
            label = label.replace("from a spare", "from a free spare")
            if points and not targets:
                figures.append("%s: no free spare left, bound %g um not judged at an ECO level" % (label, bound))
            elif points:
                distance, name = farthest_from_nearest(points, targets, SPARE_GRID * units)
                figures.append("%s: %.1f um (%s), bound %g um not judged at an ECO level" % (label, distance / units, name, bound))
            continue
        if not points or not checker.check(targets, "no spare %s for %d registers" % (kind, len(points))):
            continue
        distance, name = farthest_from_nearest(points, targets, SPARE_GRID * units)
        checker.check(distance / units <= bound, "%s: %.1f um (%s), over %g um" % (label, distance / units, name, bound))
        figures.append("%s: %.1f um (%s)" % (label, distance / units, name))

    for line in figures:
        print(line)
    for fault in checker.faults[:50]:
        print("FAULT: " + fault)
    if checker.faults:
        print("FAIL: %d faults in %s" % (len(checker.faults), args.def_file))
        return 1
    print("PASS: %s" % args.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
