import argparse
import gzip
import re
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--order", required=True)
parser.add_argument("--mbist", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

started = time.time()
faults = []

SCAN_DATA = "SI"
SCAN_ENABLE = "SE"
SHIFT_VALUES = {"test_mode": True, "scan_en": True}   # held through the whole shift
PORT = "port"
STAGE_LIMIT = 16


class Fault(Exception):
    pass


# LIBERTY FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Fault(f"function '{text}' not understood")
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
            return f"(not {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise Fault(f"function '{text}' has an open parenthesis")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "True" if token == "1" else "False"
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            result = f"values[{token!r}]"
        else:
            raise Fault(f"function '{text}' not understood at '{token}'")
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} != {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} and {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} or {both()})"
        return result

    try:
        expression = either()
    except IndexError:
        raise Fault(f"function '{text}' ends early")
    if position != len(tokens):
        raise Fault(f"function '{text}' not understood")
    names = sorted(set(re.findall(r"values\['([^']+)'\]", expression)))
    return eval(f"lambda values: bool({expression})"), names


# LIBERTY CELLS
# Only the statements that give pins, directions, functions and state are
# read. Each attribute belongs to the last group opened before it.
STATEMENT = re.compile(r"^[ \t]*(?:(cell|pin|bus|type|ff|latch|statetable|memory)[ \t]*\(([^)]*)\)"
                       r"|(direction|function|next_state|clocked_on|bus_type|bit_width|clock)[ \t]*:[ \t]*\"?([^\";\n]*)\"?[ \t]*;)", re.M)

cells = {}
bus_widths = {}
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty_file:
        text = liberty_file.read()
    cell = pin = state = bus_type = None
    for match in STATEMENT.finditer(text):
        group, name, attribute, value = match.groups()
        name = (name or "").strip().strip('"')
        value = (value or "").strip()
        if group == "cell":
            cell = None if name in cells else {"pins": {}, "state": None, "memory": False, "statetable": False}
            if cell is not None:
                cells[name] = cell
            pin = state = bus_type = None
        elif group == "type":
            bus_type = name
        elif cell is None:
            if attribute == "bit_width" and bus_type:
                bus_widths[bus_type] = int(value)
        elif group in ("pin", "bus"):
            pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "clock": False, "width": None})
        elif group in ("ff", "latch"):
            state = {"kind": group, "names": [word.strip() for word in name.split(",")], "next_state": None}
            cell["state"] = state
        elif group == "statetable":
            cell["statetable"] = True
        elif group == "memory":
            cell["memory"] = True
        elif attribute == "bus_type" and pin is not None:
            pin["width"] = bus_widths.get(value)
            if pin["width"] is None:
                faults.append(f"{path}: bus type {value} has no width")
        elif attribute in ("direction", "function") and pin is not None:
            pin[attribute] = value
        elif attribute == "clock" and pin is not None:
            pin["clock"] = value == "true"
        elif attribute in ("next_state", "clocked_on") and state is not None:
            state[attribute] = value
    del text

# Each cell is a macro, a flop, a latch, a clock gate or a gate whose every
# output has a function.
for name, cell in cells.items():
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    cell["inputs"] = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    cell["clocks"] = [pin for pin in cell["inputs"] if cell["pins"][pin]["clock"]]
    cell["functions"] = {}
    if cell["memory"]:
        cell["kind"] = "macro"
    elif cell["state"]:
        cell["kind"] = cell["state"]["kind"]
    elif cell["statetable"]:
        cell["kind"] = "clock_gate"
    elif outputs and all(cell["pins"][pin]["function"] for pin in outputs):
        cell["kind"] = "gate"
    else:
        cell["kind"] = "unknown"

# SCAN FLOP CELLS
# With the scan enable high the next state must follow SI alone, and each
# output's polarity against SI is what the chain counts.
scan_inversion = {}


