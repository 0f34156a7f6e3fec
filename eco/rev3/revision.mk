# Revision 3: revision 2 with the frame control mend and the ID 0x444D5303.
REVISION_PATCH_DIRS := eco/eco1 eco/rev3

# The four-state reset runs with revision 2's shortest rst_n and reads the ID.
RESET_SIM_ARGS = $(call SIM_PARAM,CORE_RESET_CYCLES,8) $(call SIM_PARAM,ID_VALUE,1145918211)
