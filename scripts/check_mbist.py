#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict

MACRO_INPUTS = ("ce_in", "we_in", "addr_in", "wd_in")
MACRO_OUTPUT = "rd_out"
DATA_PIN = "D"
SCAN_PIN = "SI"
MODE_FLOP = "mode_q"
SCAN_OUT_GATE = "scan_out_gate_"
# The kit has no 2:1 multiplexer cell; the test mux is AND-OR of any drive and flavor.
SELECT_CELL = re.compile(r"^AO22x\d+_ASAP7_75t_(L|SL|R)$")
SELECT_PAIRS = (("A1", "A2"), ("B1", "B2"))
MAX_PIN_DISTANCE_UM = 8.0


# LIBERTY
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = "(M ^ %s)" % primary()
        elif token == "(":
            node = disjunction()
            take()
        elif token == "0":
            node = "0"
        elif token == "1":
            node = "M"
        else:
            node = "v[%r]" % token
        while peek() == "'":
            take()
            node = "(M ^ %s)" % node
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = "(%s ^ %s)" % (node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = "(%s & %s)" % (node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = "(%s | %s)" % (node, conjunction())
        return node

    return eval("lambda v, M: " + disjunction())


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        group = None
        depth = 0
        for line in open_text(path):
            line = line.split("/*")[0]
            match = re.match(r"\s*(cell|pin|bus|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, {"inputs": set(), "outputs": {}, "state": None})
                    cell_depth = depth
                elif cell is not None and kind in ("pin", "bus"):
                    pin = name
                    pin_depth = depth
                elif cell is not None:
                    group = (kind, [word.strip() for word in name.split(",")])
                    group_depth = depth
            elif cell is not None:
                match = re.match(r"\s*(direction|function|next_state)\s*:\s*\"?([^\";]*)\"?", line)
                if match:
                    key, value = match.groups()
                    if key == "direction" and pin is not None:
                        if value.strip() == "output":
                            cell["outputs"].setdefault(pin, None)
                        elif value.strip() == "input":
                            cell["inputs"].add(pin)
                    elif key == "function" and pin is not None and pin in cell["outputs"]:
                        cell["outputs"][pin] = value.strip()
                    elif key == "next_state" and group is not None:
                        cell["state"] = (group[0], group[1], value.strip())
            depth += line.count("{") - line.count("}")
            if group is not None and depth <= group_depth:
                group = None
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def describe_cells(cells):
    for name, cell in cells.items():
        cell["sequential"] = cell["state"] is not None
        cell["evaluate"] = {}
        cell["inverting"] = {}
        if cell["sequential"]:
            # Polarity of each output against the data pin, with scan shift off.
            kind, variables, next_state = cell["state"]
            state = compile_function(next_state)
            for pin, function in cell["outputs"].items():
                if not function:
                    continue
                output = compile_function(function)
                values = []
                for data in (0, 1):
                    inputs = defaultdict(int, {DATA_PIN: data})
                    present = state(inputs, 1)
                    values.append(output({variables[0]: present, variables[1]: 1 ^ present}, 1))
                cell["inverting"][pin] = values == [1, 0]
        else:
            for pin, function in cell["outputs"].items():
                if function:
                    cell["evaluate"][pin] = compile_function(function)


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[.(){},]")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    ports = {}
    instances = {}
    assigns = []
    for statement in module.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            direction, msb, lsb, names = match.groups()
            for name in names.replace(",", " ").split():
                if msb is None:
                    ports[name] = direction
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        ports["%s[%d]" % (name, bit)] = direction
            continue
        if words[0] in ("wire", "reg", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=")
            assigns.append((net_name(left.strip()), net_name(right.strip())))
            continue
        tokens = TOKEN.findall(statement)
        cell_type = tokens[0]
        name = tokens[1].lstrip("\\")
        connections = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1]
                index += 3
                nets = []
                while tokens[index] != ")":
                    if tokens[index] not in ("{", "}", ","):
                        nets.append(net_name(tokens[index]))
                    index += 1
                connections[pin] = nets
            index += 1
        instances[name] = (cell_type, connections)
    return ports, instances, assigns


def net_name(token):
    if re.match(r"\d+'b", token):
        return "const:" + token[-1]
    return token.rstrip()


class Design:
    def __init__(self, instances, assigns, cells):
        self.cells = cells
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = dict((left, right) for left, right in assigns)
        unknown = set()
        for name, (cell_type, connections) in instances.items():
            cell = cells.get(cell_type)
            if cell is None:
                if connections:
                    unknown.add(cell_type)
                continue
            for pin, nets in connections.items():
                # Bus pins are listed most significant bit first.
                width = len(nets)
                for position, net in enumerate(nets):
                    bit_pin = pin if width == 1 else "%s[%d]" % (pin, width - 1 - position)
                    if pin in cell["outputs"]:
                        self.driver[net] = (name, bit_pin)
                    elif pin in cell["inputs"]:
                        self.loads[net].append((name, bit_pin))
        for left, right in assigns:
            self.loads[right].append((None, left))
        self.unknown = unknown

    def pin_net(self, instance, bit_pin):
        match = re.match(r"(\w+)\[(\d+)\]$", bit_pin)
        connections = self.instances[instance][1]
        if match and match.group(1) in connections:
            nets = connections[match.group(1)]
            return nets[len(nets) - 1 - int(match.group(2))]
        nets = connections.get(bit_pin)
        return nets[0] if nets else None

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def cell_of(self, instance):
        return self.cells[self.instances[instance][0]]

    def is_leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            return True
        cell = self.cell_of(source[0])
        return cell["sequential"] or source[1] not in cell["evaluate"]

    def leaf_state(self, net):
        """Instance name and inversion of a flop output net, or None."""
        source = self.driver.get(net)
        if source is None:
            return None
        cell = self.cell_of(source[0])
        if not cell["sequential"]:
            return None
        return source[0], cell["inverting"].get(source[1], False)

    def cone(self, net):
        """Leaves and cells (in evaluation order) of the combinational cone of a net."""
        net = self.resolve(net)
        leaves = []
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            if self.is_leaf(current):
                leaves.append(current)
                continue
            instance, pin = self.driver[current]
            stack.append((current, True))
            for input_pin, nets in self.instances[instance][1].items():
                if input_pin in self.cell_of(instance)["inputs"]:
                    for input_net in nets:
                        stack.append((self.resolve(input_net), False))
        return net, leaves, order

    def is_buffer(self, instance):
        cell = self.cell_of(instance)
        connected = [pin for pin in self.instances[instance][1] if pin in cell["inputs"]]
        return len(connected) == 1 and len(cell["outputs"]) == 1


# CHECKS
def bank_prefix(macro):
    return macro.split(".u_ram_")[0] + "."


def is_test_flop(name):
    return ".u_collar." in name or name.startswith("u_mbist")


def is_inverter(design, instance):
    cell = design.cell_of(instance)
    output = next(iter(cell["evaluate"]))
    source = next(pin for pin in design.instances[instance][1] if pin in cell["inputs"])
    return cell["evaluate"][output]({source: 0}, 1) == 1


def walk_back(design, net):
    """The first driver past buffers and inverters, with the parity of the inverters passed."""
    net = design.resolve(net)
    inverted = False
    while True:
        source = design.driver.get(net)
        if source is None:
            return net, None, inverted
        instance = source[0]
        cell = design.cell_of(instance)
        if cell["sequential"] or not design.is_buffer(instance) or not cell["evaluate"]:
            return net, instance, inverted
        inverted ^= is_inverter(design, instance)
        pin = next(pin for pin in design.instances[instance][1] if pin in cell["inputs"])
        net = design.resolve(design.pin_net(instance, pin))


def is_mode_flop(name, collar):
    return re.match(re.escape(collar + MODE_FLOP) + r"(\$|$)", name) is not None


def flop_leg(design, net):
    """Flop name and whether the net carries its stored value uninverted, or None."""
    net, driver, inverted = walk_back(design, net)
    state = design.leaf_state(net) if driver else None
    if state is None:
        return None
    flop, flop_inverted = state
    return flop, not (inverted ^ flop_inverted)


def check_input(design, macro, net, test_ports):
    """Problems of one macro input bit, and its selection cell."""
    collar = bank_prefix(macro) + "u_collar."
    _, mux, inverted = walk_back(design, net)
    if mux is None:
        return "driven by a port or constant, not a selection cell", None
    cell_type = design.instances[mux][0]
    if not SELECT_CELL.match(cell_type):
        return "driven by %s (%s) past buffers, not a selection cell" % (mux, cell_type), None
    if inverted:
        return "selection cell %s reaches the pin inverted" % mux, None

    # Each AND pair of the cell holds one polarity of this collar's mode flop.
    legs = {}
    for pair in SELECT_PAIRS:
        mode = [pin for pin in pair if is_mode_flop((flop_leg(design, design.pin_net(mux, pin)) or ("",))[0], collar)]
        if len(mode) != 1:
            return "pair %s of %s does not hold this collar's mode flop once" % ("/".join(pair), mux), mux
        other = pair[1 - pair.index(mode[0])]
        polarity = flop_leg(design, design.pin_net(mux, mode[0]))[1]
        legs["test" if polarity else "function"] = other
    if len(legs) != 2:
        return "both pairs of %s see the same polarity of the mode flop" % mux, mux

    # Test leg: a command flop of the same collar, uninverted.
    test = flop_leg(design, design.pin_net(mux, legs["test"]))
    if test is None or not test[0].startswith(collar) or is_mode_flop(test[0], collar):
        return "test leg of %s is not a command flop of this collar" % mux, mux
    if not test[1]:
        return "test leg of %s inverts %s" % (mux, test[0]), mux

    # Functional leg: no test flop, mode flop or test port in its cone.
    _, leaves, _ = design.cone(design.pin_net(mux, legs["function"]))
    for leaf in leaves:
        state = design.leaf_state(leaf)
        if (state and is_test_flop(state[0])) or leaf in test_ports:
            return "functional leg of %s depends on %s" % (mux, state[0] if state else leaf), mux
    return None, mux


def forward_loads(design, net, through_inverters=True):
    """Loads of a net past buffers (and inverters, unless told not to)."""
    loads = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in design.loads.get(current, []):
            if instance is None:
                stack.append(pin)
                continue
            cell = design.cell_of(instance)
            passes = design.is_buffer(instance) and not cell["sequential"] and cell["evaluate"]
            if passes and (through_inverters or not is_inverter(design, instance)):
                output = next(iter(cell["outputs"]))
                stack.append(design.pin_net(instance, output))
            else:
                loads.append((instance, pin))
    return loads


def check_mode_loads(design, flop, selectors):
    """Problems of one mode flop: every load past buffers and inverters is a select pin of its own cells."""
    problems = []
    connections = design.instances[flop][1]
    cell = design.cell_of(flop)
    for pin in cell["outputs"]:
        for net in connections.get(pin, []):
            for instance, load_pin in forward_loads(design, net):
                load_cell = design.cell_of(instance)
                if instance in selectors and load_pin in selectors[instance]:
                    continue
                if load_cell["sequential"] and load_pin == SCAN_PIN:
                    continue
                if instance.startswith(SCAN_OUT_GATE):
                    continue
                problems.append("%s also reaches %s/%s" % (flop, instance, load_pin))
    return problems


def check_output(design, macro, net):
    """Problems of one macro output bit and the name of its capture flop."""
    loads = forward_loads(design, net, through_inverters=False)
    if len(loads) != 1:
        return "reaches %d loads past buffers" % len(loads), None
    flop, pin = loads[0]
    cell = design.cell_of(flop)
    if not cell["sequential"]:
        return "reaches %s (%s) past buffers, not a flop" % (flop, design.instances[flop][0]), None
    if pin != DATA_PIN:
        return "reaches pin %s of %s" % (pin, flop), None
    if not flop.startswith(bank_prefix(macro)):
        return "captured by %s outside its bank" % flop, None
    return None, flop


# PLACEMENT
def read_macro_pins(lef_paths):
    """Size and pin centres of each macro view."""
    macros = {}
    for path in lef_paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2))
                if rect:
                    x1, y1, x2, y2 = (float(value) for value in rect.groups())
                    pins[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            macros[macro.group(1)] = ((float(size.group(1)), float(size.group(2))), pins)
    return macros


def read_placement(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\b.*?;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    places = {}
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
    return places


def pin_position(macros, place, pin):
    master, x, y, orientation = place
    (width, height), pins = macros[master]
    pin_x, pin_y = pins[pin]
    if orientation == "N":
        return x + pin_x, y + pin_y
    if orientation == "FN":
        return x + width - pin_x, y + pin_y
    if orientation == "S":
        return x + width - pin_x, y + height - pin_y
    if orientation == "FS":
        return x + pin_x, y + height - pin_y
    raise ValueError("orientation %s" % orientation)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", help="placed layout, for the distance of each test mux to its pin")
    parser.add_argument("--lef", nargs="*", default=[], help="macro views, with --def")
    parser.add_argument("--macros", type=int, default=16)
    parser.add_argument("--test-ports", nargs="*", default=["test_mode", "scan_en"])
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    describe_cells(cells)
    ports, instances, assigns = read_netlist(args.netlist)
    design = Design(instances, assigns, cells)
    if design.unknown:
        print("check_mbist: no Liberty view of %s" % " ".join(sorted(design.unknown)))
        print("FAIL")
        return 1

    places = macro_views = None
    if args.def_file:
        if not args.lef:
            print("check_mbist: --def needs the macro views (--lef)")
            print("FAIL")
            return 1
        places = read_placement(args.def_file)
        macro_views = read_macro_pins(args.lef)

    test_ports = set(args.test_ports)
    test_ports.update(port for port in ports if port.startswith("scan_in"))
    macros = sorted(name for name, (cell_type, _) in instances.items() if cell_type.startswith("fakeram"))
    failures = 0
    selectors = defaultdict(dict)
    used = defaultdict(list)
    farthest = 0.0
    for macro in macros:
        cell_type, connections = instances[macro]
        collar = bank_prefix(macro) + "u_collar."
        problems = []
        input_bits = 0
        worst = 0.0
        for pin in MACRO_INPUTS:
            nets = connections.get(pin, [])
            if not nets:
                problems.append("%s unconnected" % pin)
            for position, net in enumerate(nets):
                bit_pin = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - position)
                problem, mux = check_input(design, macro, net, test_ports)
                input_bits += 1
                if problem:
                    problems.append("%s: %s" % (bit_pin, problem))
                if mux:
                    used[mux].append("%s/%s" % (macro, bit_pin))
                    selectors[collar].setdefault(mux, set()).update(pin for pair in SELECT_PAIRS for pin in pair)
                    if places is not None:
                        if mux not in places or macro not in places:
                            problems.append("%s: %s is not placed" % (bit_pin, mux))
                            continue
                        pin_x, pin_y = pin_position(macro_views, places[macro], bit_pin)
                        distance = abs(places[mux][1] - pin_x) + abs(places[mux][2] - pin_y)
                        worst = max(worst, distance)
                        if distance > MAX_PIN_DISTANCE_UM:
                            problems.append("%s: %s lies %.1f um from the pin" % (bit_pin, mux, distance))
        farthest = max(farthest, worst)
        output_bits = 0
        capture = set()
        nets = connections.get(MACRO_OUTPUT, [])
        for position, net in enumerate(nets):
            problem, flop = check_output(design, macro, net)
            output_bits += 1
            if problem:
                problems.append("%s[%d]: %s" % (MACRO_OUTPUT, len(nets) - 1 - position, problem))
            else:
                capture.add(flop)
        status = "FAIL" if problems else "ok"
        place_text = ", farthest mux %.1f um" % worst if places is not None else ""
        print("%-4s %-48s %-16s inputs %3d through one mux each, outputs %3d to %3d capture flops%s"
              % (status, macro, cell_type, input_bits, output_bits, len(capture), place_text))
        for problem in problems[:4]:
            print("       %s" % problem)
        if len(problems) > 4:
            print("       and %d more" % (len(problems) - 4))
        failures += bool(problems)

    # A selection cell serves one pin, and each mode flop feeds only its own cells.
    for mux, pins in sorted(used.items()):
        if len(pins) > 1:
            print("FAIL %s selects for %d pins: %s" % (mux, len(pins), " ".join(pins[:4])))
            failures += 1
    collars = sorted(set(bank_prefix(macro) + "u_collar." for macro in macros))
    for collar in collars:
        flops = [name for name in instances if is_mode_flop(name, collar)]
        if len(flops) != 1:
            print("FAIL %s has %d mode flops" % (collar, len(flops)))
            failures += 1
            continue
        problems = check_mode_loads(design, flops[0], selectors[collar])
        print("%-4s %s drives %d selection cells and nothing else" % ("FAIL" if problems else "ok", flops[0], len(selectors[collar])))
        for problem in problems[:4]:
            print("       %s" % problem)
        failures += bool(problems)

    if len(macros) != args.macros:
        print("check_mbist: %d macros, expected %d" % (len(macros), args.macros))
        failures += 1
    if places is not None:
        print("farthest test mux from its pin: %.1f um (bound %.1f)" % (farthest, MAX_PIN_DISTANCE_UM))
    print("%s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
