# Synthesis, layout and simulation commands, for flow/flow.mk and the Makefile.

THREADS_LAYOUT := 4

# SYNTHESIS
# $(SYNTH_RUN) OUT_DIR SDC DIRECTIONS RTL_FILES..
SYNTH_RUN    = gatesyn tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl
# $(call SYNTH_LOG_CHECK,LOG) fails when a line of the constraints did not run.
SYNTH_LOG_CHECK = ! grep -H 'SDC-0' $(1)

# LAYOUT
# $(LAYOUT_RUN) SCRIPT; the scripts take OpenROAD's commands.
LAYOUT_RUN = laypnr -threads $(THREADS_LAYOUT) -no_splash -exit

# EQUIVALENCE
# $(EQUIV_RUN) WORK_DIR DIRECTIONS "LIBERTY_FILES" NETLIST.. -- RTL_FILES..
# The first netlist is proved against the RTL, each later one against the
# netlist before it.
EQUIV_RUN = tools/equiv/run.sh

# CHECK SIMULATIONS
# $(call CELL_MODELS,LIBERTY_FILES,OUT_FILE) writes zero-delay cell models.
# $(call SIM_RUN,FILE_LIST,TOP) runs four-state and exits 1 on an $error.
CELL_MODELS     = gatesyn models $(addprefix --lib ,$(1)) -o $(2)
SIM_RUN         = poppy sim -f $(1) --top $(2) --seed 1 --timescale 1ps/1ps
SIM_NETLIST_RUN = $(call SIM_RUN,$(1),$(2)) -nospecify

# $(call SIM_PARAM,NAME,VALUE) sets a parameter of the top.
SIM_PARAM       = -G $(1)=$(2)
# $(call SIM_DEFINE,NAME) defines a macro.
SIM_DEFINE      = -D $(1)
