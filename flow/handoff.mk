# Views of the finished layout for chip integration, in $(HANDOFF_DIR). The
# timing views are written one corner a session, and the slow session also
# writes the views that do not depend on the corner.

HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_INPUTS := $(FLOW_DIR)/final.odb flow/handoff.tcl flow/scenes.tcl flow/common.tcl $(SETTINGS_FILES) rtl/reg_block.sv $(SDC_FILES)

# An ECO level names its spare-use log here. The spare cell map then marks
# the spares in use, and the read-back holds them to the log. The log must be
# set before this file is read, because it joins the inputs here.
SPARE_USE_LOG ?=
ifneq ($(SPARE_USE_LOG),)
HANDOFF_INPUTS += $(SPARE_USE_LOG)
endif

HANDOFF_MODES  := func mbist shift

HANDOFF_COMMON := $(addprefix $(HANDOFF_DIR)/,demosaic.lef demosaic.v demosaic_pg.v \
  $(foreach mode,$(HANDOFF_MODES),demosaic_$(mode).sdc) scan_chains.txt scan_order.txt mbist_status.txt spare_cells.txt)
HANDOFF_SLOW   := $(addprefix $(HANDOFF_DIR)/,demosaic_slow.spef $(foreach mode,$(HANDOFF_MODES),demosaic_$(mode)_slow.lib))
HANDOFF_FAST   := $(addprefix $(HANDOFF_DIR)/,demosaic_fast.spef $(foreach mode,$(HANDOFF_MODES),demosaic_$(mode)_fast.lib))

.PHONY: handoff handoff-readback

handoff: $(HANDOFF_DIR)/demosaic.gds $(HANDOFF_COMMON) $(HANDOFF_SLOW) $(HANDOFF_FAST) $(HANDOFF_DIR)/floorplan.html
	@cat $(HANDOFF_DIR)/work/*/timing.txt

# CONTENT STAMP
$(HANDOFF_DIR)/inputs.sha: $(FLOW_DIR)/final.def FORCE
	$(call write_stamp,$(HANDOFF_INPUTS),)

# VIEWS
$(HANDOFF_COMMON) $(HANDOFF_SLOW) &: $(HANDOFF_DIR)/inputs.sha
	$(if $(SPARE_USE_LOG),SPARE_USE=$(SPARE_USE_LOG) )BUILD_DIR=$(BUILD) HANDOFF_CORNER=slow $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/slow.log 2>&1 || { tail -20 $(HANDOFF_DIR)/slow.log; exit 1; }

$(HANDOFF_FAST) &: $(HANDOFF_DIR)/inputs.sha
	BUILD_DIR=$(BUILD) HANDOFF_CORNER=fast $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/fast.log 2>&1 || { tail -20 $(HANDOFF_DIR)/fast.log; exit 1; }

$(HANDOFF_DIR)/demosaic.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# FLOORPLAN NOTE
# The level's one-page note goes beside the views as one HTML page with its
# picture embedded. The derivative has its own note.
HANDOFF_NOTE := $(if $(filter $(GRADE),$(DERIVATIVES)),doc/floorplan_compact.rst,doc/floorplan.rst)

HANDOFF_NOTE_PICTURES := $(patsubst ../%,%,$(shell sed -n 's/^\.\. image:: *//p' $(HANDOFF_NOTE)))

$(HANDOFF_DIR)/floorplan.html: $(HANDOFF_NOTE) $(HANDOFF_NOTE_PICTURES) scripts/note_html.py
	@mkdir -p $(@D)
	python3 scripts/note_html.py $(HANDOFF_NOTE) $@

# READ-BACK
# The views are read as the chip team reads them, each in a fresh session of
# the open tools: the LEF with the GDS in KLayout, and the netlist, SPEF and
# SDC, then the Liberty view, in the open timer for every mode and corner.
# The spare cell map is held to the netlist and the scan order.
# READBACK_FROM can name a copy of the views to read instead.
READBACK_FROM    ?= $(HANDOFF_DIR)
READBACK_DIR     := $(READBACK_FROM)/readback
READBACK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
READBACK_SIGNOFF := $(BUILD)/signoff/$(GRADE)/report.json

readback_tag = $(if $(filter slow,$(1)),SS,FF)
readback_libs = $(foreach vt,LVT SLVT,\
  $(READBACK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(call readback_tag,$(1))_nldm_220123.lib \
  $(foreach group,AO_$(vt)_%_nldm_211120 INVBUF_$(vt)_%_nldm_220122 OA_$(vt)_%_nldm_211120 SIMPLE_$(vt)_%_nldm_211120,\
    $(READBACK_LIB_DIR)/asap7sc7p5t_$(subst %,$(call readback_tag,$(1)),$(group)).lib.gz)) \
  $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(READBACK_LIB_DIR)/$(macro).lib)

