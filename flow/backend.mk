# Clock trees, routing, filler and GDS of demosaic. Like flow/flow.mk, each
# stage is redone only when the content of its inputs changes.

# The back end runs on eight threads pinned to one set of cores, so that a
# run beside it does not move its timing.
BACKEND_THREADS ?= 8
BACKEND_CPUS    ?= 7-14
BACKEND_PYTHON  ?= $(or $(PYTHON_EXE),python3)

BACKEND_SCRIPTS := flow/scenes.tcl flow/common.tcl $(SETTINGS_FILES) $(SDC_FILES)
CTS_INPUTS      := $(FLOW_DIR)/place.odb flow/cts.tcl $(BACKEND_SCRIPTS)
ROUTE_INPUTS    := $(FLOW_DIR)/cts.odb flow/route.tcl $(BACKEND_SCRIPTS)
FINAL_INPUTS    := $(FLOW_DIR)/route.odb flow/finish.tcl $(BACKEND_SCRIPTS)

.PHONY: cts route final gds final-picture

cts: $(FLOW_DIR)/cts.def
route: $(FLOW_DIR)/route.def
final: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds
final-picture: $(FLOW_DIR)/final.png

$(FLOW_DIR)/cts.odb $(FLOW_DIR)/cts.def $(FLOW_DIR)/route.odb $(FLOW_DIR)/route.def $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: private THREADS_LAYOUT = $(BACKEND_THREADS)

# CONTENT STAMPS
# An ECO level takes its finished layout from flow/eco.mk instead.
ifeq ($(ECO),)
$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/place.def FORCE
	$(call write_stamp,$(CTS_INPUTS),)

$(FLOW_DIR)/route.sha: $(FLOW_DIR)/cts.def FORCE
	$(call write_stamp,$(ROUTE_INPUTS),)

$(FLOW_DIR)/final.sha: $(FLOW_DIR)/route.def FORCE
	$(call write_stamp,$(FINAL_INPUTS),)

# STAGES
$(FLOW_DIR)/cts.def $(FLOW_DIR)/cts.odb &: $(FLOW_DIR)/cts.sha
	BUILD_DIR=$(BUILD) taskset -c $(BACKEND_CPUS) $(LAYOUT_RUN) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	@sed -n '/^repair/p' $(FLOW_DIR)/cts.txt

$(FLOW_DIR)/route.def $(FLOW_DIR)/route.odb &: $(FLOW_DIR)/route.sha
	BUILD_DIR=$(BUILD) taskset -c $(BACKEND_CPUS) $(LAYOUT_RUN) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || { tail -20 $(FLOW_DIR)/route.log; exit 1; }
	@sed -n '/^droute/p' $(FLOW_DIR)/route.txt

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v &: $(FLOW_DIR)/final.sha
	BUILD_DIR=$(BUILD) taskset -c $(BACKEND_CPUS) $(LAYOUT_RUN) flow/finish.tcl > $(FLOW_DIR)/final.log 2>&1 || { tail -20 $(FLOW_DIR)/final.log; exit 1; }
	@head -3 $(FLOW_DIR)/final.txt
endif

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(BACKEND_PYTHON) flow/gds.py --def $(FLOW_DIR)/final.def --out $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/final_picture.tcl
	BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/final_picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/final_picture.log; exit 1; }

# Slack of the macro paths on the signed-off layout, one mode a session.
.PHONY: macro-paths
macro-paths: $(FLOW_DIR)/macro_paths_func.txt $(FLOW_DIR)/macro_paths_mbist.txt
	@head -qn 1 $^

$(FLOW_DIR)/macro_paths_%.txt: $(FLOW_DIR)/final.odb flow/macro_paths.tcl $(BUILD)/signoff/$(GRADE)/parasitics/SS.spef
	MODE=$* BUILD_DIR=$(BUILD) $(LAYOUT_RUN) flow/macro_paths.tcl > $(FLOW_DIR)/macro_paths_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/macro_paths_$*.log; exit 1; }

# A map of the spares on the finished layout: macros grey, flops blue, spare
# gates red and spare flops yellow, and at an ECO level the spares in use
# green.
.PHONY: spare-picture
spare-picture: $(FLOW_DIR)/spares.png

$(FLOW_DIR)/spares.png: $(FLOW_DIR)/final.def scripts/spare_picture.py $(SPARE_USE_LOG)
	python3 scripts/spare_picture.py --def $< --out $@ $(if $(SPARE_USE_LOG),--used $(SPARE_USE_LOG))
