#!/usr/bin/env python3
# Deliberate test bug: removes the spare clusters of the west strip (every
# spare west of the raw store's macros) from a placed DEF, for the fault run
# of the floorplan check's spare part. The scan chains are closed over the
# removed spare flops, so that only the spare part sees the change.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# COMPONENTS
components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
placed = re.compile(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
lines = components.group(2).splitlines(keepends=True)
raw_left = min(int(match.group(3)) for match in map(placed.match, lines) if match and match.group(1).startswith("u_raw_store."))
removed = set()
kept = []
for line in lines:
    match = placed.match(line)
    if match and match.group(1).startswith("spare_") and int(match.group(3)) < raw_left:
        removed.add(match.group(1))
    else:
        kept.append(line)
if not removed:
    sys.exit("no spare west of x = %d in %s" % (raw_left, source))
count = int(components.group(1)) - len(removed)
text = text[:components.start()] + "COMPONENTS %d ;\n" % count + "".join(kept) + text[components.end(2):]

# NETS
nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
statements = [statement for statement in re.split(r";[ \t]*\n", nets.group(2)) if statement.strip()]
order = []
connections = {}
rest = {}
original = {}
net_of_pin = {}
for statement in statements:
    words = statement.split()
    if any(word in ("ROUTED", "FIXED", "COVER") for word in words):
        sys.exit("%s is routed; give a placed DEF" % source)
    name = words[1]
    index = 2
    pins = []
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        net_of_pin[pins[-1]] = name
        index += 4
    order.append(name)
    connections[name] = pins
    rest[name] = words[index:]
    original[name] = statement

# The loads of a removed flop's output move to the net on its scan input.
changed = set()
for flop in sorted(removed):
    scan_in = net_of_pin.get((flop, "SI"))
    scan_out = net_of_pin.get((flop, "QN"))
    if scan_in is None or scan_out is None:
        continue
    for pin in connections.pop(scan_out):
        if pin != (flop, "QN"):
            connections[scan_in].append(pin)
            net_of_pin[pin] = scan_in
    changed.add(scan_in)
for name, pins in connections.items():
    left = [pin for pin in pins if pin[0] not in removed]
    if len(left) != len(pins):
        connections[name] = left
        changed.add(name)

body = []
for name in order:
    if name not in connections or (name in changed and not connections[name]):
        continue
    if name in changed:
        pins = " ".join("( %s %s )" % pin for pin in connections[name])
        body.append("    - %s %s %s ;\n" % (name, pins, " ".join(rest[name])))
    else:
        body.append(original[name] + ";\n")
text = text[:nets.start()] + "NETS %d ;\n" % len(body) + "".join(body) + text[nets.end(2):]

open(target, "w").write(text)
print("%d spares west of x = %d removed, %d components and %d nets left" % (len(removed), raw_left, count, len(body)))
