# The project's own sign-off checks on the finished layout. Each runs even
# when an earlier one fails, and own-checks fails if any of them does.

OWN_CHECKS := check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback

# The co-simulation of the surviving mutants depends on the RTL alone, so it
# runs once, at the 1.125 GHz grade.
OWN_CHECKS += $(if $(filter demosaic,$(GRADE)),mutant-cosim)

.PHONY: own-checks check-floorplan-final check-mbist check-shift-constraints scan-sim-final

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# FLOORPLAN
# At an ECO level the spares in use are held to the spare-use log.
# The report stays in the flow folder for the run records.
check-floorplan-final: $(FLOW_DIR)/final.def $(SPARE_USE_LOG)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/final.def --settings $(FLOW_SETTINGS) --pin-table $(PIN_TABLE) \
	  --floorplan-def $(FLOW_DIR)/floorplan.def$(if $(PIN_ORDER), --pin-order $(PIN_ORDER))$(if $(SPARE_USE_LOG), --used-spares $(SPARE_USE_LOG)) > $(FLOW_DIR)/check_floorplan.txt; \
	  status=$$?; cat $(FLOW_DIR)/check_floorplan.txt; exit $$status

# MEMORY TEST PATHS
# MBIST_NETLIST and MBIST_DEF can name the placed layout instead. With an
# empty MBIST_DEF the distance of each test mux to its pin is not checked.
MBIST_NETLIST ?= $(FLOW_DIR)/final.v
MBIST_DEF     ?= $(FLOW_DIR)/final.def
MACRO_LEFS    := $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# The layout files are not prerequisites, so that the check can run on a copy
# of the build without remaking them. A missing file fails the check.
check-mbist:
	@mkdir -p $(CHECKS_DIR)/mbist
	@python3 scripts/check_mbist.py --netlist $(MBIST_NETLIST) --liberty $(CHECK_LIBERTY) \
	  $(if $(MBIST_DEF),--def $(MBIST_DEF) --lef $(MACRO_LEFS)) > $(CHECKS_DIR)/mbist/check.log; \
	  status=$$?; cat $(CHECKS_DIR)/mbist/check.log; exit $$status

# SCAN SHIFT OF THE FINAL NETLIST
# The chains are those traced from the final database at hand-off, because
# repair after placement may have put buffers into them.
scan-sim-final:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FLOW_DIR)/final.v SCAN_REPORT=$(FLOW_DIR)/scan_chains.txt

# SHIFT CONSTRAINTS ON THE FINAL NETLIST
# The grade's shift constraints must find one scan output gate for each scan
# output on the stitched netlist. SHIFT_NETLIST can name another netlist; it
# is not a prerequisite, and a missing file fails the check.
SHIFT_NETLIST ?= $(FLOW_DIR)/final.v

check-shift-constraints:
	@NETLIST=$(SHIFT_NETLIST) LIBERTY_FILES="$(CHECK_LIBERTY)" sta -no_splash -threads $(THREADS) -exit scripts/check_shift_sdc.tcl 2>&1 \
	  | grep -v '^Warning' | grep 'check-shift-constraints' ; exit $${PIPESTATUS[0]}
