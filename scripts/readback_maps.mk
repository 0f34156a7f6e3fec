# READBACK MAPS
# The scan and MBIST maps are held to the delivered netlist alone, with the
# pin directions and functions of the slow libraries.
READBACK_REPORTS += $(READBACK_DIR)/maps.txt

$(READBACK_DIR)/maps.txt: $(READBACK_FROM)/demosaic.v $(READBACK_FROM)/scan_chains.txt $(READBACK_FROM)/scan_order.txt \
  $(READBACK_FROM)/mbist_status.txt scripts/readback_maps.py
	@mkdir -p $(@D)
	python3 scripts/readback_maps.py --netlist $(READBACK_FROM)/demosaic.v --chains $(READBACK_FROM)/scan_chains.txt \
	  --order $(READBACK_FROM)/scan_order.txt --mbist $(READBACK_FROM)/mbist_status.txt \
	  --liberty $(call readback_libs,slow) --report $@ > $(READBACK_DIR)/maps.log 2>&1 \
	  || { rm -f $@; tail -20 $(READBACK_DIR)/maps.log; exit 1; }
