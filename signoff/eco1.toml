# Outside the build since revision 3 is laid out at every level; it runs at commit 7b01b95.
# Revision 2 (ECO 1): the patched copy's description and RTL, the synthesis
# of that RTL, and the layout that the metal-only change makes from the
# base's routed database.
design = "build/eco1/src/design.json"

[files]
synth = "build/$grade/synth/demosaic.v"
def = "build/$grade/flow/final.def"
gds = "build/$grade/flow/final.gds"

# The held reset's register is a spare flop, named in [vars] by the level.
[[crossing]]
scheme = "synchroniser"
from = ["$hold_register"]
to = ["u_reg_block.u_core_reset_sync.meta_q"]
reason = "the held core reset is brought into reg_clk so that the register side holds back START and FLUSH, and withdraws them, while the core is in reset"

# Only metal and via layers may change: every cell, fill included, keeps its
# master and place, and the ports, pins, outline and clock tree stay.
[frozen]
start = "build/$base_grade/flow/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "revision 2 is a metal-only change of the released routed base: spare cells are connected, no cell is added, removed, moved or resized"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