def scan_polarity(name):
    if name in scan_inversion:
        return scan_inversion[name]
    cell = cells[name]
    state = cell["state"]
    if state["kind"] != "ff" or not state["next_state"]:
        raise Fault(f"{name}: scan cell without a flop next state")
    next_state, inputs = compile_function(state["next_state"])
    others = [pin for pin in inputs if pin not in (SCAN_DATA, SCAN_ENABLE)]
    polarity = {}
    for pin, (function, names) in cell["functions"].items():
        outputs = []
        for scan_in in (False, True):
            seen = set()
            for number in range(2 ** len(others)):
                values = {other: bool(number >> index & 1) for index, other in enumerate(others)}
                values.update({SCAN_DATA: scan_in, SCAN_ENABLE: True})
                stored = next_state(values)
                state_values = {state["names"][0]: stored}
                if len(state["names"]) > 1:
                    state_values[state["names"][1]] = not stored
                seen.add(function(state_values))
            if len(seen) != 1:
                raise Fault(f"{name}: {pin} does not follow {SCAN_DATA} alone with {SCAN_ENABLE} high")
            outputs.append(seen.pop())
        if outputs == [False, True]:
            polarity[pin] = 0
        elif outputs == [True, False]:
            polarity[pin] = 1
    scan_inversion[name] = polarity
    return polarity


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
with open(args.netlist) as netlist_file:
    tokens = [token for token in TOKEN.findall(netlist_file.read()) if not token.startswith(("//", "/*"))]
position = 0


def take(expected=None):
    global position
    if position >= len(tokens):
        raise Fault(f"{args.netlist}: ends early")
    token = tokens[position]
    position += 1
    if expected is not None and token != expected:
        raise Fault(f"{args.netlist}: '{expected}' expected, '{token}' found near token {position}")
    return token


def plain(name):
    return name[1:] if name.startswith("\\") else name


vectors = {}
ports = {}
instances = {}
constants = {}


def bit_range(first, second):
    step = -1 if first >= second else 1
    return list(range(first, second + step, step))


def expression():
    if tokens[position] == "{":
        take("{")
        bits = expression()
        while tokens[position] == ",":
            take(",")
            bits += expression()
        take("}")
        return bits
    token = take()
    constant = re.fullmatch(r"(\d+)'[bB]([01]+)", token)
    if constant:
        width = int(constant.group(1))
        bits = [f"{token}:{index}" for index in range(width)]
        for bit, digit in zip(bits, constant.group(2).rjust(width, "0")):
            constants[bit] = digit == "1"
        return bits
    if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", token):
        raise Fault(f"{args.netlist}: net expected, '{token}' found near token {position}")
    if tokens[position] == "[":
        take("[")
        first = int(take())
        second = first
        if tokens[position] == ":":
            take(":")
            second = int(take())
        take("]")
        return [f"{token}[{index}]" for index in bit_range(first, second)]
    if token in vectors:
        return [f"{token}[{index}]" for index in bit_range(*vectors[token])]
    return [token]


def declaration(kind):
    width = None
    if tokens[position] == "[":
        take("[")
        first = int(take())
        take(":")
        second = int(take())
        take("]")
        width = (first, second)
    while True:
        name = take()
        if width:
            vectors[name] = width
        if kind != "wire":
            for bit in ([f"{name}[{index}]" for index in bit_range(*width)] if width else [name]):
                ports[bit] = kind
        if take() == ";":
            break


try:
    take("module")
    take()
    take("(")
    while take() != ")":
        pass
    take(";")
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            declaration(token)
            continue
        if token in ("assign", "module", "reg", "supply0", "supply1"):
            raise Fault(f"{args.netlist}: '{token}' statement in a flat cell netlist")
        name = plain(take())
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = [] if tokens[position] == ")" else expression()
            take(")")
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        if name in instances:
            faults.append(f"instance {name} given twice")
        instances[name] = (token, pins)
    if position != len(tokens):
        faults.append(f"{args.netlist}: text after endmodule")
except (Fault, IndexError, ValueError) as error:
    sys.exit(f"readback maps: netlist not read: {error}")
del tokens

# CONNECTIONS
# Each net keeps its one driver, a cell output or an input port.
connection = {}
driver = {}
for bit, direction in ports.items():
    if direction == "input":
        driver[bit] = (PORT, bit)