READBACK_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(mode)_$(corner)))

# The timing views against the netlist, the scan and MBIST maps against the
# netlist, and the abstract in the router each add their reports here.
READBACK_REPORTS :=
include scripts/readback_timing.mk scripts/readback_maps.mk scripts/readback_access.mk

handoff-readback: $(READBACK_DIR)/layout.txt $(READBACK_DIR)/spares.txt $(READBACK_DIR)/table.txt $(READBACK_REPORTS)
	@grep -h '^readback' $(READBACK_DIR)/*.log

$(READBACK_DIR)/layout.txt: $(READBACK_FROM)/demosaic.lef $(READBACK_FROM)/demosaic.gds $(READBACK_FROM)/demosaic.v $(PIN_TABLE) \
  scripts/readback_layout.py scripts/check_floorplan.py
	@mkdir -p $(@D)
	$(BACKEND_PYTHON) scripts/readback_layout.py --lef $(READBACK_FROM)/demosaic.lef --gds $(READBACK_FROM)/demosaic.gds \
	  --netlist $(READBACK_FROM)/demosaic.v --pin-table $(PIN_TABLE) --report $@ > $(READBACK_DIR)/layout.log 2>&1 \
	  || { rm -f $@; tail -20 $(READBACK_DIR)/layout.log; exit 1; }

$(READBACK_DIR)/spares.txt: $(READBACK_FROM)/spare_cells.txt $(READBACK_FROM)/demosaic.v $(READBACK_FROM)/scan_order.txt scripts/readback_spares.py \
  $(SPARE_USE_LOG)
	@mkdir -p $(@D)
	python3 scripts/readback_spares.py --map $(READBACK_FROM)/spare_cells.txt --netlist $(READBACK_FROM)/demosaic.v \
	  --order $(READBACK_FROM)/scan_order.txt --report $@$(if $(SPARE_USE_LOG), --used-spares $(SPARE_USE_LOG)) > $(READBACK_DIR)/spares.log 2>&1 \
	  || { rm -f $@; tail -20 $(READBACK_DIR)/spares.log; exit 1; }

# Each report is removed when its session finds a fault, so that make runs
# the session again next time.
READBACK_SDC  := $(foreach mode,$(HANDOFF_MODES),$(READBACK_FROM)/demosaic_$(mode).sdc)
READBACK_SPEF := $(READBACK_FROM)/demosaic_slow.spef $(READBACK_FROM)/demosaic_fast.spef

$(READBACK_DIR)/netlist_%.txt: $(READBACK_FROM)/demosaic.v $(READBACK_SDC) $(READBACK_SPEF) scripts/readback_netlist.tcl
	@mkdir -p $(@D)
	READBACK_FROM=$(READBACK_FROM) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@ \
	  LIBERTY_FILES="$(call readback_libs,$(word 2,$(subst _, ,$*)))" \
	  sta -no_splash -threads $(THREADS) -exit scripts/readback_netlist.tcl > $(READBACK_DIR)/netlist_$*.log 2>&1 \
	  || { rm -f $@; grep -v '^Warning 1212' $(READBACK_DIR)/netlist_$*.log | tail -20; exit 1; }

$(READBACK_DIR)/model_%.txt: $(READBACK_FROM)/demosaic_%.lib $(READBACK_FROM)/demosaic.v $(READBACK_SDC) scripts/readback_model.tcl
	@mkdir -p $(@D)
	READBACK_FROM=$(READBACK_FROM) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@ \
	  LIBERTY_FILES="$(call readback_libs,$(word 2,$(subst _, ,$*)))" \
	  sta -no_splash -threads $(THREADS) -exit scripts/readback_model.tcl > $(READBACK_DIR)/model_$*.log 2>&1 \
	  || { rm -f $@; grep -v '^Warning 1212' $(READBACK_DIR)/model_$*.log | tail -20; exit 1; }

$(READBACK_DIR)/table.txt: $(foreach view,$(READBACK_VIEWS),$(READBACK_DIR)/netlist_$(view).txt $(READBACK_DIR)/model_$(view).txt) scripts/readback_table.py
	python3 scripts/readback_table.py --dir $(READBACK_DIR) --signoff $(READBACK_SIGNOFF) --modes $(HANDOFF_MODES) --out $@ \
	  || { rm -f $@; exit 1; }
