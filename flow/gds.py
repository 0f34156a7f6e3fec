import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="demosaic")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# TECHNOLOGY AND LAYER MAP
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# The .lyt names its LEF relative to the DEF's folder. Absolute paths keep
# the vias wherever the DEF lies.
lef_dir = os.path.join(platform, "lef")
lefdef.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    *sorted(glob.glob(os.path.join(lef_dir, "fakeram*_256x*.lef"))),
]
lefdef.read_lef_with_def = False

# CELL LAYOUTS
# Cells are kept as instances of the kit's layouts. The SRAM macros have no
# layout in the platform and stay as empty cells.
gds_dir = os.path.join(platform, "gds")
lefdef.macro_layout_files = [
    os.path.join(gds_dir, "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(gds_dir, "asap7sc7p5t_28_SL_220121a.gds"),
]
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)

top = layout.top_cells()
if len(top) != 1 or top[0].name != args.top:
    sys.exit(f"expected one top cell {args.top}, found {[cell.name for cell in top]}")

missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if cell.name.startswith("fakeram"):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

# OUTPUT
layout.write(args.out)
print(f"wrote {args.out}: {layout.cells()} cells")
