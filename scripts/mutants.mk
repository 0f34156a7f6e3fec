# MUTANT CO-SIMULATION
# The survivors of the sign-off's mutant draw, each simulated beside an
# unchanged copy of the patched RTL under one random stimulus, with a
# control mutant that the stimulus must show. Each mutant is a copy of the
# patched RTL with one edit (scripts/mutant_copy.py) and its module names
# suffixed, so that both copies elaborate in one simulation.
#
# A survivor passes with no difference at any output, the control with at
# least one. A run that does not end, ends with an error or leaves no result
# line fails, and so does a mutant whose instance site is not found exactly
# once.
MUTANT_SURVIVORS      ?= read_bank3 collar_enable_reset
MUTANT_CONTROL        ?= read_bank1
MUTANT_CYCLES         ?= 100000000
MUTANT_TIMEOUT        ?= 1200
MUTANT_CPUS           ?= 0-3
MUTANT_DIR            := $(abspath $(BUILD)/mutant-cosim)

# MUTANT_SITE moves the site of a mutant that has one, for a fault run.
MUTANT_SITE ?=

.PHONY: mutant-cosim

mutant-cosim: $(RTL_FILES) scripts/mutant_copy.py scripts/mutant_cosim.sv
	@test -n '$(strip $(MUTANT_SURVIVORS))' -a -n '$(strip $(MUTANT_CONTROL))' || { echo "mutant-cosim: no survivor or no control given"; exit 1; }
	@rm -rf $(MUTANT_DIR)
	@mkdir -p $(MUTANT_DIR)
	@for mutant in $(MUTANT_SURVIVORS) $(MUTANT_CONTROL); do \
	  python3 scripts/mutant_copy.py --mutant $$mutant --out $(MUTANT_DIR)/$$mutant/rtl$(if $(MUTANT_SITE), --site '$(MUTANT_SITE)') $(RTL_FILES) || exit 1; \
	  { printf '%s\n' $(abspath $(MACRO_MODELS) $(RTL_CELL_MODELS) $(RTL_FILES)); \
	    ls $(MUTANT_DIR)/$$mutant/rtl/*.sv; \
	    echo $(abspath scripts/mutant_cosim.sv); } > $(MUTANT_DIR)/$$mutant/files.f; \
	done
	@echo "mutant-cosim: $(MUTANT_SURVIVORS) and the control $(MUTANT_CONTROL) side by side on CPUs $(MUTANT_CPUS), $(MUTANT_CYCLES) clk cycles each"
	@for mutant in $(MUTANT_SURVIVORS) $(MUTANT_CONTROL); do \
	  ( cd $(MUTANT_DIR)/$$mutant && start=$$(date +%s) \
	    && timeout $(MUTANT_TIMEOUT) taskset -c $(MUTANT_CPUS) $(call SIM_RUN,files.f,mutant_cosim) +cycles=$(MUTANT_CYCLES) > sim.log 2>&1 < /dev/null; \
	    echo $$? $$(( $$(date +%s) - start )) > status ) & \
	done; \
	wait
	@status=0; \
	for mutant in $(MUTANT_SURVIVORS) $(MUTANT_CONTROL); do \
	  log=$(MUTANT_DIR)/$$mutant/sim.log; \
	  read -r code seconds < $(MUTANT_DIR)/$$mutant/status || { code=none; seconds=0; }; \
	  result=$$(grep -h '^mutant_cosim: RESULT' $$log); \
	  count=$$(echo "$$result" | sed -n 's/^mutant_cosim: RESULT \([0-9]*\) differences.*/\1/p'); \
	  sites=$$(grep -c '^mutant_cosim: mutant site' $$log); \
	  expected_sites=$$(cat $(MUTANT_DIR)/$$mutant/rtl/*.sv | grep -c 'MUTANT_SITE = '); \
	  if [ "$$code" != 0 ] || [ -z "$$count" ]; then \
	    verdict="FAIL (exit $$code, no result line)"; \
	  elif [ "$$sites" != "$$expected_sites" ]; then \
	    verdict="FAIL (the site was found $$sites times, expected $$expected_sites)"; \
	  elif [ $$mutant = $(MUTANT_CONTROL) ] && [ "$$count" -eq 0 ]; then \
	    verdict="FAIL (the control shows no difference)"; \
	  elif [ $$mutant != $(MUTANT_CONTROL) ] && [ "$$count" -ne 0 ]; then \
	    verdict="FAIL (the survivor differs)"; \
	  else \
	    verdict=pass; \
	  fi; \
	  role=$$([ $$mutant = $(MUTANT_CONTROL) ] && echo control || echo survivor); \
	  summary=$${result#mutant_cosim: RESULT }; \
	  echo "mutant-cosim $$role $$mutant: $$verdict$${summary:+, $$summary}, $$seconds s"; \
	  grep -h -e '^mutant_cosim: .* frames (' -e 'register accesses' -e 'original sent' -e 'capture differs' $$log | sed 's/^mutant_cosim: /  /'; \
	  [ "$$verdict" = pass ] || { grep -m 5 -h -e 'difference at' -e 'rror' $$log; status=1; }; \
	done; \
	echo "mutant-cosim: $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$status
