import argparse
import re
import sys

import numpy

from netlist_sim import Netlist, Simulator, Stimulus, evaluate, plain, read_liberty, register_key

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--base-synth", required=True)
parser.add_argument("--new-synth", required=True)
parser.add_argument("--layout", required=True, help="routed netlist of the base")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
parser.add_argument("--settings", required=True)
parser.add_argument("--unit", required=True, help="instance of the new unit in the new RTL")
parser.add_argument("--map", required=True, help="the new unit in generic gates")
parser.add_argument("--attach", action="append", default=[], help="PORT=REGISTER:PIN, a map input on an existing net")
parser.add_argument("--takes-loads", action="append", default=[], help="PORT=REGISTER:PIN, a map output that takes over a net's loads")
parser.add_argument("--net-prefix", required=True)
parser.add_argument("--samples", type=int, default=8192)
parser.add_argument("--edits", required=True)
parser.add_argument("--spares-log", required=True)
parser.add_argument("--nets-log", required=True)
args = parser.parse_args()

cells = read_liberty(args.liberty)
base_synth = Netlist(args.base_synth, cells)
new_synth = Netlist(args.new_synth, cells)
layout = Netlist(args.layout, cells)
width = args.samples
mask = (1 << width) - 1
held_inputs = {"p:scan_en": 0, "p:test_mode": 0}


def port_spec(text):
    port, target = text.split("=")
    register, pin = target.split(":")
    return port, register, pin


attach = [port_spec(text) for text in args.attach]
takes_loads = [port_spec(text) for text in args.takes_loads]


def instance_of(netlist, key):
    matches = [name for name in netlist.registers() if register_key(name) == key]
    if len(matches) != 1:
        sys.exit("eco: register %s matches %d flops" % (key, len(matches)))
    return matches[0]


def simulate(netlist, stimulus, state_of=lambda key: "r:" + key):
    simulator = Simulator(netlist, width)
    states = {register_key(name): stimulus.get(state_of(register_key(name))) for name in netlist.registers()}
    inputs = {port: stimulus.get("p:" + port) for port in netlist.inputs}
    values = simulator.run(states, inputs, lambda item: stimulus.get("f:%s:%s" % item))
    return simulator, values, simulator.next_states(values)


# SPARES
# Kinds and cells from the settings, places from the DEF.
settings = open(args.settings).read()
plan = re.search(r"set SPARE_CLUSTER \{(.*?)\}", settings, re.S).group(1).split()
kind_of_master = {master: kind for kind, master, count in zip(plan[0::3], plan[1::3], plan[2::3])}
places = {}
with open(args.def_file) as def_file:
    text = def_file.read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
    places[name.replace("\\", "")] = (int(x) / 1000.0, int(y) / 1000.0)
free_spares = {}
for name, (master, pins) in layout.instances.items():
    match = re.fullmatch(r"(spare_c\d+)_(\w+)_\d+", name)
    if match and master in kind_of_master and kind_of_master[master] == match.group(2):
        free_spares[name] = master
for name, master in free_spares.items():
    if name not in places:
        sys.exit("eco: spare %s has no place in the DEF" % name)

# CHANGED CONES
# The new RTL is compared with the base register by register, both
# synthesized by the same script. The map's outputs take the place of the
# registers that they take loads from, so a register that only sees the new
# unit through them is unchanged.
unit_registers = sorted(register_key(name) for name in new_synth.registers() if register_key(name).startswith(args.unit + "."))
map_netlist_text = open(args.map).read()
map_flops = re.findall(r"^\s*FLOP\s+(\\\S+|\w+)\s*\(", map_netlist_text, re.M)
map_register = {plain(flop): args.unit + "." + plain(flop) for flop in map_flops}
if sorted(map_register.values()) != unit_registers:
    sys.exit("eco: the map's flops %s are not the new unit's registers %s" % (sorted(map_register.values()), unit_registers))

takeover_state = {}
for port, register, pin in takes_loads:
    # The held output is the complement of its flop's state, as the base
    # register's output is of its own.
    driver = re.search(r"BUF4\s+\w+\s*\(\s*\.A\((\w+)\)\s*,\s*\.Y\(" + port + r"\)", map_netlist_text)
    source = re.search(r"FLOP\s+(\\\S+|\w+)\s*\([^;]*\.QN\(" + driver.group(1) + r"\)", map_netlist_text)
    takeover_state[register] = map_register[plain(source.group(1))]

