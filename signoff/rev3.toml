# Revision 3 at every level: the patched copy's description and RTL, laid out
# on all layers from the synthesis of that RTL on the level's floorplan.
design = "build/rev3/src/design.json"

[files]
synth = "build/$grade/synth/demosaic.v"
def = "build/$grade/flow/final.def"
gds = "build/$grade/flow/final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_hold.hold_n_q"]
to = ["u_reg_block.u_core_reset_sync.meta_q"]
reason = "the held core reset is brought into reg_clk so that the register side holds back START and FLUSH, and withdraws them, while the core is in reset"