for name, (cell_name, pins) in instances.items():
    cell = cells.get(cell_name)
    if cell is None:
        faults.append(f"{name}: cell {cell_name} in no library")
        continue
    nets = {}
    for pin, bits in pins.items():
        data = cell["pins"].get(pin)
        if data is None:
            faults.append(f"{name}: no pin {pin} on {cell_name}")
            continue
        if data["width"]:
            if len(bits) != data["width"]:
                faults.append(f"{name}: {len(bits)} nets on the {data['width']}-bit bus {pin}")
                continue
            names = [f"{pin}[{index}]" for index in range(data["width"] - 1, -1, -1)]
        elif len(bits) > 1:
            faults.append(f"{name}: {len(bits)} nets on pin {pin}")
            continue
        else:
            names = [pin] if bits else []
        for pin_name, net in zip(names, bits):
            nets[pin_name] = net
            if data["direction"] == "output":
                if net in driver:
                    faults.append(f"net {plain(net)} driven by {name}/{pin_name} and by {'/'.join(driver[net])}")
                driver[net] = (name, pin_name)
    connection[name] = nets


# Functions are compiled only for the cells that the netlist uses.
for cell_name in sorted({cell_name for cell_name, _ in instances.values() if cell_name in cells}):
    cell = cells[cell_name]
    if cell["kind"] not in ("gate", "ff", "latch"):
        continue
    try:
        for pin, data in cell["pins"].items():
            if data["direction"] == "output" and data["function"]:
                cell["functions"][pin] = compile_function(data["function"])
    except Fault as fault:
        faults.append(f"{cell_name}: {fault}")
        cell["kind"] = "unknown"


def kind_of(name):
    return cells[instances[name][0]]["kind"]


# HELD NETS
# A side input of a cell on a scan path must be held by test_mode, scan_en or
# a tie cell, through buffers and inverters only.
held_cache = {}


def held(net):
    if net in held_cache:
        return held_cache[net]
    held_cache[net] = None
    result = None
    if net in constants:
        result = ("constant", constants[net])
    elif net in driver:
        source = driver[net]
        if source[0] == PORT:
            if source[1] in SHIFT_VALUES:
                result = (source[1], SHIFT_VALUES[source[1]])
        elif kind_of(source[0]) == "gate":
            cell = cells[instances[source[0]][0]]
            function, names = cell["functions"][source[1]]
            if not names:
                result = ("tie", function({}))
            elif len(names) == 1:
                below = held(connection[source[0]].get(names[0], ""))
                if below:
                    result = (below[0], function({names[0]: below[1]}))
    held_cache[net] = result
    return result


# SCAN PATHS
# A scan path is followed back from a net to the flop output or the port that
# drives it. Each gate on the way must pass exactly one input that is not
# held, as a buffer or an inverter of it.
def trace_back(net):
    inversions = 0
    gates = 0
    while True:
        source = driver.get(net)
        if source is None:
            raise Fault(f"net {plain(net)} has no driver")
        if source[0] == PORT:
            return source, inversions, gates
        name, pin = source
        cell_name = instances[name][0]
        cell = cells[cell_name]
        if cell["kind"] == "ff" and SCAN_DATA in cell["inputs"]:
            return source, inversions, gates
        if cell["kind"] != "gate":
            raise Fault(f"{name} ({cell_name}, a {cell['kind']}) on the scan path at net {plain(net)}")
        function, names = cell["functions"][pin]
        values = {}
        passed = []
        for input_pin in names:
            hold = held(connection[name].get(input_pin, ""))
            if hold:
                values[input_pin] = hold[1]
            else:
                passed.append(input_pin)
        if len(passed) != 1:
            raise Fault(f"{name} ({cell_name}) on the scan path at net {plain(net)} has {len(passed)} inputs not held in shift")
        low = function({**values, passed[0]: False})
        high = function({**values, passed[0]: True})
        if low == high:
            raise Fault(f"{name} ({cell_name}) on the scan path at net {plain(net)} is constant in shift")
        inversions += low
        gates += 1
        net = connection[name][passed[0]]
        if gates > 1000:
            raise Fault(f"scan path through {name} does not end")


clock_cache = {}


