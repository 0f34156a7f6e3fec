# METAL-ONLY ECO
# An ECO level's layout is its base grade's routed database with the
# revision's changed logic put onto spare cells (scripts/eco_patch.py) and
# the touched nets routed again (flow/eco.tcl). The base is made first, by
# its own rules, and is never changed here. No level sets ECO since every
# level is laid out from revision 3; ECO 1 runs at commit 7b01b95.
ifneq ($(ECO),)
include eco/$(ECO)/eco.mk

# The own checks and the hand-off views mark the spares that the change uses.
SPARE_USE_LOG := $(FLOW_DIR)/eco_spares.txt

BASE_BUILD := build/$(BASE_GRADE)
ECO_INPUTS := $(BASE_BUILD)/flow/final.odb $(BASE_BUILD)/flow/final.def $(BASE_BUILD)/flow/final.v $(BASE_BUILD)/synth/demosaic.v \
  $(SYNTH_DIR)/demosaic.v $(ECO_MAP) eco/$(ECO)/eco.mk scripts/eco_patch.py scripts/netlist_sim.py $(SETTINGS_FILES)
ECO_LAYOUT_INPUTS := $(FLOW_DIR)/eco_edits.tcl $(BASE_BUILD)/flow/final.odb flow/eco.tcl $(BACKEND_SCRIPTS)

.PHONY: base-layout eco-edits

base-layout:
	@$(MAKE) --no-print-directory GRADE=$(BASE_GRADE) gds

# BASE_BUILT=1 leaves out the base's make, when the caller made it already.
$(FLOW_DIR)/eco.sha: $(if $(BASE_BUILT),,base-layout) $(SYNTH_DIR)/demosaic.v FORCE
	$(call write_stamp,$(ECO_INPUTS),$(ECO_PORTS))

$(FLOW_DIR)/eco_edits.tcl $(FLOW_DIR)/eco_spares.txt $(FLOW_DIR)/eco_nets.txt &: $(FLOW_DIR)/eco.sha
	python3 scripts/eco_patch.py --liberty $(CHECK_LIBERTY) --base-synth $(BASE_BUILD)/synth/demosaic.v --new-synth $(SYNTH_DIR)/demosaic.v \
	  --layout $(BASE_BUILD)/flow/final.v --def $(BASE_BUILD)/flow/final.def --settings $(FLOW_SETTINGS) \
	  --unit $(ECO_UNIT) --map $(ECO_MAP) $(ECO_PORTS) --net-prefix $(ECO) \
	  --edits $(FLOW_DIR)/eco_edits.tcl --spares-log $(FLOW_DIR)/eco_spares.txt --nets-log $(FLOW_DIR)/eco_nets.txt \
	  > $(FLOW_DIR)/eco_patch.log 2>&1 || { tail -20 $(FLOW_DIR)/eco_patch.log; exit 1; }
	@grep -e 'mended' -e 'equals' -e 'spares in use' $(FLOW_DIR)/eco_patch.log

eco-edits: $(FLOW_DIR)/eco_edits.tcl

$(FLOW_DIR)/final.sha: $(FLOW_DIR)/eco_edits.tcl FORCE
	$(call write_stamp,$(ECO_LAYOUT_INPUTS),)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v &: $(FLOW_DIR)/final.sha
	BUILD_DIR=$(BUILD) ECO_BASE_DB=$(BASE_BUILD)/flow/final.odb ECO_EDITS=$(FLOW_DIR)/eco_edits.tcl \
	  taskset -c $(BACKEND_CPUS) $(LAYOUT_RUN) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
	cp $(BASE_BUILD)/flow/scan_chains.txt $(FLOW_DIR)/scan_chains.txt
	@head -4 $(FLOW_DIR)/final.txt

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v: private THREADS_LAYOUT = $(BACKEND_THREADS)
endif

# RESET PATHS
# Setup slack at the slow corner of the paths from the register that drives
# the core reset tree: the synchronizer in the base, the held reset's spare
# flop after ECO 1, and the held reset's own register in the derivative.
RESET_REGISTER ?= $(if $(ECO),$(shell awk '$$5 == "$(ECO_RESET_USE)" {print $$1}' $(FLOW_DIR)/eco_spares.txt 2>/dev/null),$(if $(REVISION),u_rst_hold.hold_n_q$$_DFFE_PP_,u_rst_sync.sync_q$$_DFF_P_))

.PHONY: reset-paths
reset-paths: $(FLOW_DIR)/reset_paths.txt
	@head -1 $<

RESET_SPEF ?= $(BUILD)/signoff/$(GRADE)/parasitics/SS.spef

$(FLOW_DIR)/reset_paths.txt: $(FLOW_DIR)/final.odb flow/reset_paths.tcl $(RESET_SPEF)
	RESET_REGISTER='$(RESET_REGISTER)' SPEF=$(RESET_SPEF) REPORT=$@ BUILD_DIR=$(BUILD) \
	  $(LAYOUT_RUN) flow/reset_paths.tcl > $(FLOW_DIR)/reset_paths.log 2>&1 || { tail -20 $(FLOW_DIR)/reset_paths.log; exit 1; }
