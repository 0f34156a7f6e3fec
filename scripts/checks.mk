EQUIV_DIR  := $(BUILD)/equiv
CHECKS_DIR := $(BUILD)/checks

# Views of the cells that synthesis may place, and of the macros.
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBERTY := $(foreach vt,LVT SLVT,\
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,\
    $(CHECK_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
  $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(CHECK_LIB_DIR)/$(macro).lib)

MACRO_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

# The RTL instantiates these cells too. Netlists take them from the cell models.
RTL_CELL_MODELS := tb/models/AO22x1_ASAP7_75t_L.sv

.PHONY: equiv scan-sim reset-sim bench-grade

# PLACED NETLIST
$(FLOW_DIR)/place.v: $(FLOW_DIR)/place.odb flow/write_netlist.tcl
	BUILD_DIR=$(BUILD) $(LAYOUT_RUN) flow/write_netlist.tcl > $(FLOW_DIR)/write_netlist.log 2>&1 || { tail -20 $(FLOW_DIR)/write_netlist.log; exit 1; }

# EQUIVALENCE
# The synthesized netlist is proved against the RTL, then the placed netlist
# (scan flops swapped and stitched, repaired) against the synthesized one.
equiv: $(SYNTH_DIR)/demosaic.v $(FLOW_DIR)/place.v
	@mkdir -p $(EQUIV_DIR)
	@echo "equivalence: RTL, $(SYNTH_DIR)/demosaic.v, $(FLOW_DIR)/place.v"
	@$(EQUIV_RUN) $(EQUIV_DIR) $(DIRECTIONS) "$(CHECK_LIBERTY)" $(SYNTH_DIR)/demosaic.v $(FLOW_DIR)/place.v -- $(RTL_FILES)

# SCAN SHIFT
# SCAN_NETLIST and SCAN_REPORT can name another stitched netlist.
SCAN_NETLIST ?= $(FLOW_DIR)/place.v
SCAN_REPORT  ?= $(FLOW_DIR)/scan_chains.txt

$(CHECKS_DIR)/cells.v: tools/tools.mk
	@mkdir -p $(@D)
	$(call CELL_MODELS,$(CHECK_LIBERTY),$@) > $(CHECKS_DIR)/cells.log 2>&1 || { tail -20 $(CHECKS_DIR)/cells.log; exit 1; }

scan-sim: $(CHECKS_DIR)/cells.v $(SCAN_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(CHECKS_DIR)/scan
	@printf '%s\n' $(CHECKS_DIR)/cells.v $(MACRO_MODELS) $(SCAN_NETLIST) scripts/scan_shift_sim.sv > $(CHECKS_DIR)/scan/files.f
	$(call SIM_NETLIST_RUN,$(CHECKS_DIR)/scan/files.f,scan_shift_sim) +chains=$(SCAN_REPORT) \
	  +flops=$$(grep -cE '^\s*S?DF[A-Za-z0-9]*_ASAP7' $(SCAN_NETLIST)) > $(CHECKS_DIR)/scan/sim.log 2>&1; \
	  status=$$?; grep -h 'scan_shift_sim:' $(CHECKS_DIR)/scan/sim.log; exit $$status

# POWER-UP RESET
# RESET_RTL can name another set of RTL files. RESET_SIM_ARGS is added to the
# simulator command, for example to set CORE_RESET_CYCLES with SIM_PARAM.
RESET_RTL      ?= $(RTL_FILES)
RESET_SIM_ARGS ?=

reset-sim: $(RESET_RTL) scripts/reset_x_sim.sv
	@mkdir -p $(CHECKS_DIR)/reset
	@printf '%s\n' $(MACRO_MODELS) $(RTL_CELL_MODELS) $(RESET_RTL) scripts/reset_x_sim.sv > $(CHECKS_DIR)/reset/files.f
	$(call SIM_RUN,$(CHECKS_DIR)/reset/files.f,reset_x_sim)$(if $(RESET_SIM_ARGS), $(RESET_SIM_ARGS)) > $(CHECKS_DIR)/reset/sim.log 2>&1; \
	  status=$$?; grep -h 'reset_x_sim:' $(CHECKS_DIR)/reset/sim.log; exit $$status

# BENCH AT THE GRADE'S PERIOD
# The sign-off runs the bench at the design description's clk period. A grade
# with another period runs every bench run again at its own, because the
# handshakes between clk and reg_clk then meet at another ratio. BENCH_RTL can
# name another set of RTL files; an ECO level takes its patched bench and
# description (DESIGN_JSON, BENCH_TB).
BENCH_RTL       ?= $(RTL_FILES)
BENCH_GRADE_DIR := $(CHECKS_DIR)/bench_grade

bench-grade:
	@mkdir -p $(BENCH_GRADE_DIR)
	@read -r period relation < <(python3 scripts/grade_period.py signoff/$(GRADE).limits.toml $(DESIGN_JSON)) || exit 1; \
	if [ "$$relation" = same ]; then \
	  echo "bench-grade: clk at $$period ns is the design description's period, at which the sign-off runs the bench; nothing to add"; exit 0; \
	fi; \
	printf '%s\n' $(wildcard tb/models/*.sv) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_GRADE_DIR)/files.f; \
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BENCH_GRADE_DIR)/plusargs.txt || exit 1; \
	status=0; runs=0; \
	while read -r args; do \
	  runs=$$((runs + 1)); \
	  $(call SIM_RUN,$(BENCH_GRADE_DIR)/files.f,demosaic_tb) $$args +period_ns=$$period > $(BENCH_GRADE_DIR)/run$$runs.log 2>&1 < /dev/null; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_GRADE_DIR)/run$$runs.log; then \
	    echo "bench-grade $$args: pass"; \
	  else \
	    echo "bench-grade $$args: FAIL (exit $$code, $(BENCH_GRADE_DIR)/run$$runs.log)"; status=1; \
	  fi; \
	done < $(BENCH_GRADE_DIR)/plusargs.txt; \
	if [ $$runs -eq 0 ]; then echo "bench-grade: no bench runs found"; status=1; fi; \
	echo "bench-grade: $$runs runs at clk $$period ns, $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$status
