# Outside the build since revision 3 is laid out at every level; it runs at commit 7b01b95.
# Revision 1, the base grades: the description and RTL of the repository and
# the layout that the flow builds.
design = "design.json"

[files]
synth = "build/$grade/synth/demosaic.v"
def = "build/$grade/flow/final.def"
gds = "build/$grade/flow/final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.sync_q"]
to = ["u_reg_block.u_core_reset_sync.meta_q"]
reason = "the synchronized core reset is brought into reg_clk so that the register side withdraws pending BIST and FLUSH requests while the core is in reset"
