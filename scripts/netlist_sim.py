import gzip
import random
import re

# LIBERTY
# Cell functions only: each output's function, and for a flop the state
# variables and next state. A pin with no function (a macro's, a clock
# gate's) is taken as a free input of the design.


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError("unbalanced function %s" % text)
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&", "^") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() == "^":
                take()
                node = ("xor", node, primary())
                continue
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def expression():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    node = expression()
    if position != len(tokens):
        raise ValueError("unparsed function %s" % text)
    return node


def node_inputs(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(node_inputs(child) for child in node[1:]))


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"outputs": {}, "inputs": set(), "state": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = parse_function(function.group(1)) if function else None
                elif direction and direction.group(1) == "input":
                    cell["inputs"].add(pin.group(1))
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if flop:
                flop_body = block_at(body, flop.end() - 1)
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body)
                cell["state"] = (flop.group(1), flop.group(2), parse_function(next_state.group(1)))
            if re.search(r"\b(latch|statetable)\s*\(", body):
                cell["opaque"] = True
            cells.setdefault(name, cell)
    return cells


def block_at(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty block")


# NETLIST
# A flat structural module as synthesis or the layout tool writes it.

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        with open(path) as netlist_file:
            text = netlist_file.read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        body = module.group(3)
        self.inputs, self.outputs = set(), set()
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.assigns = []
        for left, right in re.findall(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r"|1'b[01])\s*;", body, re.M):
            self.assigns.append((plain(left), plain(right)))
        self.instances = {}
        statement = re.compile(r"^\s*(\w+)\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in statement.findall(body):
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + NAME + r"|1'b[01])?\s*\)", connections):
                if net:
                    pins[pin] = plain(net)
            self.instances[plain(name)] = (master, pins)
        self.cells = cells
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            outputs = cell["outputs"] if cell else {}
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            self.driver[left] = ("=", right)
            self.loads.setdefault(right, []).append(("=", left))
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("PORT", port))

    def registers(self):
        return {name: master for name, (master, _) in self.instances.items()
                if self.cells.get(master, {}).get("state")}


def register_key(name):
    # Registers are matched by the RTL name, without the suffix that
    # synthesis gives the flop.
    return re.sub(r"\$_[A-Z0-9_]+_?$", "", name)


class Simulator:
    """Bit-parallel values of every net for one clock edge's worth of
    samples, from register states and inputs given by name."""

    def __init__(self, netlist, width):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.order = None

    def topological(self):
        netlist = self.netlist
        pending = {}
        ready = []
        for name, (master, pins) in netlist.instances.items():
            cell = netlist.cells.get(master)
            if not cell or cell.get("state") or cell.get("opaque"):
                continue
            if not any(function for function in cell["outputs"].values()):
                continue
            sources = {pins[pin] for pin in cell["inputs"] if pin in pins}
            count = sum(1 for net in sources if net in netlist.driver and self.is_combinational(netlist.driver[net][0]))
            pending[name] = [count, sources]
            if count == 0:
                ready.append(name)
        fanout = {}
        for name, (count, sources) in pending.items():
            for net in sources:
                fanout.setdefault(net, []).append(name)
        for left, right in netlist.assigns:
            fanout.setdefault(right, [])
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = netlist.instances[name]
            for pin in netlist.cells[master]["outputs"]:
                net = pins.get(pin)
                for load in fanout.get(net, []):
                    pending[load][0] -= 1
                    if pending[load][0] == 0:
                        ready.append(load)
        if len(order) != len(pending):
            raise ValueError("combinational loop among %d cells" % (len(pending) - len(order)))
        self.order = order

    def is_combinational(self, name):
        if name == "=":
            return False
        master = self.netlist.instances[name][0]
        cell = self.netlist.cells.get(master)
        return bool(cell and not cell.get("state") and not cell.get("opaque")
                    and any(function for function in cell["outputs"].values()))

    def run(self, states, inputs, free):
        """states: register key -> value of its state variable; inputs: port
        -> value; free: (instance, pin) -> value for outputs without a
        function. Returns the net values and each register's next state."""
        netlist = self.netlist
        mask = self.mask
        values = {}
        for port in netlist.inputs:
            values[port] = inputs[port]
        for name, (master, pins) in netlist.instances.items():
            cell = netlist.cells.get(master)
            if not cell:
                continue
            if cell.get("state"):
                state, complement, _ = cell["state"]
                value = states[register_key(name)]
                local = {state: value, complement: mask ^ value}
                for pin, function in cell["outputs"].items():
                    if pin in pins and function is not None:
                        values[pins[pin]] = evaluate(function, local, mask)
            else:
                for pin, function in cell["outputs"].items():
                    if pin in pins and (function is None or cell.get("opaque")):
                        values[pins[pin]] = free((name, pin))
                    elif pin in pins and not node_inputs(function):
                        values[pins[pin]] = evaluate(function, {}, mask)
        if self.order is None:
            self.topological()
        self.propagate(values, self.order)
        return values

    def propagate(self, values, order):
        netlist = self.netlist
        mask = self.mask
        for left, right in netlist.assigns:
            if right.startswith("1'b"):
                values[left] = mask if right.endswith("1") else 0
        changed = True
        while changed:
            changed = False
            for left, right in netlist.assigns:
                if right in values and values.get(left) != values[right]:
                    values[left] = values[right]
                    changed = True
            if not changed:
                break
            # Assigns are rare and feed no gate in these netlists.
            break
        for name in order:
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            local = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                if pin in pins and function is not None:
                    values[pins[pin]] = evaluate(function, local, mask)

    def next_states(self, values):
        netlist = self.netlist
        result = {}
        for name, (master, pins) in netlist.instances.items():
            cell = netlist.cells.get(master)
            if cell and cell.get("state"):
                local = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
                result[register_key(name)] = evaluate(cell["state"][2], local, self.mask)
        return result


class Stimulus:
    """Random values by name, the same for every netlist that asks."""

    def __init__(self, width, seed, held=None):
        self.width = width
        self.random = random.Random(seed)
        self.values = {}
        self.held = held or {}

    def get(self, key):
        if key in self.held:
            return self.held[key]
        if key not in self.values:
            self.values[key] = self.random.getrandbits(self.width)
        return self.values[key]
