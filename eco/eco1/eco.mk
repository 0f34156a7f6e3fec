# Outside the build since revision 3 is laid out at every level; it runs at commit 7b01b95.
# ECO 1: the core reset held by a count beside the rst_n synchronizer, and
# the ID of revision 2. The new unit's map attaches to the synchronizer's
# output and takes over the loads of that net, which is the reset tree's root.
ECO_UNIT := u_rst_hold
ECO_MAP  := eco/eco1/spares.v
ECO_PORTS := --attach rst_in=u_rst_sync.sync_q:QN --takes-loads rst_out=u_rst_sync.sync_q:QN
# The map's register that drives the reset tree.
ECO_RESET_USE := u_rst_hold.hold_n_q
