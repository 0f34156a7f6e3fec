#!/usr/bin/env python3
"""Before-and-after table of finished builds, as reStructuredText.

Each --run is LABEL=BUILD_DIR:GRADE. A build folder gives the sign-off
report (signoff/GRADE/report.json), the hand-off read-back table
(handoff/readback/table.txt), the final DEF (SLVT cells, hold buffers), the
floorplan check's figures on the placed and final DEF (utilization, spares) and,
where made, the path classes of the finished layout (flow/classes_final_func.txt)
and the macro path slacks (flow/macro_paths_MODE.txt); a column says "not run"
for those that were not made.
A figure whose source is missing or cannot be read stops the script, so that
no column is filled by a guess.

Usage: run_table.py --run release-1.1=/path/build:demosaic --run ... [--out FILE]
"""
import argparse
import json
import os
import re
import subprocess
import sys


def fail(message):
    sys.exit("run_table: " + message)


def read_report(build, grade):
    path = os.path.join(build, "signoff", grade, "report.json")
    if not os.path.exists(path):
        fail("no sign-off report at %s" % path)
    return json.load(open(path))["figures"], path


def read_readback(build):
    """Port slacks of the functional mode: SS setup and FF hold by group."""
    path = os.path.join(build, "handoff", "readback", "table.txt")
    if not os.path.exists(path):
        fail("no read-back table at %s" % path)
    ports = {}
    section = None
    for line in open(path):
        if line.startswith("Ports, "):
            section = line.split()[1]
            continue
        if section != "func" or not line.strip() or line.startswith("group"):
            continue
        match = re.match(r"^(\S+(?:, \S+)*)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", line)
        if not match:
            fail("unparsed line in %s: %s" % (path, line.rstrip()))
        ports[match.group(1)] = (match.group(7), match.group(8))
    for group in ("pix_*", "rgb_*", "reg_req, reg_we, reg_addr, reg_wdata", "reg_ack, reg_rdata"):
        if group not in ports:
            fail("%s has no functional row for %s" % (path, group))
    return ports


def read_def(build):
    """Cells, SLVT cells and hold buffers of the final DEF."""
    path = os.path.join(build, "flow", "final.def")
    if not os.path.exists(path):
        fail("no final DEF at %s" % path)
    cells = slvt = hold = 0
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
        if not match:
            continue
        name, master = match.groups()
        if master.startswith("fakeram") or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
        if name.startswith("hold"):
            hold += 1
    if not cells:
        fail("no standard cells in %s" % path)
    return cells, slvt, hold


def read_floorplan(build, stage):
    """Utilization and spares of a stage's DEF, as the floorplan check prints
    them. The check's verdict is not used: a layout without spares fails its
    spare part but still gives these figures."""
    path = os.path.join(build, "flow", "%s.def" % stage)
    if not os.path.exists(path):
        fail("no %s DEF at %s" % (stage, path))
    here = os.path.dirname(os.path.abspath(__file__))
    result = subprocess.run([sys.executable, os.path.join(here, "check_floorplan.py"), "--def", path,
                             "--settings", os.path.join(here, "..", "flow", "settings.tcl")],
                            capture_output=True, text=True)
    utilization = re.search(r"utilization ([0-9.]+)%", result.stdout)
    spares = re.search(r"^spares: (\d+) clusters, (\d+) cells", result.stdout, re.M)
    if not utilization or not spares:
        fail("the floorplan check gave no utilization or spare line for %s: %s" % (path, (result.stdout + result.stderr)[-300:]))
    return float(utilization.group(1)), int(spares.group(1)), int(spares.group(2))


def read_worst(build):
    path = os.path.join(build, "flow", "classes_final_func.txt")
    if not os.path.exists(path):
        return None
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("worst paths"):
            row = lines[index + 1]
            match = re.match(r"^\s*(-?[0-9.]+) (\S+) -> (\S+) \| (\d+) levels", row)
            if not match:
                fail("unparsed worst path in %s: %s" % (path, row))
            return match.groups()
    fail("no worst paths in %s" % path)


def ps(value_ns, sign=True):
    value = value_ns * 1000.0
    return ("%+.1f" if sign else "%.1f") % value


def unit(name):
    return name.split(".")[0] if "." in name else name


