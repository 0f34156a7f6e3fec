"""Before-and-after table of a base level and its ECO level, from their
sign-off reports (report.json), the ECO stage's logs, the reset path reports
and the layer comparison, as reStructuredText for a run record."""
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="build folder of the base level")
parser.add_argument("--eco", required=True, help="build folder of the ECO level")
parser.add_argument("--base-name", required=True)
parser.add_argument("--eco-name", required=True)
parser.add_argument("--layers", required=True, help="output of scripts/gds_layers.py")
args = parser.parse_args()


def report(folder, name):
    with open("%s/signoff/%s/report.json" % (folder, name)) as report_file:
        return json.load(report_file)


def first_line(path):
    with open(path) as text:
        return text.readline().strip()


base = report(args.base, args.base_name)
eco = report(args.eco, args.eco_name)
rows = []


def ps(value):
    return "%+.1f" % (value * 1000.0)


for mode in ("func", "mbist", "shift"):
    for corner in ("SS", "TT", "FF"):
        for kind in ("setup", "hold"):
            key = "%s_slack_%s_%s_ns" % (kind, mode, corner)
            rows.append(("%s %s %s (ps)" % (kind, mode, corner), ps(base["figures"][key]), ps(eco["figures"][key])))

reset = []
for folder in (args.base, args.eco):
    match = re.search(r"reset_paths (\S+) endpoints (\d+) worst_setup_slack_ps (\S+)", first_line("%s/flow/reset_paths.txt" % folder))
    reset.append(match.groups())
rows.append(("reset paths, worst setup SS (ps)", "%+.1f (%s, %s endpoints)" % (float(reset[0][2]), reset[0][0], reset[0][1]),
             "%+.1f (%s, %s endpoints)" % (float(reset[1][2]), reset[1][0], reset[1][1])))

def item(data, name):
    for entry in data["checks"]["slack"]["items"]:
        if entry["name"] == name:
            return entry["text"].replace(" (at least 0)", "")
    return "not found"


for name, label in (("setup/func/SS", "worst setup path, func SS"), ("hold/func/FF", "worst hold path, func FF"),
                    ("output_setup/func/SS", "ports, worst output setup, SS"), ("output_hold/func/FF", "ports, worst output hold, FF")):
    rows.append((label, item(base, name), item(eco, name)))
for mode in ("func", "mbist"):
    lines = [first_line("%s/flow/macro_paths_%s.txt" % (folder, mode)) for folder in (args.base, args.eco)]
    rows.append(("macro paths, %s SS (ps)" % mode, " ".join(lines[0].split()[1:]), " ".join(lines[1].split()[1:])))

for key, label in (("clock_skew_ns", "clock skew (ps)"), ("port_skew_ns", "port skew (ps)")):
    rows.append((label, "%.1f" % (base["figures"][key] * 1000), "%.1f" % (eco["figures"][key] * 1000)))
for key, label, form in (("wire_length_um", "wire length (um)", "{:,.0f}"), ("vias", "vias", "{:,}"),
                         ("drc_violations", "DRC violations", "{}"), ("router_violations", "router violations", "{}"),
                         ("power_mw", "power (mW)", "{:.2f}"), ("ir_drop_pct", "IR drop, worst rail (%)", "{:.3f}"),
                         ("placed_cells", "placed cells", "{:,}"), ("utilisation_pct", "utilization (%)", "{:.2f}")):
    rows.append((label, form.format(base["figures"][key]), form.format(eco["figures"][key])))
for key in ("cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"):
    rows.append(("frozen: %s" % key, "-", str(eco["figures"][key])))

# Spares by kind, from the spare-use log.
used = {}
with open("%s/flow/eco_spares.txt" % args.eco) as spares:
    for line in spares:
        words = line.split()
        if words and not line.startswith("#") and words[0] != "name":
            used[words[2]] = used.get(words[2], 0) + 1
rows.append(("spares used", "0", "%d (%s)" % (sum(used.values()), ", ".join("%s %d" % pair for pair in sorted(used.items())))))
free = []
for folder in (args.base, args.eco):
    with open("%s/handoff/spare_cells.txt" % folder) as spare_map:
        header = spare_map.readline().split()
        spares = [dict(zip(header, line.split())) for line in spare_map if line.strip()]
    free.append(str(sum(1 for spare in spares if spare["kind"] != "tie_lo" and spare.get("use", "-") == "-")))
rows.append(("spares free (hand-off map, tie cells not counted)", free[0], free[1]))
with open(args.layers) as layers:
    summary = [line.strip() for line in layers if line.startswith("gds_layers:")]
rows.append(("GDS layers that differ", "-", summary[0].split(": ", 1)[1] if summary else "not compared"))

verdicts = (base["verdict"], eco["verdict"])
rows.append(("sign-off verdict", verdicts[0], verdicts[1]))

width = [max(len(row[column]) for row in rows + [("figure", args.base_name, args.eco_name)]) for column in range(3)]
rule = " ".join("=" * size for size in width)
print(".. Written by scripts/eco_compare.py from the sign-off reports and the ECO logs.")
print()
print(rule)
print(" ".join(text.ljust(size) for text, size in zip(("figure", args.base_name, args.eco_name), width)))
print(rule)
for row in rows:
    print(" ".join(text.ljust(size) for text, size in zip(row, width)))
print(rule)
