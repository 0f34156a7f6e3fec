# Synthesis, layout and simulation commands, for flow/flow.mk and the Makefile.

THREADS_LAYOUT := 4

# SYNTHESIS
# $(SYNTH_RUN) OUT_DIR SDC DIRECTIONS RTL_FILES..
SYNTH_RUN    = gatesyn tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl

# LAYOUT
# $(LAYOUT_RUN) SCRIPT; the scripts take OpenROAD's commands.
LAYOUT_RUN = laypnr -threads $(THREADS_LAYOUT) -no_splash -exit