def column(build, grade):
    figures, path = read_report(build, grade)
    ports = read_readback(build)
    cells, slvt, hold = read_def(build)
    worst = read_worst(build)

    def figure(key):
        if key not in figures:
            fail("%s has no figure %s" % (path, key))
        return figures[key]

    rows = []
    rows.append(("clk period, func and mbist", "%.0f ps" % (figure("period_clk_ns") * 1000)))
    for mode in ("func", "mbist", "shift"):
        rows.append(("setup, %s, SS / TT / FF" % mode,
                     " / ".join(ps(figure("setup_slack_%s_%s_ns" % (mode, corner))) for corner in ("SS", "TT", "FF"))))
        rows.append(("hold, %s, SS / TT / FF" % mode,
                     " / ".join(ps(figure("hold_slack_%s_%s_ns" % (mode, corner))) for corner in ("SS", "TT", "FF"))))
    if worst:
        slack, start, end, levels = worst
        rows.append(("worst path, func, SS (path classes)", "%+.1f, %s to %s, %s levels" % (float(slack), unit(start), unit(end), levels)))
    else:
        rows.append(("worst path, func, SS (path classes)", "not run"))
    macro = []
    for mode in ("func", "mbist"):
        path = os.path.join(build, "flow", "macro_paths_%s.txt" % mode)
        if not os.path.exists(path):
            macro = None
            break
        match = re.match(r"^\S+\s+into macros (-?[0-9.]+) from macros (-?[0-9.]+)", open(path).readline())
        if not match:
            fail("unparsed first line in %s" % path)
        macro.append(match.groups())
    if macro:
        rows.append(("into macros func / mbist, from macros", "%+.1f / %+.1f, %+.1f" % (float(macro[0][0]), float(macro[1][0]), float(macro[0][1]))))
    else:
        rows.append(("into macros func / mbist, from macros", "not run"))
    rows.append(("pixel inputs, setup SS / hold FF", "%s / %s" % ports["pix_*"]))
    rows.append(("RGB outputs, setup SS / hold FF", "%s / %s" % ports["rgb_*"]))
    rows.append(("register inputs, setup SS / hold FF", "%s / %s" % ports["reg_req, reg_we, reg_addr, reg_wdata"]))
    rows.append(("register outputs, setup SS / hold FF", "%s / %s" % ports["reg_ack, reg_rdata"]))
    rows.append(("SLVT share of placed cells", "%.1f%% (%d of %d)" % (100.0 * slvt / cells, slvt, cells)))
    place_utilization, _, _ = read_floorplan(build, "place")
    final_utilization, clusters, spares = read_floorplan(build, "final")
    rows.append(("synthesized / placed cells", "%d / %d" % (figure("synth_cells"), figure("placed_cells"))))
    rows.append(("spare cells (clusters)", "%d (%d)" % (spares, clusters)))
    rows.append(("placed cells without spares", "%d" % (figure("placed_cells") - spares)))
    rows.append(("utilization, placement / final", "%.2f%% / %.2f%%" % (place_utilization, final_utilization)))
    rows.append(("hold buffers", "%d" % hold))
    rows.append(("power, workload", "%.1f mW" % figure("power_mw")))
    rows.append(("static IR drop, worse rail", "%.2f%%" % figure("ir_drop_pct")))
    rows.append(("wire length", "%.0f um" % figure("wire_length_um")))
    rows.append(("DRC, router violations", "%d, %d" % (figure("drc_violations"), figure("router_violations"))))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, help="LABEL=BUILD_DIR:GRADE")
    parser.add_argument("--out")
    args = parser.parse_args()

    labels = []
    columns = []
    for run in args.run:
        match = re.match(r"^([^=]+)=(.+):([A-Za-z0-9_]+)$", run)
        if not match:
            fail("--run %s is not LABEL=BUILD_DIR:GRADE" % run)
        label, build, grade = match.groups()
        labels.append(label)
        columns.append(column(build, grade))

    names = [name for name, _ in columns[0]]
    table = [["figure"] + labels]
    for index, name in enumerate(names):
        table.append([name] + [col[index][1] for col in columns])
    widths = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [".. Generated by scripts/run_table.py from each build's sign-off report, read-back table, final DEF and floorplan check.", "", rule]
    lines.append(" ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    lines.append(rule)
    for row in table[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