def clock_port(net):
    path = []
    while net not in clock_cache:
        path.append(net)
        source = driver.get(net)
        if source is None:
            raise Fault(f"clock net {plain(net)} has no driver")
        if source[0] == PORT:
            clock_cache[net] = source[1]
            break
        name = source[0]
        cell = cells[instances[name][0]]
        if cell["clocks"]:
            net = connection[name].get(cell["clocks"][0], "")
        elif cell["kind"] == "gate" and len(cell["inputs"]) == 1:
            net = connection[name].get(cell["inputs"][0], "")
        else:
            raise Fault(f"clock net {plain(net)} driven by {name} ({instances[name][0]})")
        if len(path) > 1000:
            raise Fault(f"clock path of {plain(path[0])} does not end")
    for step in path:
        clock_cache[step] = clock_cache[net]
    return clock_cache[net]


scan_flops = sorted(name for name, (cell_name, pins) in instances.items()
                    if name in connection and cells[cell_name]["kind"] == "ff" and SCAN_DATA in cells[cell_name]["inputs"])
before = {}
for name in scan_flops:
    try:
        polarity = scan_polarity(instances[name][0])
        if not polarity:
            raise Fault(f"{instances[name][0]}: no output follows {SCAN_DATA}")
        enable = held(connection[name].get(SCAN_ENABLE, ""))
        if enable != ("scan_en", True):
            faults.append(f"{name}: {SCAN_ENABLE} is not scan_en through buffers ({enable})")
        before[name] = trace_back(connection[name].get(SCAN_DATA, ""))
    except Fault as fault:
        faults.append(f"{name}: {fault}")

# CHAINS
# Each chain is walked back from its scan_out port to a scan_in port. The
# complement of a flop is the parity of the inversions from scan_in to its SI.
chain_count = len([bit for bit in ports if bit.startswith("scan_in[")])
if chain_count != len([bit for bit in ports if bit.startswith("scan_out[")]):
    faults.append("scan_in and scan_out differ in width")
chains = {}
placed = {}
untraced = set()
for index in range(chain_count):
    try:
        source, inversions, gates = trace_back(f"scan_out[{index}]")
        flops = []
        segments = [inversions]
        path_gates = gates
        path_inversions = inversions
        while source[0] != PORT:
            name, pin = source
            if name in placed:
                raise Fault(f"{name} reached again after {len(flops)} flops")
            if name not in before:
                raise Fault(f"{name} has no traced scan input")
            polarity = scan_inversion[instances[name][0]]
            if pin not in polarity:
                raise Fault(f"{name}/{pin} does not follow {SCAN_DATA}")
            placed[name] = index
            flops.append((name, polarity[pin]))
            source, inversions, gates = before[name]
            segments.append(inversions)
            path_gates += gates
            path_inversions += inversions
        if source[1] != f"scan_in[{index}]":
            raise Fault(f"reaches {source[1]}, not scan_in[{index}]")
        if not flops:
            raise Fault("holds no flop")
    except Fault as fault:
        faults.append(f"chain {index}: {fault}")
        untraced.add(index)
        continue
    flops.reverse()
    segments.reverse()
    parity = segments[0]
    order = []
    for (name, flop_inversion), segment in zip(flops, segments[1:]):
        order.append((name, parity % 2 == 1))
        parity += flop_inversion + segment
    clocks = set()
    for name, _ in flops:
        try:
            clock_pins = cells[instances[name][0]]["clocks"]
            clocks.add(clock_port(connection[name].get(clock_pins[0], "") if clock_pins else ""))
        except Fault as fault:
            faults.append(f"chain {index}: {name}: {fault}")
    if len(clocks) > 1:
        faults.append(f"chain {index}: mixes clocks {' '.join(sorted(clocks))}")
    chains[index] = {"order": order, "inverts": parity % 2 == 1, "clock": " ".join(sorted(clocks)),
                     "gates": path_gates, "gate_inversions": path_inversions,
                     "flop_inversions": sum(flop_inversion for _, flop_inversion in flops)}

unplaced = [name for name in scan_flops if name not in placed]
for name in unplaced[:10]:
    faults.append(f"{name}: a scan flop on no chain")
if len(unplaced) > 10:
    faults.append(f"{len(unplaced) - 10} more scan flops on no chain")


# SCAN CHAIN MAP
def yes_no(flag):
    return "yes" if flag else "no"


