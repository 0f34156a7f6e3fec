#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
import zlib
from collections import defaultdict

MACRO_INPUTS = ("ce_in", "we_in", "addr_in", "wd_in")
MACRO_OUTPUT = "rd_out"
DATA_PIN = "D"
EXHAUSTIVE_LEAVES = 14
RANDOM_PATTERNS = 4096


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

    def simulate(self, cone, values, mask):
        net, leaves, order = cone
        values = dict(values)
        for current in order:
            instance, pin = self.driver[current]
            cell_type, connections = self.instances[instance]
            cell = self.cells[cell_type]
            inputs = {}
            for input_pin, nets in connections.items():
                if input_pin in cell["inputs"] and nets:
                    inputs[input_pin] = values[self.resolve(nets[0])]
            values[current] = cell["evaluate"][pin](inputs, mask)
        return values

    def is_buffer(self, instance):
        cell = self.cell_of(instance)
        connected = [pin for pin in self.instances[instance][1] if pin in cell["inputs"]]
        return len(connected) == 1 and len(cell["outputs"]) == 1


# PATTERNS
def patterns(leaves, seed):
    count = len(leaves)
    if count <= EXHAUSTIVE_LEAVES:
        width = 1 << count
        values = {}
        for bit, leaf in enumerate(leaves):
            word = 0
            for pattern in range(width):
                if pattern >> bit & 1:
                    word |= 1 << pattern
            values[leaf] = word
        return values, (1 << width) - 1
    generator = random.Random(seed)
    return {leaf: generator.getrandbits(RANDOM_PATTERNS) for leaf in leaves}, (1 << RANDOM_PATTERNS) - 1


def constant_values(leaves, mask):
    values = {}
    for leaf in leaves:
        if leaf == "const:1":
            values[leaf] = mask
        elif leaf.startswith("const:"):
            values[leaf] = 0
    return values


# CHECKS
def bank_prefix(macro):
    return macro.split(".u_ram_")[0] + "."


def is_test_flop(name):
    return ".u_collar." in name or name.startswith("u_mbist")


def check_input(design, macro, net, test_ports):
    """Problems of one macro input bit and the count of test cells on its functional leg."""
    cone = design.cone(net)
    out, leaves, order = cone
    collar = bank_prefix(macro) + "u_collar."
    modes = []
    test_leaves = []
    for leaf in leaves:
        state = design.leaf_state(leaf)
        name = state[0] if state else leaf
        if state and ".u_collar.mode_q" in name:
            modes.append((leaf, state))
        elif (state and is_test_flop(name)) or leaf in test_ports:
            test_leaves.append(leaf)
    if len(modes) != 1:
        return "%d mode selects in its cone" % len(modes), 0
    mode_net, (mode_flop, mode_inverted) = modes[0]
    if not mode_flop.startswith(collar):
        return "select %s is not this collar's" % mode_flop, 0

    values, mask = patterns(leaves, zlib.crc32(net.encode()))
    values.update(constant_values(leaves, mask))

    # BIST leg
    bist = dict(values)
    bist[mode_net] = 0 if mode_inverted else mask
    bist_out = design.simulate(cone, bist, mask)[out]
    source = None
    for leaf in test_leaves:
        state = design.leaf_state(leaf)
        if state and state[0].startswith(collar):
            expected = bist[leaf] ^ (mask if state[1] else 0)
            if bist_out == expected:
                source = state[0]
                break
    if source is None:
        return "BIST leg is not a collar flop", 0

    # Functional leg
    functional = dict(values)
    functional[mode_net] = mask if mode_inverted else 0
    functional_out = design.simulate(cone, functional, mask)[out]
    support = []
    for leaf in leaves:
        if leaf == mode_net or leaf.startswith("const:"):
            continue
        flipped = dict(functional)
        flipped[leaf] = functional[leaf] ^ mask
        if design.simulate(cone, flipped, mask)[out] != functional_out:
            support.append(leaf)
            if leaf in test_leaves:
                state = design.leaf_state(leaf)
                return "functional leg depends on %s" % (state[0] if state else leaf), 0

    # Cells that see the select on the functional leg. Synthesis merges the
    # test mux into the functional logic, so this count is reported, not bounded.
    sees_mode = {mode_net: True}
    sees_function = {leaf: leaf in support for leaf in leaves}
    levels = {leaf: 0 for leaf in leaves}
    for current in order:
        instance, pin = design.driver[current]
        inputs = [design.resolve(nets[0]) for input_pin, nets in design.instances[instance][1].items()
                  if input_pin in design.cell_of(instance)["inputs"] and nets]
        sees_mode[current] = any(sees_mode.get(item, False) for item in inputs)
        sees_function[current] = any(sees_function.get(item, False) for item in inputs)
        level = max([levels[item] for item in inputs if sees_function.get(item)] or [0])
        if sees_mode[current] and sees_function[current] and not design.is_buffer(instance):
            level += 1
        levels[current] = level
    return None, levels[out]


