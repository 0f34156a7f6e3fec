# BENCH AT OTHER DIRECTIONS
# The bench looks for the cases of another count in tests/cases_dN below the
# folder that it runs in, so the cases are written into the build folder and
# the simulator runs there. Should the count not reach the bench, it looks in
# tests/cases instead, which is not there, and the run fails.

DIRECTIONS_DIR    := $(abspath $(BUILD)/bench-directions)
DIRECTIONS_COUNTS := 5 6 7
DIRECTIONS_RUNS   := workload gaps

# A folder of case files given here replaces the cases of every count, for
# the fault run (DIRECTIONS_CASE_DIR=tests/cases_d4 DIRECTIONS_COUNTS=5).
DIRECTIONS_CASE_DIR ?=

.PHONY: bench-directions

bench-directions:
	@test -n '$(call SIM_PARAM,DIRECTIONS,5)' -a -n '$(call SIM_DEFINE,BENCH_DIRECTIONS)' || { echo "bench-directions: SIM_PARAM or SIM_DEFINE is not defined"; exit 1; }
	@test -n '$(strip $(DIRECTIONS_COUNTS))' -a -n '$(strip $(DIRECTIONS_RUNS))' || { echo "bench-directions: no count or no run given"; exit 1; }
	@mkdir -p $(DIRECTIONS_DIR)
	@printf '%s\n' $(abspath $(wildcard tb/models/*.sv) $(RTL_FILES) $(BENCH_TB)) > $(DIRECTIONS_DIR)/files.f
	@status=0; \
	for count in $(DIRECTIONS_COUNTS); do \
	  cases=$(DIRECTIONS_DIR)/tests/cases_d$$count; \
	  rm -rf $$cases; \
	  if [ -n '$(DIRECTIONS_CASE_DIR)' ]; then \
	    mkdir -p $$cases && cp $(addprefix $(DIRECTIONS_CASE_DIR)/,$(addsuffix .hex,$(DIRECTIONS_RUNS))) $$cases/ \
	      && echo "bench-directions $$count: cases taken from $(DIRECTIONS_CASE_DIR)"; \
	  else \
	    python3 tests/gen_cases.py --directions $$count --out $$cases $(DIRECTIONS_RUNS); \
	  fi || { echo "bench-directions $$count: FAIL (no cases)"; status=1; continue; }; \
	  for run in $(DIRECTIONS_RUNS); do \
	    log=$(DIRECTIONS_DIR)/$$run-d$$count.log; \
	    ( cd $(DIRECTIONS_DIR) && $(call SIM_RUN,files.f,demosaic_tb) $(call SIM_PARAM,DIRECTIONS,$$count) $(call SIM_DEFINE,BENCH_DIRECTIONS) +test=$$run ) > $$log 2>&1 < /dev/null; \
	    code=$$?; \
	    if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	      echo "bench-directions $$count $$run: pass"; \
	    else \
	      echo "bench-directions $$count $$run: FAIL (exit $$code, $$log)"; \
	      grep -m 5 -h -e '^ERROR' -e '^BENCH FAIL' -e 'error' $$log; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
