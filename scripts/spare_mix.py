import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--settings", required=True)
options = parser.parse_args()

# PLANNED CLUSTER
# The flow's settings give each kind with its cell and count. The two drives
# of inverter and buffer count as one kind here.
# A settings file may source another, and the last setting stands.
def settings_text(path):
    return re.sub(r"^\s*source\s+(\S+)\s*$", lambda line: settings_text(line.group(1)), open(path).read(), flags=re.M)


matches = re.findall(r"set SPARE_CLUSTER \{(.*?)\}", settings_text(options.settings), re.S)
if not matches:
    raise SystemExit("no SPARE_CLUSTER in %s" % options.settings)
fields = matches[-1].split()
planned = collections.Counter()
for kind, cell, count in zip(fields[0::3], fields[1::3], fields[2::3]):
    planned[kind.split("_x")[0]] += int(count)
cluster_size = sum(planned.values())

# CONTROL LOGIC
# The control units' registers and the logic cones in front of them, back to
# the next register or port, and the test muxes of the macro collars.
CONTROL_UNITS = ("u_frame_ctrl.", "u_reg_block.", "u_mbist_ctrl.", "u_rst_sync.", "u_reg_rst_sync.")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

text = open(options.netlist).read()
instance_pattern = re.compile(r"^\s*(\w+?)_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
cells = []
driver = {}
for match in instance_pattern.finditer(text):
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
    cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = len(cells) - 1
if not cells:
    raise SystemExit("no cells read from %s" % options.netlist)

control = set()
nets = []
for index, (cell, name, pins) in enumerate(cells):
    if cell.startswith("DFF") and name.startswith(CONTROL_UNITS):
        control.add(index)
        nets.append(pins["D"])
    elif ".u_collar." in name and ".u_mux" in name:
        control.add(index)
while nets:
    index = driver.get(nets.pop())
    if index is None or index in control or cells[index][0].startswith(("DFF", "ICG")):
        continue
    control.add(index)
    nets.extend(net for pin, net in cells[index][2].items() if pin not in OUTPUT_PINS)

# SPARE KINDS
# Each cell counts as the spare kind of its family. A cell without an
# inverted output counts an inverter as well, since an ECO builds it from the
# inverting kind. Wider gates count as the two-input kind.
def spare_kinds(cell):
    if cell.startswith("INV"):
        return ["inv"]
    if cell.startswith("BUF"):
        return ["buf"]
    if cell.startswith("DFF"):
        return ["flop"]
    if cell.startswith("TIE"):
        return []
    if cell.startswith("NAND"):
        return ["nand2"]
    if cell.startswith("AND"):
        return ["nand2", "inv"]
    if cell.startswith("NOR"):
        return ["nor2"]
    if cell.startswith("OR"):
        return ["nor2", "inv"]
    if cell.startswith(("XOR", "XNOR")):
        return ["xor2"]
    if cell.startswith("FA"):
        return ["xor2", "aoi22"]
    if cell.startswith("MAJ"):
        return ["aoi22", "inv"]
    match = re.match(r"(AOI|AO|OAI|OA)(\d+)", cell)
    if match:
        family = "aoi" if match.group(1).startswith("AO") else "oai"
        size = "21" if match.group(2) in ("21", "211") else "22"
        return [family + size] + (["inv"] if match.group(1) in ("AO", "OA") else [])
    raise SystemExit("no spare kind for %s" % cell)

mix = collections.Counter()
for index in control:
    mix.update(spare_kinds(cells[index][0]))
total = sum(mix.values())
print("control logic: %d cells, %d flops, %d kind counts" % (len(control), mix["flop"], total))
for kind, count in mix.most_common():
    print("  %-6s %5d %5.1f%%" % (kind, count, 100.0 * count / total))

# CLUSTER
# One of each kind, and two drives of inverter and buffer, come first. The
# rest of the cluster goes to the kinds by their share, largest remainders
# first.
floor = {"inv": 2, "buf": 2, "nand2": 1, "nor2": 1, "aoi21": 1, "oai21": 1, "aoi22": 1, "oai22": 1, "xor2": 1, "flop": 1}
counts = dict(floor)
free = cluster_size - sum(floor.values())
if free < 0:
    raise SystemExit("a cluster of %d cells cannot hold one of each kind" % cluster_size)
wanted = {kind: cluster_size * mix[kind] / total for kind in floor}
extra = {kind: max(0.0, wanted[kind] - floor[kind]) for kind in floor}
scale = free / sum(extra.values()) if sum(extra.values()) else 0.0
shares = {kind: extra[kind] * scale for kind in floor}
for kind in floor:
    counts[kind] += int(shares[kind])
left = cluster_size - sum(counts.values())
for kind in sorted(floor, key=lambda kind: shares[kind] - int(shares[kind]), reverse=True)[:left]:
    counts[kind] += 1
print("cluster of %d, derived and planned:" % cluster_size)
for kind in floor:
    print("  %-6s %2d %2d  (share %.2f)" % (kind, counts[kind], planned[kind], wanted[kind]))
if dict(planned) != counts:
    raise SystemExit("the planned cluster differs from the derived one")
