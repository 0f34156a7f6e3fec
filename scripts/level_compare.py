"""Before-and-after table of two laid-out levels, from their sign-off reports
(report.json), the flow's own reports and the floorplan check's report, as
reStructuredText for a run record."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", nargs=3, metavar=("NAME", "BUILD", "LAYOUT_BUILD"), required=True,
                    help="level, its build folder and the build folder whose floorplan and routing it has")
parser.add_argument("--after", nargs=3, metavar=("NAME", "BUILD", "LAYOUT_BUILD"), required=True)
args = parser.parse_args()


def fail(message):
    sys.exit("level_compare: %s" % message)


def read(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        fail(str(error))


def find(pattern, text, path, group=1):
    match = re.search(pattern, text, re.M)
    if not match:
        fail("%s: no line matches %r" % (path, pattern))
    return match.group(group)


class Level:
    def __init__(self, name, build, layout):
        self.name = name
        self.report = json.loads(read("%s/signoff/%s/report.json" % (build, name)))
        self.figures = self.report["figures"]
        self.floorplan_path = "%s/flow/floorplan.txt" % layout
        self.floorplan = read(self.floorplan_path)
        self.route_path = "%s/flow/route.log" % layout
        self.route = read(self.route_path)
        self.final_path = "%s/flow/final.txt" % build
        self.final = read(self.final_path)
        self.check_path = "%s/flow/check_floorplan.txt" % build
        self.check = read(self.check_path)
        self.classes_path = "%s/flow/classes_final_func.txt" % build
        self.classes = read(self.classes_path)
        self.macro_paths = [read("%s/flow/macro_paths_%s.txt" % (build, mode)).splitlines()[0] for mode in ("func", "mbist")]

    def item(self, check, name):
        for entry in self.report["checks"][check]["items"]:
            if entry["name"] == name:
                return entry["text"].replace(" (at least 0)", "").replace(" (at most 2)", "")
        fail("%s: no item %s/%s in the sign-off report" % (self.name, check, name))


levels = [Level(*args.before), Level(*args.after)]
rows = []


def both(label, function):
    rows.append((label,) + tuple(function(level) for level in levels))


def ps(value):
    return "%+.1f" % (value * 1000.0)


# OUTLINE AND UTILIZATION
both("die (um), area (um2)", lambda level: "%.2f x %.2f, %.1f" % (level.figures["die_width_um"], level.figures["die_height_um"], level.figures["die_area_um2"]))
both("core (um), area (um2)", lambda level: "%.2f x %.2f, %.1f" % (level.figures["core_width_um"], level.figures["core_height_um"], level.figures["core_area_um2"]))
both("start utilization (floorplan, %)", lambda level: find(r"^utilization_pct (\S+)", level.floorplan, level.floorplan_path))
both("final utilization (%)", lambda level: "%.2f" % level.figures["utilisation_pct"])
both("placed cells", lambda level: "{:,}".format(level.figures["placed_cells"]))
both("SLVT share", lambda level: find(r"^SLVT (\d+) of (\d+) cells.*\(([\d.]+%)\)", level.check, level.check_path, 3))

# TIMING
for mode in ("func", "mbist", "shift"):
    for corner in ("SS", "TT", "FF"):
        for kind in ("setup", "hold"):
            key = "%s_slack_%s_%s_ns" % (kind, mode, corner)
            both("%s %s %s (ps)" % (kind, mode, corner), lambda level: ps(level.figures[key]))
for name, label in (("setup/func/SS", "worst setup path, func SS"), ("hold/func/FF", "worst hold path, func FF"),
                    ("output_setup/func/SS", "ports, worst output setup, SS"), ("output_hold/func/FF", "ports, worst output hold, FF")):
    both(label, lambda level: level.item("slack", name))
for index, mode in enumerate(("func", "mbist")):
    both("macro paths, %s SS" % mode, lambda level: " ".join(level.macro_paths[index].split()[1:]))
both("worst path class, func SS", lambda level: re.sub(r"\s+", " ", find(r"^start unit.*\n(.+)$", level.classes, level.classes_path)).strip())
both("port skew (ps)", lambda level: "%.1f" % (level.figures["port_skew_ns"] * 1000))
both("clock skew, sign-off (ps)", lambda level: "%.1f" % (level.figures["clock_skew_ns"] * 1000))
both("clock skew, worst setup pair of the flow's report (ps)", lambda level: find(r"^\s*(\S+) setup skew", level.final, level.final_path))
def insertion(level):
    match = re.search(r"^Clock clk\nrise -> rise\n(?:.*\n)*?\s*(\S+)\s+(\S+) latency$", level.final, re.M)
    if not match:
        fail("%s: no latency of clk" % level.final_path)
    return "%s, %s" % match.groups()


both("clk insertion delay, flow's report (min, max ps)", insertion)
both("clock latency, sign-off (ps)", lambda level: "%.1f" % (level.figures["clock_latency_ns"] * 1000))

# ROUTING, POWER AND GRID
both("first route overflow (tracks on edges)", lambda level: "%s on %s" % (
    find(r"Overflow of the first routes: (\d+) tracks on (\d+)", level.route, level.route_path),
    find(r"Overflow of the first routes: (\d+) tracks on (\d+)", level.route, level.route_path, 2)))
for key, label, form in (("wire_length_um", "wire length (um)", "{:,.0f}"), ("vias", "vias", "{:,}"),
                         ("drc_violations", "DRC violations", "{}"), ("router_violations", "router violations", "{}"),
                         ("power_mw", "power (mW)", "{:.2f}")):
    both(label, lambda level: form.format(level.figures[key]))
for net in ("VDD", "VSS"):
    both("IR drop %s" % net, lambda level: level.item("ir", "drop/%s" % net))

# SPARES AND CHAINS
both("spares", lambda level: find(r"^spares: (\d+ clusters, \d+ cells)", level.check, level.check_path))
both("farthest register from a spare NOR2 (um)", lambda level: find(r"^farthest register from a (?:free )?spare nor2: (\S+)", level.check, level.check_path))
both("farthest register from a spare of any kind (um)", lambda level: "%.1f" % max(
    float(value) for value in re.findall(r"^farthest (?:clk |reg_clk )?register from a (?:free )?spare \w+: (\S+)", level.check, re.M)))
both("chains (flops)", lambda level: ", ".join(re.findall(r"^chain \d+: (\d+) flops", level.check, re.M)))
both("sign-off verdict", lambda level: level.report["verdict"])

header = ("figure", levels[0].name, levels[1].name)
width = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
rule = " ".join("=" * size for size in width)
print(".. Written by scripts/level_compare.py from the sign-off reports and the flow's reports.")
print()
print(rule)
print(" ".join(text.ljust(size) for text, size in zip(header, width)).rstrip())
print(rule)
for row in rows:
    print(" ".join(text.ljust(size) for text, size in zip(row, width)).rstrip())
print(rule)