with open(args.chains) as chains_file:
    header = chains_file.readline().split()
    if header[:6] != ["chain", "in", "out", "clock", "flops", "inverts"]:
        faults.append(f"{args.chains}: header {' '.join(header)}")
    listed = set()
    for number, line in enumerate(chains_file, start=2):
        words = line.split()
        if not words:
            continue
        if len(words) != 8 or not words[0].isdigit() or not words[4].isdigit():
            faults.append(f"{args.chains} line {number}: not understood")
            continue
        index = int(words[0])
        if index in listed:
            faults.append(f"{args.chains} line {number}: chain {index} listed twice")
        listed.add(index)
        chain = chains.get(index)
        if chain is None:
            if index not in untraced:
                faults.append(f"{args.chains} line {number}: chain {index} not in the netlist")
            continue
        found = [f"scan_in[{index}]", f"scan_out[{index}]", chain["clock"], str(len(chain["order"])),
                 yes_no(chain["inverts"]), chain["order"][0][0], chain["order"][-1][0]]
        for column, mapped, traced in zip(["in", "out", "clock", "flops", "inverts", "first flop", "last flop"], words[1:], found):
            if mapped != traced:
                faults.append(f"chain {index}: {column} {mapped} in the map, {traced} in the netlist")
    for index in sorted(set(range(chain_count)) - listed):
        faults.append(f"chain {index}: not in {args.chains}")

# SCAN ORDER
with open(args.order) as order_file:
    header = order_file.readline().split()
    if header != ["chain", "position", "complement", "flop"]:
        faults.append(f"{args.order}: header {' '.join(header)}")
    mapped = {}
    for number, line in enumerate(order_file, start=2):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or words[2] not in ("yes", "no"):
            faults.append(f"{args.order} line {number}: not understood")
            continue
        key = (int(words[0]), int(words[1]))
        if key in mapped:
            faults.append(f"{args.order} line {number}: chain {key[0]} position {key[1]} listed twice")
        mapped[key] = (words[3], words[2] == "yes")

# One inverter or one flop too many shifts every later position, so only
# the first differences of a chain are listed.
differences = {}
for index, chain in sorted(chains.items()):
    for position, (name, complement) in enumerate(chain["order"], start=1):
        entry = mapped.pop((index, position), None)
        if entry is None:
            differences.setdefault(index, []).append(f"{name} in the netlist, missing from the scan order")
        elif entry[0] != name:
            differences.setdefault(index, []).append(f"{entry[0]} in the scan order, {name} in the netlist")
        elif entry[1] != complement:
            differences.setdefault(index, []).append(f"complement {yes_no(entry[1])} in the scan order, {yes_no(complement)} in the netlist")
        else:
            continue
        differences[index][-1] = f"chain {index} position {position}: {differences[index][-1]}"
for (index, position), (name, complement) in sorted(mapped.items()):
    if index not in untraced:
        differences.setdefault(index, []).append(f"chain {index} position {position}: {name} in the scan order, not at that place in the netlist")
for index, lines in sorted(differences.items()):
    faults.extend(lines[:10])
    if len(lines) > 10:
        faults.append(f"chain {index}: {len(lines) - 10} more positions differ")

# REGISTER STAGES
# A cone is followed back through gates to its startpoints, and on from each
# register's data pins to the next stage. Clock, SI and SE pins are not
# followed, because the chains would join every register.
def register_stages(nets):
    seen_nets = set()
    seen_cells = set()
    front = list(nets)
    for stage in range(1, STAGE_LIMIT + 1):
        startpoints = set()
        while front:
            net = front.pop()
            if net in seen_nets or net in constants:
                continue
            seen_nets.add(net)
            source = driver.get(net)
            if source is None:
                raise Fault(f"net {plain(net)} has no driver")
            if source[0] == PORT:
                continue
            name = source[0]
            kind = kind_of(name)
            if kind == "gate":
                front.extend(connection[name].get(pin, "") for pin in cells[instances[name][0]]["inputs"])
            elif kind in ("ff", "latch", "clock_gate", "macro"):
                if name not in seen_cells:
                    seen_cells.add(name)
                    startpoints.add(name)
            else:
                raise Fault(f"{name} ({instances[name][0]}, a {kind}) in the cone")
        if not startpoints:
            return
        yield stage, startpoints
        for name in startpoints:
            cell = cells[instances[name][0]]
            if cell["kind"] != "macro":
                front.extend(connection[name].get(pin, "") for pin in cell["inputs"]
                             if pin not in cell["clocks"] and pin not in (SCAN_DATA, SCAN_ENABLE))


