SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 4

# SPEED GRADE
# Each grade has its sign-off configuration signoff/GRADE.toml, its mode
# constraints and its own build folder, build/GRADE. The RTL, the outline and
# the pin plan are the same for every grade. The 1.125 GHz grade's mode
# constraints stay in constraints/, where the design description names them;
# those of another grade lie in constraints/GRADE.
GRADES  := demosaic demosaic_1250
GRADE   ?= demosaic
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is '$(GRADE)', not one of $(GRADES))
endif
export GRADE
BUILD   ?= build/$(GRADE)
CONFIG  := signoff/$(GRADE).toml
SDC_DIR := $(if $(filter demosaic,$(GRADE)),constraints,constraints/$(GRADE))
export SDC_DIR
SDC_FILES := constraints/demosaic.sdc $(wildcard $(SDC_DIR)/*.sdc)

# Committed contract of the port positions. The placement stage takes the
# scan chains' pins from it; PIN_TABLE= on the command line lets the median
# rule place them, for a new table.
PIN_TABLE ?= doc/pin_table.rst
export PIN_TABLE

# TOOL COMMANDS AND FLOW STAGES
include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/signoff.mk
-include tests/cases.mk
include tests/d4.mk

.PHONY: all model-test bench early check-floorplan ci signoff clean

all: place

model-test:
	python3 model/test_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

early: $(BUILD)/flow/place.def
	signoff run $(CONFIG) --early $(BUILD)/flow/place.def --out $(BUILD)/signoff/early

# The pins are placed before timing-driven placement and stay fixed after it,
# so the placed layout is held to the pin table already.
check-floorplan: $(BUILD)/flow/place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/flow/place.def --settings flow/settings.tcl --pin-table $(PIN_TABLE)

# The test command. The bench, the lock comparison (inside the bench run) and
# the 1.125 GHz grade's checks come first; then the 1.25 GHz grade is
# synthesized, placed and checked the same way, and its bench runs are
# repeated at its own clk period.
ci: model-test bench bench-d4 ci-grade
	$(MAKE) --no-print-directory ci-grade GRADE=demosaic_1250

.PHONY: ci-grade
ci-grade: place equiv early check-floorplan spare-mix bench-grade
	$(MAKE) --no-print-directory check-mbist MBIST_NETLIST=$(FLOW_DIR)/place.v MBIST_DEF=$(FLOW_DIR)/place.def

# The whole sign-off, then the project's own checks, which run even when
# the sign-off fails so that every miss is seen in one pass.
# SIGNOFF_ARGS adds options, such as --record or --release.
SIGNOFF_ARGS ?=

signoff: gds handoff
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(GRADE) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
