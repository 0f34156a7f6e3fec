import argparse
import re
import sys

from check_floorplan import read_spare_use

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--order", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--used-spares")
args = parser.parse_args()

COLUMNS = ["name", "cluster", "kind", "cell", "clock", "chain", "position", "x", "y", "orient", "tie_net"]
OUTPUT_PINS = {"Y", "QN", "L"}
SCAN_PINS = {"CLK", "SE", "SI"}

faults = []

# MAP
# The map of an ECO level ends with a use column, "-" for a free spare.
rows = {}
with open(args.map) as map_file:
    header = map_file.readline().split()
    with_use = header == COLUMNS + ["use"]
    columns = COLUMNS + ["use"] if with_use else COLUMNS
    if header != columns:
        faults.append(f"map header {' '.join(header)}, expected {' '.join(COLUMNS)} with or without use")
    for number, line in enumerate(map_file, start=2):
        words = line.split()
        if not words:
            continue
        if len(words) != len(columns):
            faults.append(f"map line {number}: {len(words)} columns, expected {len(columns)}")
            continue
        row = dict(zip(columns, words))
        row.setdefault("use", "-")
        if row["name"] in rows:
            faults.append(f"map line {number}: {row['name']} listed twice")
        rows[row["name"]] = row

# NETLIST
# Spare instances with their cell and the net on each pin. A gate's output
# is open, so it has no connection in the netlist.
with open(args.netlist) as netlist_file:
    netlist = netlist_file.read()
instances = {}
for cell, name, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?(spare_\S*?)\s*\((.*?)\);", netlist, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    instances[name] = (cell, pins)
del netlist

# SCAN ORDER
places = {}
with open(args.order) as order_file:
    order_file.readline()
    for line in order_file:
        words = line.split()
        if len(words) == 4 and words[3].startswith("spare_"):
            places[words[3]] = (words[0], words[1])

# MAP AGAINST NETLIST
for name in sorted(set(instances) - set(rows)):
    faults.append(f"{name}: in the netlist, not in the map")
for name in sorted(set(rows) - set(instances)):
    faults.append(f"{name}: in the map, not in the netlist")

for name in sorted(set(rows) & set(instances)):
    row = rows[name]
    used = row["use"] != "-"
    cell, pins = instances[name]
    if cell != row["cell"]:
        faults.append(f"{name}: cell {row['cell']} in the map, {cell} in the netlist")
    expected = f"spare_{row['cluster']}_tie_lo" if row["kind"] == "tie_lo" else rf"spare_{row['cluster']}_{row['kind']}_\d+"
    if not re.fullmatch(expected, name):
        faults.append(f"{name}: not named for cluster {row['cluster']} and kind {row['kind']}")
    if used:
        inputs = sorted(pin for pin in pins if pin not in OUTPUT_PINS | SCAN_PINS)
        if row["kind"] == "tie_lo":
            faults.append(f"{name}: a tie cell with use {row['use']} in the map")
        elif not any(pins[pin] not in ("", row["tie_net"]) for pin in inputs):
            faults.append(f"{name}: listed as used but not connected, {' '.join(inputs) or 'no input'} on the tie net {row['tie_net']}")
    elif row["tie_net"] not in pins.values():
        faults.append(f"{name}: not connected to its tie net {row['tie_net']}")
    tie = instances.get(f"spare_{row['cluster']}_tie_lo")
    driven = set(tie[1].values()) if tie else set()
    if driven != {row["tie_net"]}:
        faults.append(f"{name}: tie net {row['tie_net']} in the map, the tie cell of {row['cluster']} drives {' '.join(sorted(driven)) or 'nothing'}")

    flop = "CLK" in pins
    if flop != (row["clock"] != "-"):
        faults.append(f"{name}: clock {row['clock']} in the map, {'a' if flop else 'no'} clock pin in the netlist")
    if not flop:
        others = sorted(pin for pin, net in pins.items() if net != row["tie_net"])
        if others and not used:
            faults.append(f"{name}: pins {' '.join(others)} not on the tie net {row['tie_net']}")
        if (row["chain"], row["position"]) != ("-", "-"):
            faults.append(f"{name}: a gate with chain {row['chain']} position {row['position']} in the map")

# MAP AGAINST SCAN ORDER
flops = [name for name, row in rows.items() if row["clock"] != "-"]
for name in sorted(flops):
    row = rows[name]
    if name not in places:
        faults.append(f"{name}: spare flop missing from the scan order")
    elif places[name] != (row["chain"], row["position"]):
        chain, position = places[name]
        faults.append(f"{name}: chain {row['chain']} position {row['position']} in the map, chain {chain} position {position} in the scan order")
for name in sorted(set(places) - set(flops)):
    faults.append(f"{name}: in the scan order, not a spare flop of the map")

# MAP AGAINST SPARE USE LOG
if args.used_spares:
    listed, problems = read_spare_use(args.used_spares)
    faults.extend(problems)
    if not with_use:
        faults.append(f"{args.map} has no use column for {args.used_spares}")
    for name, entry in sorted(listed.items()):
        row = rows.get(name)
        if row is None:
            faults.append(f"{name}: in {args.used_spares}, not a spare of the map")
        elif [row[key] for key in ("cluster", "kind", "cell", "use")] != [entry[key] for key in ("cluster", "kind", "cell", "use")]:
            faults.append(f"{name}: {row['cluster']} {row['kind']} {row['cell']} use {row['use']} in the map, "
                          f"{entry['cluster']} {entry['kind']} {entry['cell']} use {entry['use']} in {args.used_spares}")
    for name in sorted(name for name, row in rows.items() if row["use"] != "-" and name not in listed):
        faults.append(f"{name}: in use in the map, not in {args.used_spares}")

# COUNTS BY KIND
# In the order of the map, which lists each cluster's tie cell first.
counts = {}
in_use = {}
for row in rows.values():
    counts[row["kind"]] = counts.get(row["kind"], 0) + 1
    in_use[row["kind"]] = in_use.get(row["kind"], 0) + (row["use"] != "-")
clusters = {row["cluster"] for row in rows.values()}

with open(args.report, "w") as report:
    for kind, count in counts.items():
        if with_use:
            print(f"kind {kind} {count} used {in_use[kind]} free {count - in_use[kind]}", file=report)
        else:
            print(f"kind {kind} {count}", file=report)
    for fault in faults:
        print(f"fault {fault}", file=report)

for fault in faults:
    print(fault)
if faults:
    sys.exit(f"readback spares: {len(faults)} faults")
print(f"readback spares: {len(rows)} cells in {len(clusters)} clusters as in the netlist, {len(flops)} flops at their scan order places")
print("readback spares by kind: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
if with_use:
    kinds = [kind for kind in counts if kind != "tie_lo"]
    print(f"readback spares in use: {sum(in_use[kind] for kind in kinds)}, by kind " + ", ".join(f"{kind} {in_use[kind]}" for kind in kinds))
    print(f"readback spares free: {sum(counts[kind] - in_use[kind] for kind in kinds)}, by kind "
          + ", ".join(f"{kind} {counts[kind] - in_use[kind]}" for kind in kinds))
