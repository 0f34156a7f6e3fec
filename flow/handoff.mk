# Views of the finished layout for chip integration, in $(HANDOFF_DIR). The
# timing views are written one corner a session, and the slow session also
# writes the views that do not depend on the corner.

HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_INPUTS := $(FLOW_DIR)/final.odb flow/handoff.tcl flow/scenes.tcl flow/common.tcl flow/settings.tcl $(wildcard constraints/*.sdc)

HANDOFF_COMMON := $(addprefix $(HANDOFF_DIR)/,demosaic.lef demosaic.v demosaic_pg.v \
  demosaic_func.sdc demosaic_mbist.sdc demosaic_shift.sdc scan_chains.txt mbist_status.txt)
HANDOFF_SLOW   := $(addprefix $(HANDOFF_DIR)/,demosaic_slow.spef demosaic_func_slow.lib demosaic_shift_slow.lib)
HANDOFF_FAST   := $(addprefix $(HANDOFF_DIR)/,demosaic_fast.spef demosaic_func_fast.lib demosaic_shift_fast.lib)

.PHONY: handoff

handoff: $(HANDOFF_DIR)/demosaic.gds $(HANDOFF_COMMON) $(HANDOFF_SLOW) $(HANDOFF_FAST)
	@cat $(HANDOFF_DIR)/work/*/timing.txt

# CONTENT STAMP
$(HANDOFF_DIR)/inputs.sha: $(FLOW_DIR)/final.def FORCE
	$(call write_stamp,$(HANDOFF_INPUTS),)

# VIEWS
$(HANDOFF_COMMON) $(HANDOFF_SLOW) &: $(HANDOFF_DIR)/inputs.sha
	BUILD_DIR=$(BUILD) HANDOFF_CORNER=slow $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/slow.log 2>&1 || { tail -20 $(HANDOFF_DIR)/slow.log; exit 1; }

$(HANDOFF_FAST) &: $(HANDOFF_DIR)/inputs.sha
	BUILD_DIR=$(BUILD) HANDOFF_CORNER=fast $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/fast.log 2>&1 || { tail -20 $(HANDOFF_DIR)/fast.log; exit 1; }

$(HANDOFF_DIR)/demosaic.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