stimulus = Stimulus(width, 1, held_inputs)


def with_takeover(key):
    return "r:" + takeover_state.get(key, key)


_, _, base_next = simulate(base_synth, stimulus, with_takeover)
_, new_values, new_next = simulate(new_synth, stimulus)
common = sorted(set(base_next) & set(new_next))
changed = [key for key in common if base_next[key] != new_next[key]]
added = sorted(set(new_next) - set(base_next))
removed = sorted(set(base_next) - set(new_next))
print("eco: %d registers in both syntheses, %d changed, %d new, %d removed" % (len(common), len(changed), len(added), len(removed)))
for key in changed:
    print("eco: changed register %s" % key)
for key in added:
    print("eco: new register %s" % key)
if removed:
    sys.exit("eco: registers removed, which a metal-only change cannot do: %s" % " ".join(removed))
if sorted(added) != unit_registers:
    sys.exit("eco: new registers outside %s" % args.unit)


# EDITS
# Held in memory on the layout netlist, then checked by simulation and
# written for the layout tool.
class Edits:
    def __init__(self):
        self.lines = []
        self.nets = {}
        self.spares = []
        self.count = 0

    def new_net(self, hint):
        self.count += 1
        name = "%s_%s" % (args.net_prefix, re.sub(r"\W", "_", hint))
        while name in layout.driver or name in layout.loads or name in self.nets:
            name += "_"
        self.lines.append("eco_net {%s}" % name)
        self.nets[name] = "new"
        return name

    def connect(self, instance, pin, net):
        master, pins = layout.instances[instance]
        old = pins.get(pin)
        if old is not None:
            self.lines.append("eco_disconnect {%s} %s" % (instance, pin))
            self.nets.setdefault(old, "changed")
        pins[pin] = net
        self.lines.append("eco_connect {%s} %s {%s}" % (instance, pin, net))
        self.nets.setdefault(net, "changed")

    def disconnect(self, instance, pin):
        master, pins = layout.instances[instance]
        old = pins.pop(pin)
        self.lines.append("eco_disconnect {%s} %s" % (instance, pin))
        self.nets.setdefault(old, "changed")


edits = Edits()

