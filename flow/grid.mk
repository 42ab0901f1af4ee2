# ----------------------------------------------------------------------------
# grid.mk  Static drop and current density of the supply grid
# ----------------------------------------------------------------------------

.PHONY: grid-stress bist-grid

# ---------------------------------------------------------------- inputs
# The sign-off run's power table of the stress run gives every cell's
# power.  The SRAMs take theirs from the access counts of the same run and
# the Liberty at the power analysis corner (typical), see the tool notes.
GRID_POWER       ?= $(SIGNOFF_OUT)/power/instances.tsv
GRID_SCALE       := 1.25
GRID_LIMIT_PCT   := 2.0
GRID_THREADS     ?= 2
GRID_CLOCK_MHZ   := 120
SRAM_TYP_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
STRESSGRID       ?= $(LEVEL_CHECKS)/stressgrid
BISTGRID         ?= $(LEVEL_CHECKS)/bistgrid
BIST_SLOTS       ?= 0 1 2 3

$(STRESSGRID)/sram_power.txt: $(SRAM_COUNT_OUT)/counts.txt $(SRAM_TYP_LIB) scripts/sram_access_power.py
	@mkdir -p $(@D)
	python3 scripts/sram_access_power.py --lib $(SRAM_TYP_LIB) --counts $< --port A_ > $@ || { cat $@; rm $@; exit 1; }

$(BISTGRID)/sram_power.txt: $(SRAM_TYP_LIB) scripts/sram_access_power.py
	@mkdir -p $(@D)
	python3 scripts/sram_access_power.py --lib $< --clock-mhz $(GRID_CLOCK_MHZ) > $@ || { cat $@; rm $@; exit 1; }

# grid_run OUTPUT_DIR, SLOT
# Each analysis runs in a session of its own.  The layout tool's solver read
# a dead-end Metal1 rail about eight times too resistive, so OpenROAD
# solves the grid, as the sign-off command does.
define grid_run
	@mkdir -p $(1)
	FPF_LEVEL=$(FLOW_LEVEL) FPF_BUILD=$(LEVEL_BUILD) FPF_GRID_OUT=$(1) FPF_GRID_SLOT=$(2) FPF_GRID_POWER=$(GRID_POWER) FPF_GRID_SCALE=$(GRID_SCALE) \
	FPF_GRID_SRAM_POWER=$(STRESSGRID)/sram_power.txt \
	FPF_GRID_BIST_W=$$(awk '$$1 == "macro_w" {print $$2}' $(BISTGRID)/sram_power.txt) \
	FPF_IR_LIMIT_PCT=$(GRID_LIMIT_PCT) FPF_THREADS=$(GRID_THREADS) \
	    openroad -no_splash -threads $(GRID_THREADS) -exit flow/grid_static.tcl > $(1)/grid.log 2>&1; \
	    status=$$?; test -s $(1)/grid.txt && cat $(1)/grid.txt || tail -3 $(1)/grid.log; exit $$status
	python3 scripts/check_current_density.py --ir $(1) --def $(LEVEL_BUILD)/6_final.def $(LAYOUT_LEFS) \
	    > $(1)/density.log 2>&1; status=$$?; \
	    grep -E '^(Worst|PASS|FAIL)' $(1)/density.log | sed 's/^/  /'; exit $$status
endef

# ---------------------------------------------------------------- stress run
$(STRESSGRID)/grid.txt: $(LEVEL_BUILD)/6_final.def $(STRESSGRID)/sram_power.txt $(BISTGRID)/sram_power.txt \
                        $(GRID_POWER) flow/grid_static.tcl scripts/check_current_density.py FORCE
	$(call grid_run,$(STRESSGRID),)

grid-stress: $(STRESSGRID)/grid.txt

# ---------------------------------------------------------------- one slot under BIST
# One line slot (four SRAMs) runs March C- at the core clock, an access
# every cycle, on top of the stress run's power of everything else.
$(BISTGRID)/slot%/grid.txt: $(LEVEL_BUILD)/6_final.def $(STRESSGRID)/sram_power.txt $(BISTGRID)/sram_power.txt \
                            $(GRID_POWER) flow/grid_static.tcl scripts/check_current_density.py FORCE
	$(call grid_run,$(BISTGRID)/slot$*,$*)

bist-grid: $(foreach slot,$(BIST_SLOTS),$(BISTGRID)/slot$(slot)/grid.txt)
