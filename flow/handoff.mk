# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views and the grid under memory BIST
# ----------------------------------------------------------------------------

.PHONY: handoff bist-grid

# ---------------------------------------------------------------- hand-off views
HANDOFF          := build/handoff
HANDOFF_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fpf_$(corner).lib)
HANDOFF_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fpf_$(corner).spef)
HANDOFF_SDCS     := $(addprefix $(HANDOFF)/,$(SDC))
PIN_ORDERS       := $(foreach edge,west north east,$(BUILD)/pins_$(edge).txt)
HANDOFF_VIEWS    := $(HANDOFF)/fpf.gds $(HANDOFF)/fpf.lef $(HANDOFF)/fpf.v $(HANDOFF_LIBS) $(HANDOFF_SPEFS) \
                    $(HANDOFF_SDCS) $(addprefix $(HANDOFF)/,$(notdir $(PIN_ORDERS)))
HANDOFF_LOGS     := $(HANDOFF)/logs
HANDOFF_ENV       = FPF_HANDOFF=$(HANDOFF)

$(PIN_ORDERS): $(BUILD)/2_4_pin_place.odb

$(HANDOFF)/fpf.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/fpf.v: $(BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pins_%.txt: $(BUILD)/pins_%.txt
	@mkdir -p $(@D)
	cp $< $@

# The mode files source the shared clocks file by its path from the project
# root, which the copies keep under their own constraints folder.
$(HANDOFF)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/fpf.lef: $(BUILD)/6_final.odb flow/7_1_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(PNR) $(PNR_FLAGS) flow/7_1_abstract.tcl > $(HANDOFF_LOGS)/7_1_abstract.log 2>&1

# The timing views read the functional constraints in one file, without
# set_driving_cell, which would add the slow input buffer to every arc.
$(HANDOFF)/fpf_func_views.sdc: constraints/fpf_func.sdc constraints/fpf_clocks.sdc
	@mkdir -p $(@D)
	sed -e '/^source constraints\/fpf_clocks.sdc/{r constraints/fpf_clocks.sdc' -e 'd}' $< \
	    | grep -v '^set_driving_cell' > $@

$(HANDOFF)/fpf_%.lib $(HANDOFF)/fpf_%.spef: $(BUILD)/6_final.odb $(HANDOFF)/fpf_func_views.sdc flow/7_2_timing_model.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) FPF_CORNER=$* FPF_VIEWS_SDC=$(HANDOFF)/fpf_func_views.sdc \
	    $(PNR) $(PNR_FLAGS) flow/7_2_timing_model.tcl > $(HANDOFF_LOGS)/7_2_timing_model_$*.log 2>&1
	@tail -1 $(HANDOFF_LOGS)/7_2_timing_model_$*.log

# OpenROAD must read the abstract, and every Liberty view must parse and
# hold every port of the netlist.
handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_ENV) FPF_NETLIST=$(HANDOFF)/fpf.v FPF_LIBS="$(HANDOFF_LIBS)" \
	    openroad -no_splash -exit flow/7_3_check_views.tcl > $(HANDOFF_LOGS)/7_3_check_views.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(HANDOFF_LOGS)/7_3_check_views.log; exit 1; }
	@grep -E '^(PASS|  )' $(HANDOFF_LOGS)/7_3_check_views.log
	@cd $(HANDOFF) && ls -l --block-size=K $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)) | awk '{printf "  %8s  %s\n", $$5, $$9}'

# ---------------------------------------------------------------- grid under BIST
# One line slot (four SRAMs) runs March C- at the core clock on top of the
# stress run's logic power.  Each slot is solved in a session of its own.
# The layout tool's solver read a dead-end Metal1 rail about eight times too
# resistive, so OpenROAD solves the grid, as the sign-off command does.
BISTGRID         ?= build/bistgrid
BIST_SLOTS       ?= 0 1 2 3
BIST_CLOCK_MHZ   := 120
BIST_POWER       ?= $(SIGNOFF_OUT)/power/instances.tsv
BIST_SCALE       ?= 1
BIST_LIMIT_PCT   ?= $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/fpf.limits.toml", "rb"))["limits"]["ir_drop_pct"])')
BIST_THREADS     ?= 2
SRAM_TYP_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
BIST_GRIDS        = $(foreach slot,$(BIST_SLOTS),$(BISTGRID)/slot$(slot)/grid.txt)
BIST_RESULTS      = $(foreach slot,$(BIST_SLOTS),$(BISTGRID)/slot$(slot)/density.txt)

$(BISTGRID)/sram_power.txt: $(SRAM_TYP_LIB) scripts/sram_access_power.py
	@mkdir -p $(@D)
	python3 scripts/sram_access_power.py --lib $< --clock-mhz $(BIST_CLOCK_MHZ) > $@ || { cat $@; rm $@; exit 1; }

$(BISTGRID)/slot%/grid.txt: $(BUILD)/6_final.def $(BISTGRID)/sram_power.txt $(BIST_POWER) flow/bist_grid.tcl FORCE
	@mkdir -p $(@D)
	FPF_BIST_OUT=$(@D) FPF_BIST_SLOT=$* FPF_BIST_POWER=$(BIST_POWER) FPF_BIST_SCALE=$(BIST_SCALE) \
	FPF_BIST_SRAM_W=$$(awk '$$1 == "macro_w" {print $$2}' $(BISTGRID)/sram_power.txt) \
	FPF_IR_LIMIT_PCT=$(BIST_LIMIT_PCT) FPF_THREADS=$(BIST_THREADS) \
	    openroad -no_splash -threads $(BIST_THREADS) -exit flow/bist_grid.tcl > $(@D)/grid.log 2>&1; \
	    status=$$?; test -s $@ && cat $@ || tail -3 $(@D)/grid.log; exit $$status

$(BISTGRID)/slot%/density.txt: $(BISTGRID)/slot%/grid.txt scripts/check_current_density.py
	python3 scripts/check_current_density.py --ir $(@D) --def $(BUILD)/6_final.def \
	    --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --lef $(SRAM_LEF) \
	    > $(@D)/density.log 2>&1; status=$$?; \
	    grep -E '^(Worst|PASS|FAIL)' $(@D)/density.log | sed 's/^/  slot $* /'; \
	    test $$status -eq 0 && cp $(@D)/density.log $@

bist-grid: $(BIST_GRIDS) $(BIST_RESULTS)
	@cat $(BISTGRID)/sram_power.txt
	@cat $(BIST_GRIDS)
	@grep -H '^Worst' $(BIST_RESULTS)