# Realizations of the generic gates on spare cells: the cell, and for each of
# its input pins the generic pin that it takes.
REALIZE = {
    "FLOP": [("SDFHx1_ASAP7_75t_L", {"D": "D"}, "QN", 0.0)],
    "XOR2": [("XOR2x2_ASAP7_75t_L", {"A": "A", "B": "B"}, "Y", 0.0)],
    "NOR2": [("NOR2x1_ASAP7_75t_L", {"A": "A", "B": "B"}, "Y", 0.0),
             ("AOI21x1_ASAP7_75t_L", {"A1": "A", "A2": "A", "B": "B"}, "Y", 3.0),
             ("AOI22x1_ASAP7_75t_L", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}, "Y", 3.0)],
    "NAND2": [("NAND2x1_ASAP7_75t_L", {"A": "A", "B": "B"}, "Y", 0.0),
              ("OAI21x1_ASAP7_75t_L", {"A1": "A", "A2": "A", "B": "B"}, "Y", 3.0),
              ("OAI22x1_ASAP7_75t_L", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}, "Y", 3.0)],
    "AOI21": [("AOI21x1_ASAP7_75t_L", {"A1": "A1", "A2": "A2", "B": "B"}, "Y", 0.0),
              ("AOI22x1_ASAP7_75t_L", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"}, "Y", 3.0)],
    "INV": [("INVx1_ASAP7_75t_L", {"A": "A"}, "Y", 0.0),
            ("INVx4_ASAP7_75t_L", {"A": "A"}, "Y", 1.0),
            ("NOR2x1_ASAP7_75t_L", {"A": "A", "B": "A"}, "Y", 3.0),
            ("NAND2x1_ASAP7_75t_L", {"A": "A", "B": "A"}, "Y", 3.0)],
    "BUF4": [("BUFx4_ASAP7_75t_L", {"A": "A"}, "Y", 0.0)],
}


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def take_spare(kind, near, use):
    """The free spare nearest to the point near that realizes kind, with a
    small penalty for a cell that takes the function by tying pins."""
    best = None
    for master, pin_map, output, penalty in REALIZE[kind]:
        for name, spare_master in free_spares.items():
            if spare_master != master:
                continue
            score = distance(places[name], near) + penalty
            if best is None or score < best[0]:
                best = (score, name, master, pin_map, output)
    if best is None:
        sys.exit("eco: no free spare for a %s" % kind)
    _, name, master, pin_map, output = best
    del free_spares[name]
    edits.spares.append((name, master, use))
    return name, pin_map, output


def centre(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# NEW UNIT
# Map instances are placed one at a time, each at the free spare nearest to
# what it connects to that is already placed, starting from the existing
# nets that the map attaches to.
map_instances = []
for kind, name, body in re.findall(r"^\s*(FLOP|XOR2|NOR2|NAND2|AOI21|INV|BUF4)\s+(\\\S+|\w+)\s*\((.*?)\);", map_netlist_text, re.M | re.S):
    map_instances.append((kind, plain(name), dict(re.findall(r"\.(\w+)\((\w+)\)", body))))
output_pins = {"FLOP": {"QN"}}
map_net_points = {}
map_net_layout = {}
moved_loads = {}
for port, register, pin in attach:
    instance = instance_of(layout, register)
    net = layout.instances[instance][1][pin]
    map_net_layout[port] = net
    map_net_points.setdefault(port, []).append(places[instance])
for port, register, pin in takes_loads:
    instance = instance_of(layout, register)
    net = layout.instances[instance][1][pin]
    moved_loads[port] = list(layout.loads.get(net, []))
    map_net_points.setdefault(port, []).extend(places[name] for name, _ in moved_loads[port])

placed = {}
remaining = list(map_instances)
while remaining:
    def known(item):
        kind, name, pins = item
        return [point for net in pins.values() for point in map_net_points.get(net, [])]
    # In the map's order, the first instance that connects to something
    # placed, so that the map decides what lies nearest the fixed nets.
    ready = [item for item in remaining if known(item)]
    if not ready:
        sys.exit("eco: map instances %s connect to nothing placed" % " ".join(item[1] for item in remaining))
    kind, name, pins = ready[0]
    remaining.remove(ready[0])
    points = known((kind, name, pins))
    use = map_register.get(name, "%s.%s" % (args.unit, name))
    spare, pin_map, output = take_spare(kind, centre(points), use)
    placed[name] = (kind, spare, pin_map, output)
    print("eco: %s %s on %s, %.1f um from its connections" % (kind, use, spare, distance(places[spare], centre(points))))
    for net in pins.values():
        map_net_points.setdefault(net, []).append(places[spare])

# Nets of the map: an attached port is the existing net, every other map net
# is new, named after the map's net.
for kind, name, pins in map_instances:
    for generic_pin, net in pins.items():
        if net not in map_net_layout:
            map_net_layout[net] = edits.new_net(net)
for kind, name, pins in map_instances:
    _, spare, pin_map, output = placed[name]
    if kind == "FLOP":
        # The flop's QN is already on its scan chain: the map's net is that
        # net, and its D leaves the tie net.
        chain_net = layout.instances[spare][1]["QN"]
        new = map_net_layout[pins["QN"]]
        if edits.nets.get(new) == "new":
            edits.lines.remove("eco_net {%s}" % new)
            del edits.nets[new]
        map_net_layout[pins["QN"]] = chain_net
for kind, name, pins in map_instances:
    _, spare, pin_map, output = placed[name]
    for cell_pin, generic_pin in pin_map.items():
        edits.connect(spare, cell_pin, map_net_layout[pins[generic_pin]])
    if kind != "FLOP":
        edits.connect(spare, output, map_net_layout[pins["Y"]])
# A scan chain that left the old register through the buffers of the net
# that the map takes over must still start at that register, so each scan
# input reached that way goes back onto the old net, through a spare
# inverter where the buffers inverted, and the scan order stays.
scan_paths = []
for port, register, pin in takes_loads:
    old_net = layout.instances[instance_of(layout, register)][1][pin]
    front = [(old_net, 0)]
    seen = set()
    while front:
        net, inversions = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, load_pin in layout.loads.get(net, []):
            if instance in ("PORT", "="):
                continue
            master, pins = layout.instances[instance]
            if load_pin == "SI":
                scan_paths.append((instance, old_net, inversions % 2))
            elif re.match(r"(INV|BUF|HB)", master) and "Y" in pins:
                front.append((pins["Y"], inversions + master.startswith("INV")))
for port, loads in moved_loads.items():
    for instance, pin in loads:
        edits.connect(instance, pin, map_net_layout[port])
for instance, old_net, inverted in scan_paths:
    if inverted:
        spare, pin_map, output = take_spare("INV", places[instance], "scan path into %s" % instance)
        net = edits.new_net("scan_%s" % instance)
        for cell_pin in pin_map:
            edits.connect(spare, cell_pin, old_net)
        edits.connect(spare, output, net)
    else:
        net = old_net
    print("eco: scan input of %s kept on the chain from %s%s" % (instance, old_net, ", inverted" if inverted else ""))
    edits.connect(instance, "SI", net)
layout.index()

register_of_spare = {placed[name][1]: map_register[name] for name in map_register}

# CHANGED REGISTERS
# Each is mended inside its own cone: a pin (or every private pin on one
# net) of a gate that feeds only this register is moved to an existing net,
# or to one spare gate of two existing nets, whichever comes first from the
# register's D pin outwards.
words = width // 64


def to_array(value):
    return numpy.frombuffer(value.to_bytes(words * 8, "little"), dtype=numpy.uint64)


def layout_state(key):
    return "r:" + takeover_state.get(key, key)


for key in changed:
    register = instance_of(layout, key)
    stimulus_now = Stimulus(width, 1, held_inputs)
    simulator, values, _ = simulate(layout, stimulus_now, lambda k: "r:" + register_of_spare.get(k, k))
    _, target_values, target_next = simulate(new_synth, stimulus_now)
    target = target_next[key]

    # Private cone, in the order of evaluation.
    d_net = layout.instances[register][1]["D"]
    private = []
    frontier = [d_net]
    private_set = set()
    while frontier:
        net = frontier.pop()
        driver = layout.driver.get(net)
        if not driver or driver[0] in ("=",) or not simulator.is_combinational(driver[0]):
            continue
        gate = driver[0]
        loads = layout.loads.get(net, [])
        if gate in private_set or not all(load == (register, "D") or load[0] in private_set for load in loads):
            continue
        private_set.add(gate)
        private.append(gate)
        master, pins = layout.instances[gate]
        frontier.extend(pins[pin] for pin in cells[master]["inputs"] if pin in pins)
    order = [gate for gate in simulator.order if gate in private_set]

    def next_with(site, forced):
        return next_with_values(values, site, forced)

    def next_with_values(base_values, site, forced):
        local = dict(base_values)
        override = {pin_ref: forced for pin_ref in site}
        for gate in order:
            master, pins = layout.instances[gate]
            cell = cells[master]
            inputs = {pin: override.get((gate, pin), local.get(pins.get(pin), 0)) for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                if pin in pins:
                    local[pins[pin]] = evaluate(function, inputs, mask)
        master, pins = layout.instances[register]
        inputs = {pin: override.get((register, pin), local.get(pins.get(pin), 0)) for pin in cells[master]["inputs"]}
        return evaluate(cells[master]["state"][2], inputs, mask)

    # Sources: nets of the register's cone, a few levels deep, then those of
    # the other changed registers' cones (a decode that the base needed only
    # for another bit), less those that the site feeds.
    cone = []
    seen = set()
    level = [d_net] + [layout.instances[instance_of(layout, other)][1]["D"] for other in changed if other != key]
    for depth in range(8):
        following = []
        for net in level:
            if net in seen or net not in values:
                continue
            seen.add(net)
            cone.append(net)
            driver = layout.driver.get(net)
            if driver and driver[0] != "=" and simulator.is_combinational(driver[0]):
                master, pins = layout.instances[driver[0]]
                following.extend(pins[pin] for pin in cells[master]["inputs"] if pin in pins)
        level = following
    sites = [[(register, "D")]]
    for gate in reversed(order):
        master, pins = layout.instances[gate]
        for pin in sorted(cells[master]["inputs"]):
            if pin not in pins:
                continue
            sites.append([(gate, pin)])
            shared = [(load, load_pin) for load, load_pin in layout.loads.get(pins[pin], []) if load in private_set]
            if len(shared) > 1 and sorted(shared) != [(gate, pin)]:
                sites.append(sorted(shared))
    # Checks of a candidate on other random states than those it was found
    # on, because a rare condition can fit by chance.
    trials = []
    for seed in (2, 3):
        trial_stimulus = Stimulus(width, seed, held_inputs)
        _, trial_values, _ = simulate(layout, trial_stimulus, lambda k: "r:" + register_of_spare.get(k, k))
        _, _, trial_next = simulate(new_synth, trial_stimulus)
        trials.append((trial_values, trial_next[key]))

    def holds(site, kind, inputs):
        for trial_values, trial_target in trials:
            first = trial_values[inputs[0]]
            second = trial_values[inputs[-1]]
            value = {"WIRE": first, "INV": mask ^ first, "NAND2": mask ^ (first & second),
                     "NOR2": mask ^ (first | second), "XOR2": first ^ second,
                     "AND2": first & second, "OR2": first | second, "XNOR2": mask ^ first ^ second,
                     "ANDN": first & (mask ^ second), "ORN": first | (mask ^ second)}[kind]
            if next_with_values(trial_values, site, value) != trial_target:
                return False
        return True

    def candidates(site, table, sources, fits):
        for index in numpy.nonzero(fits(table))[0]:
            yield "WIRE", [sources[index]]
        for index in numpy.nonzero(fits(~table))[0]:
            yield "INV", [sources[index]]
        for index, first in enumerate(table):
            rest = table[index + 1:]
            for kind, result in (("NAND2", ~(first & rest)), ("NOR2", ~(first | rest)), ("XOR2", first ^ rest)):
                for other in numpy.nonzero(fits(result))[0]:
                    yield kind, [sources[index], sources[index + 1 + other]]
        # Two spare gates: an inverter behind or ahead of one of them.
        for index, first in enumerate(table):
            rest = table[index + 1:]
            for kind, result, swap in (("AND2", first & rest, False), ("OR2", first | rest, False), ("XNOR2", ~(first ^ rest), False),
                                       ("ANDN", first & ~rest, False), ("ANDN", rest & ~first, True),
                                       ("ORN", first | ~rest, False), ("ORN", rest | ~first, True)):
                for other in numpy.nonzero(fits(result))[0]:
                    pair = [sources[index], sources[index + 1 + other]]
                    yield kind, pair[::-1] if swap else pair

    solution = None
    rejected = 0
    for site in sites:
        low, high = next_with(site, 0), next_with(site, mask)
        if (low ^ target) & (high ^ target):
            continue
        need_high = (high ^ target ^ mask) & (low ^ target)
        need_low = (low ^ target ^ mask) & (high ^ target)
        if not need_high and not need_low:
            continue
        downstream = set()
        for gate, pin in site:
            if gate in private_set:
                downstream.add(gate)
        grew = True
        while grew:
            grew = False
            for gate in order:
                master, pins = layout.instances[gate]
                if gate not in downstream and any(layout.driver.get(pins.get(pin), (None,))[0] in downstream for pin in cells[master]["inputs"]):
                    downstream.add(gate)
                    grew = True
        banned = {layout.instances[gate][1][pin] for gate in downstream for pin in cells[layout.instances[gate][0]]["outputs"] if pin in layout.instances[gate][1]}
        sources = [net for net in cone if net not in banned]
        table = numpy.stack([to_array(values[net]) for net in sources])
        high_words, low_words = to_array(need_high), to_array(need_low)

        def fits(rows):
            return ~((rows & low_words).any(axis=1) | (~rows & high_words).any(axis=1))

        for kind, inputs in candidates(site, table, sources, fits):
            if holds(site, kind, inputs):
                solution = (site, kind, inputs)
                break
            rejected += 1
        if solution:
            break
    if rejected:
        print("eco: %s: %d candidates fitted the search's states and failed on others" % (key, rejected))
    if not solution:
        sys.exit("eco: no patch of one spare gate found for %s" % key)
    site, kind, inputs = solution
    print("eco: %s mended at %s by %s of %s" % (key, " ".join("%s/%s" % pin_ref for pin_ref in site), kind, " ".join(inputs)))
    # The gates of each kind, as (gate, first input, second input) with "t"
    # for the first gate's output.
    GATES = {"INV": [("INV", 0, 0)], "NAND2": [("NAND2", 0, 1)], "NOR2": [("NOR2", 0, 1)], "XOR2": [("XOR2", 0, 1)],
             "AND2": [("NAND2", 0, 1), ("INV", "t", "t")], "OR2": [("NOR2", 0, 1), ("INV", "t", "t")],
             "XNOR2": [("XOR2", 0, 1), ("INV", "t", "t")], "ANDN": [("INV", 0, 0), ("NOR2", "t", 1)],
             "ORN": [("INV", 0, 0), ("NAND2", "t", 1)]}
    if kind == "WIRE":
        net = inputs[0]
    else:
        near = centre([places[gate] for gate, _ in site])
        net = None
        for step, (gate_kind, first_input, second_input) in enumerate(GATES[kind]):
            spare, pin_map, output = take_spare(gate_kind, near, key)
            print("eco: %s for %s on %s, %.1f um from the mended gate" % (gate_kind, key, spare, distance(places[spare], near)))
            generic = {"A": net if first_input == "t" else inputs[first_input],
                       "B": net if second_input == "t" else inputs[second_input]}
            net = edits.new_net("%s%d_%s" % (kind.lower(), step, key))
            for cell_pin, generic_pin in pin_map.items():
                edits.connect(spare, cell_pin, generic[generic_pin])
            edits.connect(spare, output, net)
    old_nets = {layout.instances[gate][1][pin] for gate, pin in site}
    for gate, pin in site:
        edits.connect(gate, pin, net)
    layout.index()

    # A gate whose output no longer has a load is left with its output open,
    # like a spare, and so on back through the cone.
    dead = list(old_nets)
    while dead:
        old = dead.pop()
        if layout.loads.get(old):
            continue
        driver = layout.driver.get(old)
        if not driver or driver[0] in ("=", "PORT"):
            continue
        gate, pin = driver
        edits.disconnect(gate, pin)
        edits.spares.append((gate, layout.instances[gate][0], "unloaded, output open"))
        master, pins = layout.instances[gate]
        layout.index()
        dead.extend(pins[input_pin] for input_pin in cells[master]["inputs"] if input_pin in pins)

# CHECK
# The edited layout netlist against the new synthesis, register by register
# and at the outputs, from fresh random states.
failures = 0
for seed in (4, 5):
    check = Stimulus(width, seed, held_inputs)
    _, layout_values, layout_next = simulate(layout, check, lambda k: "r:" + register_of_spare.get(k, k))
    _, synth_values, synth_next = simulate(new_synth, check)
    mapped = {register_of_spare.get(key, key): value for key, value in layout_next.items()}
    for key, value in synth_next.items():
        if mapped.get(key) != value:
            failures += 1
            if failures < 10:
                print("eco: CHECK FAIL register %s" % key)
    for port in new_synth.outputs:
        if layout_values.get(port) != synth_values.get(port):
            failures += 1
            print("eco: CHECK FAIL output %s" % port)
unused = [key for key in layout_next if key not in synth_next and not key.startswith("spare_")]
if unused:
    failures += 1
    print("eco: CHECK FAIL registers of the layout not in the new synthesis: %s" % " ".join(unused[:5]))
if failures:
    sys.exit("eco: the edited netlist differs from the new synthesis at %d points" % failures)
print("eco: edited layout netlist equals the new synthesis at %d registers and %d outputs over %d random states" % (len(synth_next), len(new_synth.outputs), 2 * width))

# OUTPUTS
with open(args.edits, "w") as edits_file:
    edits_file.write("# Written by scripts/eco_patch.py: connections of the metal-only change.\n")
    edits_file.write("\n".join(edits.lines) + "\n")
with open(args.spares_log, "w") as spares_file:
    spares_file.write("# Written by scripts/eco_patch.py: spares in use and cells left unloaded.\n")
    spares_file.write("%-22s %-7s %-8s %-20s %s\n" % ("name", "cluster", "kind", "cell", "use"))
    for name, master, use in edits.spares:
        match = re.fullmatch(r"(spare_c\d+)_(\w+)_\d+", name)
        if match:
            spares_file.write("%-22s %-7s %-8s %-20s %s\n" % (name, match.group(1)[6:], match.group(2), master, use))
    for name, master, use in edits.spares:
        if not name.startswith("spare_"):
            spares_file.write("# %s %s: %s\n" % (name, master, use))
with open(args.nets_log, "w") as nets_file:
    nets_file.write("# Written by scripts/eco_patch.py: nets that the change creates or connects.\n")
    for net, change in sorted(edits.nets.items()):
        nets_file.write("%-8s %s\n" % (change, net))
used = [name for name, _, _ in edits.spares if name.startswith("spare_")]
print("eco: %d spares in use, %d nets new or changed, %d edits" % (len(used), len(edits.nets), len(edits.lines)))
