# Synthesis, floorplan and placement of demosaic, each redone only when the
# content of its inputs changes.

DIRECTIONS ?= 8
SYNTH_DIR  := $(BUILD)/synth
FLOW_DIR   := $(BUILD)/flow

# The file list follows design.json once it exists.
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))

SYNTH_INPUTS     := $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) tools/tools.mk
FLOORPLAN_INPUTS := $(SYNTH_DIR)/demosaic.v flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(SETTINGS_FILES) flow/common.tcl $(SDC_FILES)
PLACE_INPUTS     := $(FLOW_DIR)/floorplan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_pins.tcl $(SETTINGS_FILES) flow/common.tcl $(SDC_FILES) $(PIN_TABLE) $(PIN_ORDER)

.PHONY: synth floorplan place place-reports pin-table FORCE

synth: $(SYNTH_DIR)/demosaic.v
floorplan: $(FLOW_DIR)/floorplan.def
place: $(FLOW_DIR)/place.def
place-reports: $(FLOW_DIR)/place_func.txt $(FLOW_DIR)/place_mbist.txt $(FLOW_DIR)/place_shift.txt $(FLOW_DIR)/place.png

# CONTENT STAMPS
# A stamp is rewritten only when the sums of its inputs (and the settings
# given on make's command line) change, so its date moves with the content.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),DIRECTIONS=$(DIRECTIONS))

$(FLOW_DIR)/floorplan.sha: $(SYNTH_DIR)/demosaic.v FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),)

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/floorplan.def FORCE
	$(call write_stamp,$(PLACE_INPUTS),)

# STAGES
$(SYNTH_DIR)/demosaic.v: $(SYNTH_DIR)/inputs.sha
	$(SYNTH_RUN) $(SYNTH_DIR) $(SDC_DIR)/func.sdc $(DIRECTIONS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(call SYNTH_LOG_CHECK,$(SYNTH_DIR)/synth.log) || { rm -f $@; exit 1; }
	@cat $(SYNTH_DIR)/counts.txt

$(FLOW_DIR)/floorplan.def $(FLOW_DIR)/floorplan.odb &: $(FLOW_DIR)/floorplan.sha
	BUILD_DIR=$(BUILD) $(LAYOUT_RUN) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }

$(FLOW_DIR)/place.def $(FLOW_DIR)/place.odb &: $(FLOW_DIR)/place.sha
	BUILD_DIR=$(BUILD) PIN_TABLE=$(PIN_TABLE) PIN_ORDER=$(PIN_ORDER) $(LAYOUT_RUN) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }

# The pin table of the integration notes is the placement stage's pin plan,
# one table a floorplan (LEVEL_PIN_TABLE). The floorplan check and the
# read-back hold the layout and the LEF to it.
pin-table: $(FLOW_DIR)/place.def
	cp $(FLOW_DIR)/pin_table.rst $(LEVEL_PIN_TABLE)

# Timing of the placed design by mode, with a global route for congestion in
# the functional one, and a picture.
$(FLOW_DIR)/place_%.txt: $(FLOW_DIR)/place.def flow/report.tcl $(SDC_FILES)
	MODE=$* BUILD_DIR=$(BUILD) $(LAYOUT_RUN) flow/report.tcl > $(FLOW_DIR)/report_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/report_$*.log; exit 1; }
	@head -3 $@

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

FORCE:

# Setup paths at the slow corner classed by start and end unit, on the placed
# layout (placement parasitics) or the finished one (the sign-off command's
# slow-corner extraction), one mode a session.
.PHONY: path-classes
path-classes: $(FLOW_DIR)/classes_place_func.txt $(FLOW_DIR)/classes_place_mbist.txt
	@head -qn 5 $^

$(FLOW_DIR)/classes_place_%.txt: $(FLOW_DIR)/place.odb flow/path_classes.tcl $(SDC_FILES)
	MODE=$* STAGE=place REPORT=$@ BUILD_DIR=$(BUILD) $(LAYOUT_RUN) flow/path_classes.tcl > $(FLOW_DIR)/classes_place_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/classes_place_$*.log; exit 1; }

$(FLOW_DIR)/classes_final_%.txt: $(FLOW_DIR)/final.odb flow/path_classes.tcl $(SDC_FILES) $(BUILD)/signoff/$(GRADE)/parasitics/SS.spef
	MODE=$* STAGE=final SPEF=$(BUILD)/signoff/$(GRADE)/parasitics/SS.spef REPORT=$@ BUILD_DIR=$(BUILD) $(LAYOUT_RUN) flow/path_classes.tcl > $(FLOW_DIR)/classes_final_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/classes_final_$*.log; exit 1; }

# The spare cluster's kinds and counts, derived from the control logic of the
# synthesized netlist and compared with the flow's settings.
.PHONY: spare-mix
spare-mix: $(SYNTH_DIR)/demosaic.v
	python3 scripts/spare_mix.py --netlist $< --settings $(FLOW_SETTINGS)

# A floorplan is judged on its placement before it is routed: the cell
# density of each region, and a static drop at one input activity for all
# (flow/ir_place.tcl), which is read against the same run on another level's
# placement because the workload's activity comes only with the netlist.
.PHONY: region-density ir-place
region-density: $(FLOW_DIR)/place.def scripts/region_density.py
	python3 scripts/region_density.py --def $< --settings $(FLOW_SETTINGS)

ir-place: $(FLOW_DIR)/ir_place.txt

$(FLOW_DIR)/ir_place.txt: $(FLOW_DIR)/place.odb flow/ir_place.tcl
	BUILD_DIR=$(BUILD) $(LAYOUT_RUN) flow/ir_place.tcl > $(FLOW_DIR)/ir_place.log 2>&1 || { tail -20 $(FLOW_DIR)/ir_place.log; exit 1; }
	@cat $@
