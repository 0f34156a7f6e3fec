import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

CORNERS = {"slow": "SS", "fast": "FF"}
GROUPS = [
    ("pix_*", r"^pix_"),
    ("rgb_*", r"^rgb_"),
    ("reg_req, reg_we, reg_addr, reg_wdata", r"^reg_(req|we|addr|wdata)"),
    ("reg_ack, reg_rdata", r"^reg_(ack|rdata)"),
    ("reg_rst_n", r"^reg_rst_n$"),
    ("rst_n", r"^rst_n$"),
    ("test_mode, scan_en", r"^(test_mode|scan_en)$"),
    ("scan_in[10:0]", r"^scan_in\[([0-9]|10)\]$"),
    ("scan_in[11]", r"^scan_in\[11\]$"),
    ("scan_out[10:0]", r"^scan_out\[([0-9]|10)\]$"),
    ("scan_out[11]", r"^scan_out\[11\]$"),
    ("mbist_done, mbist_fail", r"^mbist_"),
]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return port


def number(text):
    return None if text == "-" else float(text)


def read_netlist(mode, corner):
    ports = {}
    worst = {}
    with open(os.path.join(args.dir, f"netlist_{mode}_{corner}.txt")) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["worst"]:
                worst[words[1]] = number(words[2])
            elif words[:1] == ["port"]:
                ports[words[1]] = (words[2], words[3], number(words[4]), number(words[5]))
    return ports, worst


def read_view(mode, corner):
    arcs = {}
    with open(os.path.join(args.dir, f"model_{mode}_{corner}.txt")) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["arc"]:
                port, side, clock, figure, value = words[1:6]
                arcs.setdefault(port, {}).setdefault(figure, []).append((clock, float(value)))
    return arcs


signoff = {}
if os.path.exists(args.signoff):
    with open(args.signoff) as report_file:
        signoff = json.load(report_file).get("figures", {})

faults = []
out = []


def worst_of(values, pick):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def show(value):
    return "-" if value is None else f"{value:.1f}"


# BLOCK SLACKS
# The read-back figures come from the netlist, the hand-off SPEF and the
# stand-alone SDC. The sign-off figures are those of its own run.
out.append("Block slack (ps): read-back, then sign-off")
out.append(f"{'mode':6} {'corner':6} {'setup':>9} {'hold':>9} {'sign-off setup':>15} {'sign-off hold':>14}")
views = {}
for mode in args.modes:
    for corner, tag in CORNERS.items():
        ports, worst = read_netlist(mode, corner)
        arcs = read_view(mode, corner)
        views[mode, corner] = (ports, arcs)
        setup = signoff.get(f"setup_slack_{mode}_{tag}_ns")
        hold = signoff.get(f"hold_slack_{mode}_{tag}_ns")
        out.append(f"{mode:6} {tag:6} {show(worst.get('setup')):>9} {show(worst.get('hold')):>9} "
                   f"{show(setup and setup * 1000):>15} {show(hold and hold * 1000):>14}")

        # A port is timed through the netlist exactly when the view has an
        # arc for it, on the same side.
        for port, (direction, state, setup_slack, hold_slack) in ports.items():
            figures = arcs.get(port, {})
            late = "setup" if direction == "in" else "out_max"
            early = "hold" if direction == "in" else "out_min"
            if (setup_slack is not None) != (late in figures):
                faults.append(f"{mode} {tag} {port}: netlist setup slack {show(setup_slack)}, view arc {late} {'present' if late in figures else 'missing'}")
            if (hold_slack is not None) != (early in figures):
                faults.append(f"{mode} {tag} {port}: netlist hold slack {show(hold_slack)}, view arc {early} {'present' if early in figures else 'missing'}")
        for port in arcs:
            if port not in ports:
                faults.append(f"{mode} {tag} {port}: arc in the view, no port in the netlist")
if not signoff:
    out.append(f"no sign-off report at {args.signoff}")

# PORT TIMING
# Inputs: the view's setup and hold at the pin against the clock edge at the
# clock pin (largest of the group). Outputs: the view's clock to output
# delay (largest and smallest). Port slack: worst of the group through the
# netlist, setup at SS and hold at FF.
for mode in args.modes:
    out.append("")
    out.append(f"Ports, {mode} (ps)")
    out.append(f"{'group':40} {'clock':8} {'SS setup/max':>12} {'SS hold/min':>12} {'FF setup/max':>12} {'FF hold/min':>12} {'SS slack':>9} {'FF hold slack':>13}")
    for group, pattern in GROUPS:
        slow_ports, slow_arcs = views[mode, "slow"]
        fast_ports, fast_arcs = views[mode, "fast"]
        members = [port for port in slow_ports if group_of(port) == group]
        if not members:
            continue
        states = sorted({slow_ports[port][1] for port in members})
        direction = slow_ports[members[0]][0]
        late, early = ("setup", "hold") if direction == "in" else ("out_max", "out_min")
        row = []
        clocks = set()
        for arcs in (slow_arcs, fast_arcs):
            late_values = [value for port in members for clock, value in arcs.get(port, {}).get(late, [])]
            early_values = [value for port in members for clock, value in arcs.get(port, {}).get(early, [])]
            clocks.update(clock for port in members for figure in arcs.get(port, {}).values() for clock, value in figure)
            row.append(worst_of(late_values, max))
            row.append(worst_of(early_values, max if direction == "in" else min))
        setup_slack = worst_of([slow_ports[port][2] for port in members], min)
        hold_slack = worst_of([fast_ports[port][3] for port in members], min)
        clock = ",".join(sorted(clocks)) or "/".join(states)
        out.append(f"{group:40} {clock:8} {show(row[0]):>12} {show(row[1]):>12} {show(row[2]):>12} {show(row[3]):>12} {show(setup_slack):>9} {show(hold_slack):>13}")

with open(args.out, "w") as table:
    print("\n".join(out), file=table)
    for fault in faults:
        print(f"fault {fault}", file=table)
print("\n".join(out))
for fault in faults:
    print(fault)
if faults:
    sys.exit(f"readback table: {len(faults)} ports where the netlist and the view disagree")
