#!/usr/bin/env python3
import argparse
import os
import sys

from check_floorplan import read_def, read_lef_cells, read_settings

# Cell density of each standard-cell region of a placed or finished layout:
# the area of the cells whose centre lies in the region over the row area
# that the region's rows give. Taps, end caps, fill and decap are left out,
# so the figure is what placement and repair put there.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_files = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in settings["VT_FLAVORS"]]
    lef_files += [os.path.join(lef_dir, macro + ".lef") for macro in settings["MACRO_MASTERS"]]
    cells = read_lef_cells(lef_files)
    design = read_def(args.def_file)
    units = design["units"]
    halo = float(settings["MACRO_HALO"]) * units

    # REGIONS FROM THE MACROS
    boxes = {}
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            sys.exit("region_density: %s has master %s with no view" % (name, component["master"]))
        if cell["class"].startswith("BLOCK"):
            width, height = cell["size"]
            x, y = component["location"]
            boxes[name] = (x, y, x + width * units, y + height * units)
    raw = [box for name, box in boxes.items() if name.startswith("u_raw_store.")]
    cd = [box for name, box in boxes.items() if name.startswith("u_cd_store.")]
    if len(raw) != 8 or len(cd) != 8:
        sys.exit("region_density: %d raw and %d color-difference macros, 8 each expected" % (len(raw), len(cd)))
    core_left = min(row[2] for row in design["rows"])
    core_right = max(row[2] + row[4] for row in design["rows"])
    core_bottom = min(row[3] for row in design["rows"])
    core_top = max(row[3] for row in design["rows"]) + cells[settings["TAP_CELL_NAME"]]["size"][1] * units
    middle = (core_bottom + core_top) / 2
    raw_left, raw_right = min(box[0] for box in raw), max(box[2] for box in raw)
    cd_left, cd_right = min(box[0] for box in cd), max(box[2] for box in cd)
    band_bottom = max(box[3] for box in raw if box[3] < middle)
    band_top = min(box[1] for box in raw if box[1] > middle)

    regions = []
    if raw_left - halo - core_left > 0:
        regions.append(("west strip", core_left, core_bottom, raw_left, core_top))
    regions += [
        ("raw band", raw_left, band_bottom, raw_right, band_top),
        ("raw channels (south)", raw_left, core_bottom, raw_right, band_bottom),
        ("raw channels (north)", raw_left, band_top, raw_right, core_top),
        ("first pass", raw_right, core_bottom, cd_left, core_top),
        ("cd channels", cd_left, core_bottom, cd_right, core_top),
        ("second pass", cd_right, core_bottom, core_right, core_top),
    ]

    # ROW AREA AND CELLS BY REGION
    row_height = cells[settings["TAP_CELL_NAME"]]["size"][1] * units
    print("%-22s %-17s %10s %10s %8s" % ("region", "x (um)", "rows um2", "cells um2", "density"))
    for name, x0, y0, x1, y1 in regions:
        row_area = 0.0
        for row in design["rows"]:
            left, bottom, width = row[2], row[3], row[4]
            if bottom >= y0 and bottom + row_height <= y1 + 1:
                overlap = min(x1, left + width) - max(x0, left)
                if overlap > 0:
                    row_area += overlap * row_height
        cell_area = 0.0
        for component_name, component in design["components"].items():
            cell = cells[component["master"]]
            if cell["class"].startswith("BLOCK") or any(kind in cell["class"] for kind in ("WELLTAP", "ENDCAP", "SPACER")):
                continue
            if component["master"].startswith(("DECAP", "FILLER", "TAPCELL")):
                continue
            width, height = cell["size"]
            x = component["location"][0] + width * units / 2
            y = component["location"][1] + height * units / 2
            if x0 <= x < x1 and y0 <= y < y1:
                cell_area += width * height
        row_area /= units ** 2
        if row_area <= 0:
            sys.exit("region_density: region %s has no rows" % name)
        print("%-22s %7.2f-%-9.2f %10.1f %10.1f %7.1f%%" % (name, x0 / units, x1 / units, row_area, cell_area, 100 * cell_area / row_area))


if __name__ == "__main__":
    main()
