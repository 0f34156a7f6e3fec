SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 4

# SPEED GRADE
# Each grade has its sign-off configuration signoff/GRADE.toml, its mode
# constraints and its own build folder, build/GRADE. The RTL, the outline and
# the pin plan are the same for every grade. The 1.125 GHz grade's mode
# constraints stay in constraints/, where the design description names them;
# those of another grade lie in constraints/GRADE.
#
# Every level is laid out on all layers from revision 3, the RTL and bench of
# the repository with the patches of revisions 2 and 3 applied to a copy
# (eco/). The repository's own RTL is revision 1, which the bench without
# patches checks. The compact derivative is the 1.125 GHz grade on a smaller
# outline, with the grade's constraints and its own flow settings
# (flow/settings_compact.tcl).
GRADES      := demosaic demosaic_1250
DERIVATIVES := demosaic_compact
ALL_LEVELS  := $(GRADES) $(DERIVATIVES)
LEVELS      ?= $(ALL_LEVELS)
GRADE       ?= demosaic
ifeq ($(filter $(GRADE),$(ALL_LEVELS)),)
$(error GRADE is '$(GRADE)', not one of $(ALL_LEVELS))
endif
export GRADE
BASE_GRADE := $(patsubst %_compact,%,$(GRADE))
REVISION   := rev3
BUILD   ?= build/$(GRADE)
CONFIG  := signoff/$(GRADE).toml
SDC_DIR := $(if $(filter demosaic,$(BASE_GRADE)),constraints,constraints/$(BASE_GRADE))
export SDC_DIR
SDC_FILES := constraints/demosaic.sdc $(wildcard $(SDC_DIR)/*.sdc)

# Committed contract of the port positions. The placement stage takes the
# scan chains' pins from it; PIN_TABLE= on the command line lets the median
# rule place them, for a new table.
# It is passed to the placement by name, not exported, so that a make of
# another level started from this one takes that level's table.
LEVEL_PIN_TABLE := $(if $(filter $(GRADE),$(DERIVATIVES)),doc/pin_table_compact.rst,doc/pin_table.rst)
PIN_TABLE ?= $(LEVEL_PIN_TABLE)

# A derivative keeps the base's pin order: its chain pins keep their side of
# the control and BIST groups, and the floorplan check compares the order
# along every edge with the base's table.
PIN_ORDER := $(if $(filter $(GRADE),$(DERIVATIVES)),doc/pin_table.rst)

# Flow settings of the level. The derivative's file reads the base's and
# changes the outline, the regions and the power grid's offsets.
FLOW_SETTINGS  := $(if $(filter $(GRADE),$(DERIVATIVES)),flow/settings_compact.tcl,flow/settings.tcl)
SETTINGS_FILES := $(sort flow/settings.tcl $(FLOW_SETTINGS))
export FLOW_SETTINGS

# TOOL COMMANDS AND FLOW STAGES
include tools/tools.mk
include eco/sources.mk
include flow/flow.mk
include flow/backend.mk
include flow/eco.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/signoff.mk
-include tests/cases.mk
include tests/d4.mk
include scripts/directions.mk
include scripts/mutants.mk

.PHONY: all model-test bench early check-floorplan ci signoff clean

all: place

model-test:
	python3 model/test_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

# The bench without coverage and mutants, for a quick run of a change.
.PHONY: bench-only
bench-only:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

early: $(BUILD)/flow/place.def
	signoff run $(CONFIG) --early $(BUILD)/flow/place.def --out $(BUILD)/signoff/early

# The pins are placed before timing-driven placement and stay fixed after it,
# so the placed layout is held to the pin table already.
check-floorplan: $(BUILD)/flow/place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/flow/place.def --settings $(FLOW_SETTINGS) --pin-table $(PIN_TABLE) --floorplan-def $(BUILD)/flow/floorplan.def$(if $(PIN_ORDER), --pin-order $(PIN_ORDER))

# The test command. The citations, the bench with coverage and mutants, the
# lock comparison (inside the bench run), the bench at DIRECTIONS of 4 to 7
# and the 1.125 GHz grade's checks come first. Then the 1.25 GHz grade is
# synthesized, placed and checked the same way, with the bench runs repeated
# at its own clk period, beside the compact derivative, which is placed on its
# own outline and checked the same way but for the bench.
ci: model-test check-citations bench bench-d4 bench-directions ci-grade
	$(MAKE) --no-print-directory -j 2 ci-grade-demosaic_1250 ci-layout-demosaic_compact

# Every citation of a document's section must name a section that it has.
.PHONY: check-citations
check-citations:
	python3 scripts/check_citations.py

# A level's placement, its early sign-off, the equivalence of its placed
# netlist and its floorplan, pin table, chain, spare and memory test path
# checks; ci-grade adds the bench at the level's period.
.PHONY: ci-grade ci-layout
ci-grade: ci-layout bench-grade

ci-layout: place equiv early check-floorplan spare-mix
	$(MAKE) --no-print-directory check-mbist MBIST_NETLIST=$(FLOW_DIR)/place.v MBIST_DEF=$(FLOW_DIR)/place.def

ci-grade-% ci-layout-%:
	$(MAKE) --no-print-directory $(patsubst %-$*,%,$@) GRADE=$*

# The whole sign-off of every level, then the project's own checks, which run
# even when the sign-off fails so that every miss is seen in one pass. The
# patched sources are written first and the layouts built from them, and the
# levels are then signed off two at a time, each with its log in
# build/signoff-LEVEL.log. LEVELS can name fewer, and SIGNOFF_ARGS adds
# options, such as --record or --release.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 2

GRADE_LAYOUTS   := $(filter $(GRADES),$(LEVELS))
COMPACT_LAYOUTS := $(filter $(DERIVATIVES),$(LEVELS))

# The two grades run side by side on two sets of cores, then the derivative.
.PHONY: layouts signoff-level
layouts:
	$(MAKE) --no-print-directory eco-src
	$(if $(GRADE_LAYOUTS),$(MAKE) --no-print-directory -j 2 $(addprefix layout-,$(GRADE_LAYOUTS)))
	$(if $(COMPACT_LAYOUTS),$(MAKE) --no-print-directory $(addprefix layout-,$(COMPACT_LAYOUTS)))

layout-%:
	$(MAKE) --no-print-directory GRADE=$* gds BACKEND_CPUS=$(if $(filter demosaic_1250,$*),0-6,7-14)

signoff: layouts
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix signoff-,$(LEVELS))

signoff-%:
	$(MAKE) --no-print-directory GRADE=$* signoff-level > build/signoff-$*.log 2>&1; \
	  status=$$?; grep -h -e '^SIGNOFF' -e 'own checks' build/signoff-$*.log; exit $$status

signoff-level: gds handoff
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(GRADE) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
