# READBACK ACCESS
# The LEF in the router. A top generated into the read-back folder holds the
# block on a die 20 um wider on every side, with one die pin facing each
# signal pin, and the router joins each pair on one net.
ACCESS_DIR      := $(READBACK_DIR)/access
ACCESS_MARGIN   := 20
ACCESS_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ACCESS_TIMEOUT  := 900

READBACK_REPORTS += $(READBACK_DIR)/access.txt

$(READBACK_DIR)/access.txt: $(READBACK_FROM)/demosaic.lef scripts/access_top.py flow/access_trial.tcl scripts/access_check.py flow/settings.tcl
	@rm -rf $(ACCESS_DIR)
	@mkdir -p $(ACCESS_DIR)
	{ python3 scripts/access_top.py --lef $< --margin $(ACCESS_MARGIN) --out-dir $(ACCESS_DIR) \
	  && ACCESS_DIR=$(ACCESS_DIR) ACCESS_LEF=$< timeout $(ACCESS_TIMEOUT) $(LAYOUT_RUN) flow/access_trial.tcl > $(ACCESS_DIR)/route.log 2>&1 \
	  && python3 scripts/access_check.py --tech-lef $(ACCESS_TECH_LEF) --lef $< --routed $(ACCESS_DIR)/routed.def \
	    --drc $(ACCESS_DIR)/drc.rpt --status $(ACCESS_DIR)/route_status.txt --report $@; } > $(READBACK_DIR)/access.log 2>&1 \
	  || { rm -f $@; tail -5 $(ACCESS_DIR)/route.log; tail -20 $(READBACK_DIR)/access.log; exit 1; }