FAIL_FLAG = re.compile(r"(.+\.u_collar)\.fail_[^.]+$")
macros = sorted(name for name in connection if kind_of(name) == "macro")
fail_flags = sorted(name for name in connection if kind_of(name) in ("ff", "latch") and FAIL_FLAG.match(name))


def first_reached(nets, wanted):
    for stage, startpoints in register_stages(nets):
        found = sorted(startpoints & wanted)
        if found:
            return stage, found
    return None, []


def data_nets(name):
    cell = cells[instances[name][0]]
    return [connection[name].get(pin, "") for pin in cell["inputs"] if pin not in cell["clocks"] and pin not in (SCAN_DATA, SCAN_ENABLE)]


# MBIST STATUS MAP
# A status bit must reach exactly one collar fail flag at the first stage
# that reaches any, in the collar of the bank that holds the named macro, and
# the named macro must be the one macro that the flag itself reads first.
rows = {}
fail_stages = None
with open(args.mbist) as mbist_file:
    lines = mbist_file.read().splitlines()
register = re.fullmatch(r"register BIST_STATUS at 0x[0-9A-Fa-f]+, read on (\w+)", lines[0] if lines else "")
fail_line = re.fullmatch(r"fail pin (\w+), OR of every macro \((\d+) register stages\)", lines[1] if len(lines) > 1 else "")
if not register or not fail_line:
    faults.append(f"{args.mbist}: header lines not understood")
if len(lines) < 3 or lines[2].split() != ["bit", "store", "bank", "width", "master", "fail_pin", "instance"]:
    faults.append(f"{args.mbist}: column header not understood")
for number, line in enumerate(lines[3:], start=4):
    words = line.split()
    if not words:
        continue
    if len(words) != 7 or not words[0].isdigit() or not words[2].isdigit() or not words[3].isdigit():
        faults.append(f"{args.mbist} line {number}: not understood")
        continue
    bit = int(words[0])
    if bit in rows:
        faults.append(f"{args.mbist} line {number}: bit {bit} listed twice")
    rows[bit] = dict(zip(["store", "bank", "width", "master", "fail_pin", "instance"], words[1:]))

bus = register.group(1) if register else "reg_rdata"
fail_pin = fail_line.group(1) if fail_line else "mbist_fail"
traced = {}
for bit, row in sorted(rows.items()):
    name = row["instance"]
    if name not in macros:
        faults.append(f"bit {bit}: {name} is no macro of the netlist")
        continue
    problems = []
    try:
        flag_stage, flags = first_reached([f"{bus}[{bit}]"], set(fail_flags))
        if len(flags) != 1:
            raise Fault(f"{bus}[{bit}] reaches {len(flags)} collar fail flags at stage {flag_stage}: {' '.join(flags)}")
        collar = FAIL_FLAG.match(flags[0]).group(1)
        if collar != name.rsplit(".", 2)[0] + ".u_collar":
            raise Fault(f"{bus}[{bit}] reaches the fail flag {flags[0]}, not in the collar of {name}")
        _, own = first_reached(data_nets(flags[0]), set(macros))
        if own != [name]:
            raise Fault(f"{bus}[{bit}] reaches the fail flag {flags[0]}, which reads {' '.join(own) or 'no macro'}, not {name}")
        macro_stage, reached = first_reached([f"{bus}[{bit}]"], set(macros))
        if reached != [name] or macro_stage <= flag_stage:
            raise Fault(f"{bus}[{bit}] first reaches {' '.join(reached) or 'no macro'} at stage {macro_stage}, not {name}")
        traced[bit] = (flags[0], flag_stage, macro_stage)
    except Fault as fault:
        problems.append(str(fault))

    cell_name = instances[name][0]
    if row["master"] != cell_name:
        problems.append(f"master {row['master']} in the map, {cell_name} in the netlist")
    outputs = [data["width"] for data in cells[cell_name]["pins"].values() if data["direction"] == "output" and data["width"]]
    if [int(row["width"])] != outputs:
        problems.append(f"width {row['width']} in the map, read bus of {' '.join(map(str, outputs)) or 'no'} bits in the netlist")
    place = re.match(r"u_(raw|cd)_store\.g_bank\[(\d+)\]\.u_bank\.u_ram_(wide|narrow)\.u_macro$", name)
    if not place or (place.group(1), place.group(2)) != (row["store"], row["bank"]):
        problems.append(f"store {row['store']} bank {row['bank']} in the map, instance {name}")
    else:
        register_bit = 16 + 8 * (place.group(1) == "cd") + 2 * int(place.group(2)) + (place.group(3) == "narrow")
        if bit != register_bit:
            problems.append(f"{name} has bit {register_bit} in the register map")
    if row["fail_pin"] != fail_pin or ports.get(fail_pin) != "output":
        problems.append(f"fail pin {row['fail_pin']} is not the output {fail_pin}")
    faults.extend(f"bit {bit}: {problem}" for problem in problems)

