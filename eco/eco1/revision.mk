# Revision 2 at every level that carries it, the ECO levels and the
# derivative. The four-state reset runs with its shortest rst_n and reads its
# ID (0x444D5302).
RESET_SIM_ARGS = $(call SIM_PARAM,CORE_RESET_CYCLES,8) $(call SIM_PARAM,ID_VALUE,1145918210)
