# SOURCES OF A REVISION
# A revision's RTL and bench are the base's with the patches of every
# revision up to it applied in order (REVISION_PATCH_DIRS), in a copy in the
# build folder that every level of the revision shares. A patch that does not
# apply stops make.
ifneq ($(REVISION),)
include eco/$(REVISION)/revision.mk

ECO_PATCHES := $(wildcard $(foreach dir,$(REVISION_PATCH_DIRS),$(dir)/rtl.patch $(dir)/tb.patch))
ECO_SRC     := build/$(REVISION)/src
ECO_BASE    := $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) design.json

build/$(REVISION)/src.mk: $(ECO_PATCHES) $(ECO_BASE) eco/apply.py
	@mkdir -p $(@D)
	python3 eco/apply.py --patches $(ECO_PATCHES) --out $(ECO_SRC) --prefix $(ECO_SRC) --makefile $@.new
	@mv $@.new $@

-include build/$(REVISION)/src.mk

RTL_FILES   := $(ECO_RTL_FILES)
DESIGN_JSON := $(ECO_SRC)/design.json
BENCH_TB    := $(ECO_SRC)/tb/demosaic_tb.sv
endif
DESIGN_JSON ?= design.json
BENCH_TB    ?= tb/demosaic_tb.sv

.PHONY: eco-src
eco-src:
	$(MAKE) --no-print-directory build/$(REVISION)/src.mk