def forward_loads(design, net):
    """Loads of a net past buffers and inverters."""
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
            elif design.is_buffer(instance) and not design.cell_of(instance)["sequential"]:
                output = next(iter(design.cell_of(instance)["outputs"]))
                stack.append(design.pin_net(instance, output))
            else:
                loads.append((instance, pin))
    return loads


def check_output(design, macro, net):
    """Problems of one macro output bit and the name of its capture flop."""
    loads = forward_loads(design, net)
    flops = set()
    for instance, pin in loads:
        cell = design.cell_of(instance)
        if cell["sequential"]:
            if pin != DATA_PIN:
                return "feeds pin %s of %s" % (pin, instance), None
            flops.add(instance)
            continue
        if not cell["evaluate"]:
            return "feeds %s" % instance, None
        output = next(iter(cell["evaluate"]))
        targets = forward_loads(design, design.pin_net(instance, output))
        if not targets or any(not design.cell_of(item)["sequential"] or pin_name != DATA_PIN
                              for item, pin_name in targets):
            return "feeds logic %s" % instance, None
        flops.update(item for item, _ in targets)
    if len(flops) != 1:
        return "reaches %d flops" % len(flops), None
    flop = flops.pop()
    if not flop.startswith(bank_prefix(macro)):
        return "captured by %s outside its bank" % flop, None

    # Capture input: the read data, or the flop's own value held by an enable.
    cone = design.cone(design.pin_net(flop, DATA_PIN))
    out, leaves, order = cone
    own = [leaf for leaf in leaves if (design.leaf_state(leaf) or ("",))[0] == flop]
    read = [leaf for leaf in leaves if leaf == net]
    others = [leaf for leaf in leaves if leaf not in own and leaf not in read]
    if not read or len(own) > 1 or len(others) > (1 if own else 0):
        extra = others[-1] if others else net
        name = (design.leaf_state(extra) or (extra,))[0]
        return "capture input of %s also depends on %s" % (flop, name), None
    values, mask = patterns(leaves, 1)
    if not own:
        return (None, flop) if design.simulate(cone, values, mask)[out] == values[net] else ("capture input is not the read data", None)
    enable = others[0]
    inverted = design.leaf_state(own[0])[1]
    state = values[own[0]] ^ (mask if inverted else 0)
    results = []
    for level in (0, mask):
        trial = dict(values)
        trial[enable] = level
        results.append(design.simulate(cone, trial, mask)[out])
    if sorted(results) != sorted([values[net], state]) or results[0] == results[1]:
        return "capture input of %s is not an enable mux" % flop, None
    return None, flop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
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

    test_ports = set(args.test_ports)
    test_ports.update(port for port in ports if port.startswith("scan_in"))
    macros = sorted(name for name, (cell_type, _) in instances.items() if cell_type.startswith("fakeram"))
    failures = 0
    for macro in macros:
        cell_type, connections = instances[macro]
        problems = []
        input_bits = 0
        levels = 0
        for pin in MACRO_INPUTS:
            nets = connections.get(pin, [])
            if not nets:
                problems.append("%s unconnected" % pin)
            for position, net in enumerate(nets):
                bit_pin = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - position)
                problem, level = check_input(design, macro, net, test_ports)
                input_bits += 1
                levels = max(levels, level)
                if problem:
                    problems.append("%s: %s" % (bit_pin, problem))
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
        print("%-4s %-48s %-16s inputs %3d muxed (select in %d cells), outputs %3d to %3d capture flops"
              % (status, macro, cell_type, input_bits, levels, output_bits, len(capture)))
        for problem in problems[:4]:
            print("       %s" % problem)
        if len(problems) > 4:
            print("       and %d more" % (len(problems) - 4))
        failures += bool(problems)

    if len(macros) != args.macros:
        print("check_mbist: %d macros, expected %d" % (len(macros), args.macros))
        failures += 1
    print("%s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