if sorted(rows) != list(range(16, 16 + len(macros))):
    faults.append(f"map lists bits {' '.join(map(str, sorted(rows)))}, the register map has bits 16 to {15 + len(macros)}")
if sorted(row["instance"] for row in rows.values()) != macros:
    faults.append(f"map names {len(set(row['instance'] for row in rows.values()))} instances for {len(macros)} macros")
if len(set(flag for flag, _, _ in traced.values())) != len(traced):
    faults.append("two status bits reach the same fail flag")

try:
    flag_stage, flags = first_reached([fail_pin], set(fail_flags))
    if flags != fail_flags:
        faults.append(f"{fail_pin} reaches {len(flags)} of {len(fail_flags)} collar fail flags at stage {flag_stage}")
    fail_stages, reached = first_reached([fail_pin], set(macros))
    if reached != macros:
        faults.append(f"{fail_pin} reaches {len(reached)} of {len(macros)} macros at stage {fail_stages}")
    if fail_line and fail_stages != int(fail_line.group(2)):
        faults.append(f"{fail_pin}: {fail_line.group(2)} register stages in the map, {fail_stages} in the netlist")
except Fault as fault:
    faults.append(f"{fail_pin}: {fault}")

# REPORT
for fault in faults:
    print(fault)
seconds = time.time() - started
if faults:
    sys.exit(f"readback maps: {len(faults)} faults ({seconds:.0f} s)")

with open(args.report, "w") as report:
    print("chain in           out           clock    flops inverts complemented path_gates inverting flop_inversions", file=report)
    for index, chain in sorted(chains.items()):
        complemented = sum(complement for _, complement in chain["order"])
        print(f"{index:<5} {'scan_in[%d]' % index:<12} {'scan_out[%d]' % index:<13} {chain['clock']:<8} "
              f"{len(chain['order']):5} {yes_no(chain['inverts']):<7} {complemented:12} {chain['gates']:10} "
              f"{chain['gate_inversions']:9} {chain['flop_inversions']}", file=report)
    print(f"bit  stage_flag stage_macro fail_flag", file=report)
    for bit, (flag, flag_stage, macro_stage) in sorted(traced.items()):
        print(f"{bit:<4} {flag_stage:10} {macro_stage:11} {flag}", file=report)
    print(f"{fail_pin} {len(fail_flags)} fail flags, {len(macros)} macros at stage {fail_stages}", file=report)

flop_total = sum(len(chain["order"]) for chain in chains.values())
print(f"readback maps: {len(chains)} chains, {flop_total} flops from scan_in to scan_out in the order, complement and "
      f"inversion of the maps ({seconds:.0f} s)")
print("readback maps by chain: " + ", ".join(f"{index} {len(chain['order'])} {'inverts' if chain['inverts'] else 'no'}"
                                         for index, chain in sorted(chains.items())))
stages = sorted({(flag_stage, macro_stage) for _, flag_stage, macro_stage in traced.values()})
print(f"readback maps mbist: {len(traced)} status bits each reach one collar fail flag and its named macro "
      f"(stages {' '.join(f'{flag}/{macro}' for flag, macro in stages)}), {fail_pin} all {len(macros)} macros through {fail_stages} stages")
