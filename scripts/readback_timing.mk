# READBACK TIMING
# The same boundary (the mode's clocks, plain port delays, drivers, loads,
# constant ports and propagated clocks) is put on the Liberty view alone and
# on the netlist with the corner's SPEF, once at the SDC's own drivers and
# loads and once at the weak point. Every port figure must agree within the
# bar of its point. The weak point reads the tables between their index
# points, so its bar adds their interpolation error (Integration notes,
# section Read-back).
# An arc that misses its bar for a stated cause is listed, with the
# difference that it may reach, in READBACK_TIMING_LISTED.
READBACK_TIMING_BARS := --bar-own 2.0 --bar-weak 3.0

READBACK_REPORTS += $(foreach view,$(READBACK_VIEWS),$(READBACK_DIR)/timing_$(view).txt)

# The session reports stay for reading, although make sees them as
# intermediate files.
.PRECIOUS: $(READBACK_DIR)/boundary_%/ports.txt $(READBACK_DIR)/boundary_%/netlist.txt $(READBACK_DIR)/boundary_%/view.txt

readback_mode   = $(word 1,$(subst _, ,$(1)))
readback_corner = $(word 2,$(subst _, ,$(1)))

# BOUNDARY BY MODE
$(READBACK_DIR)/boundary_%/ports.txt: $(READBACK_SDC) $(READBACK_FROM)/demosaic.v scripts/readback_timing.py
	@mkdir -p $(@D)
	python3 scripts/readback_timing.py boundary --sdc $(READBACK_FROM)/demosaic_$(call readback_mode,$*).sdc \
	  --netlist $(READBACK_FROM)/demosaic.v --out-dir $(@D) > $(@D)/boundary.log 2>&1 \
	  || { rm -f $@; cat $(@D)/boundary.log; exit 1; }

# TIMER SESSIONS
$(READBACK_DIR)/boundary_%/netlist.txt: $(READBACK_DIR)/boundary_%/ports.txt $(READBACK_FROM)/demosaic.v $(READBACK_SPEF) \
  scripts/readback_boundary.tcl
	SIDE=netlist READBACK_FROM=$(READBACK_FROM) MODE=$(call readback_mode,$*) CORNER=$(call readback_corner,$*) WORK=$(@D) REPORT=$@ \
	  LIBERTY_FILES="$(call readback_libs,$(call readback_corner,$*))" \
	  sta -no_splash -threads $(THREADS) -exit scripts/readback_boundary.tcl > $(@D)/netlist.log 2>&1 \
	  || { rm -f $@; grep -v '^Warning 1212' $(@D)/netlist.log | tail -20; exit 1; }

$(READBACK_DIR)/boundary_%/view.txt: $(READBACK_DIR)/boundary_%/ports.txt $(READBACK_FROM)/demosaic_%.lib scripts/readback_boundary.tcl
	SIDE=view READBACK_FROM=$(READBACK_FROM) MODE=$(call readback_mode,$*) CORNER=$(call readback_corner,$*) WORK=$(@D) REPORT=$@ \
	  LIBERTY_FILES="$(call readback_libs,$(call readback_corner,$*))" \
	  sta -no_splash -threads $(THREADS) -exit scripts/readback_boundary.tcl > $(@D)/view.log 2>&1 \
	  || { rm -f $@; grep -v '^Warning 1212' $(@D)/view.log | tail -20; exit 1; }

# COMPARISON
READBACK_TIMING_LISTED := scripts/readback_timing_listed.txt

$(READBACK_DIR)/timing_%.txt: $(READBACK_DIR)/boundary_%/netlist.txt $(READBACK_DIR)/boundary_%/view.txt scripts/readback_timing.py \
  $(READBACK_TIMING_LISTED)
	python3 scripts/readback_timing.py compare --view $(READBACK_DIR)/boundary_$*/view.txt --netlist $(READBACK_DIR)/boundary_$*/netlist.txt \
	  --level $(GRADE) --mode $(call readback_mode,$*) --corner $(call readback_corner,$*) $(READBACK_TIMING_BARS) \
	  --listed $(READBACK_TIMING_LISTED) --out $@ > $(READBACK_DIR)/timing_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(READBACK_DIR)/timing_$*.log; exit 1; }
