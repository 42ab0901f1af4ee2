# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views and their checks
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-1.1 handoff-1.0 handoff-fpf16 handoff-2.1 handoff-1.2 handoff-2.2 handoff-views ir-map

# ---------------------------------------------------------------- levels
# The block keeps its name in both releases.  Release 1.1 is handed off
# from the ECO's final database, and release 1.0 can be rebuilt beside it.
# The speed grade is a block of its own, whose views carry its top's name,
# and its change 2.1 is handed off under the same name.  Every level is
# built even when an earlier one fails.
# Each level's views depend on its final database, so a changed layout input
# rebuilds the layout first.  To hand off a signed-off database as it stands,
# call make LEVEL=... handoff-views with -o on its final files, because -o
# does not reach the sub-makes below.
handoff:
	@failed=0; \
	for level in 1.1 1.0 fpf16 2.1 1.2 2.2; do \
	    echo "==== hand-off $$level"; \
	    $(MAKE) --no-print-directory handoff-$$level || { echo "FAILED: hand-off $$level"; failed=1; }; \
	done; \
	test $$failed -eq 0

handoff-1.1:
	$(MAKE) --no-print-directory LEVEL=fpf_eco handoff-views

handoff-1.0:
	$(MAKE) --no-print-directory LEVEL=fpf handoff-views

handoff-fpf16:
	$(MAKE) --no-print-directory LEVEL=fpf16 handoff-views

handoff-2.1:
	$(MAKE) --no-print-directory LEVEL=fpf16_eco handoff-views

handoff-1.2:
	$(MAKE) --no-print-directory LEVEL=fpf_eco2 handoff-views

handoff-2.2:
	$(MAKE) --no-print-directory LEVEL=fpf16_eco2 handoff-views

# ---------------------------------------------------------------- hand-off views
# Every view comes from the final database.  The timing views and the
# checks take one corner a session, setup at the slow corner and hold at
# the fast one.
HANDOFF          ?= $(LEVEL_HANDOFF)
HANDOFF_TOP      := $(if $(IS_F16),fpf16,fpf)
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_LOGS     := $(HANDOFF)/logs
HANDOFF_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SETUP_CORNER     := slow_1p08V_125C
HOLD_CORNER      := fast_1p32V_m40C
HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).spef)
HANDOFF_SDCS     := $(foreach mode,$(MODES),$(HANDOFF)/$(HANDOFF_TOP)_$(mode).sdc)
HANDOFF_NETLIST  := $(HANDOFF)/$(HANDOFF_TOP).v
HANDOFF_NETLISTS := $(HANDOFF_NETLIST) $(HANDOFF)/$(HANDOFF_TOP)_physical.v
HANDOFF_GDS      := $(HANDOFF)/$(HANDOFF_TOP).gds
HANDOFF_LEF      := $(HANDOFF)/$(HANDOFF_TOP).lef
HANDOFF_CHAINS   := $(HANDOFF)/$(HANDOFF_TOP)_scan_chains.txt
PIN_ORDERS       := $(foreach edge,west north east,$(HANDOFF)/pins_$(edge).txt)
# The release's floorplan fixed the pin order of every edge for all levels.
RELEASED_ORDERS  := $(foreach edge,west north east,$(BUILD)/pins_$(edge).txt)
HANDOFF_ENV       = FPF_LEVEL=$(FLOW_LEVEL) FPF_BUILD=$(LEVEL_BUILD) FPF_HANDOFF=$(HANDOFF)
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)

$(HANDOFF_GDS): $(LEVEL_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LEF): $(LEVEL_BUILD)/6_final.odb flow/7_1_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(PNR) $(PNR_FLAGS) flow/7_1_abstract.tcl > $(HANDOFF_LOGS)/7_1_abstract.log 2>&1
	@tail -1 $(HANDOFF_LOGS)/7_1_abstract.log

$(HANDOFF_NETLIST): $(LEVEL_BUILD)/6_final.odb flow/7_4_netlists.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(PNR) $(PNR_FLAGS) flow/7_4_netlists.tcl > $(HANDOFF_LOGS)/7_4_netlists.log 2>&1
$(HANDOFF)/$(HANDOFF_TOP)_physical.v: $(HANDOFF_NETLIST)

# The chain order, head first, for the chip's pattern generation.
$(HANDOFF_CHAINS): $(LEVEL_BUILD)/3_2_scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pins_west.txt: $(LEVEL_BUILD)/6_final.odb flow/7_5_pin_orders.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(PNR) $(PNR_FLAGS) flow/7_5_pin_orders.tcl > $(HANDOFF_LOGS)/7_5_pin_orders.log 2>&1
$(HANDOFF)/pins_north.txt $(HANDOFF)/pins_east.txt: $(HANDOFF)/pins_west.txt

# ---------------------------------------------------------------- Liberty and SPEF
# The timing views read the functional constraints in one file, without
# set_driving_cell, which would add the slow input buffer to every arc.
$(HANDOFF_WORK)/fpf_func_views.sdc: constraints/fpf_func.sdc constraints/fpf_clocks.sdc
	@mkdir -p $(@D)
	sed -e '/^source constraints\/fpf_clocks.sdc/{r constraints/fpf_clocks.sdc' -e 'd}' $< \
	    | grep -v '^set_driving_cell' > $@

$(HANDOFF)/$(HANDOFF_TOP)_%.spef: $(LEVEL_BUILD)/6_final.def flow/7_2_parasitics.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) FPF_CORNER=$* openroad -no_splash -exit flow/7_2_parasitics.tcl > $(HANDOFF_LOGS)/7_2_parasitics_$*.log 2>&1
	@tail -1 $(HANDOFF_LOGS)/7_2_parasitics_$*.log

$(HANDOFF)/$(HANDOFF_TOP)_%.lib: $(LEVEL_BUILD)/6_final.odb $(HANDOFF)/$(HANDOFF_TOP)_%.spef $(HANDOFF_WORK)/fpf_func_views.sdc \
                                 flow/7_3_timing_model.tcl
	$(HANDOFF_ENV) FPF_CORNER=$* FPF_VIEWS_SDC=$(HANDOFF_WORK)/fpf_func_views.sdc \
	    $(PNR) $(PNR_FLAGS) flow/7_3_timing_model.tcl > $(HANDOFF_LOGS)/7_3_timing_model_$*.log 2>&1
	@tail -1 $(HANDOFF_LOGS)/7_3_timing_model_$*.log

# ---------------------------------------------------------------- stand-alone constraints
# Each mode's port budgets follow the mean clock arrival, measured on the
# routed block at the setup and the hold corner and written in as numbers.
# arrival_rule MODE, CORNER
define arrival_rule
$(HANDOFF_WORK)/arrival_$(1)_$(2).txt: $(LEVEL_BUILD)/6_final.odb $(HANDOFF)/$(HANDOFF_TOP)_$(2).spef $(SDC) \
                                       flow/7_6_clock_arrival.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) FPF_MODE=$(1) FPF_CORNER=$(2) FPF_ARRIVALS=$$@ \
	    $(PNR) $(PNR_FLAGS) flow/7_6_clock_arrival.tcl > $(HANDOFF_LOGS)/7_6_clock_arrival_$(1)_$(2).log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(HANDOFF_LOGS)/7_6_clock_arrival_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(SETUP_CORNER) $(HOLD_CORNER),$(eval $(call arrival_rule,$(mode),$(corner)))))

$(HANDOFF)/$(HANDOFF_TOP)_%.sdc: $(HANDOFF_WORK)/arrival_%_$(SETUP_CORNER).txt $(HANDOFF_WORK)/arrival_%_$(HOLD_CORNER).txt \
                                 $(SDC) flow/7_7_mode_sdc.tcl
	FPF_TOP=$(HANDOFF_TOP) FPF_MODE=$* FPF_MODE_SDC=$@ FPF_SETUP_ARRIVALS=$(word 1,$^) FPF_HOLD_ARRIVALS=$(word 2,$^) \
	    tclsh flow/7_7_mode_sdc.tcl

# ---------------------------------------------------------------- spare cells
# The spare cells of the final layout, for the next metal-only change.  The
# releases of fpf have none.
HANDOFF_SPARES   := $(if $(IS_F16),$(HANDOFF)/$(HANDOFF_TOP)_spare_cells.txt)
CHANGE_LISTS_NAMED := $(if $(filter fpf16_eco2,$(LEVEL)),the change lists of 2.1 and 2.2,$(HANDOFF_TOP)_change_list.txt)

$(HANDOFF)/$(HANDOFF_TOP)_spare_cells.txt: $(LEVEL_BUILD)/6_final.odb flow/7_10_spare_cells.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) FPF_SPARES=$@ $(if $(METAL_ONLY),FPF_CHANGE_LIST="$(CHANGE_LISTS_NAMED)") \
	    $(PNR) $(PNR_FLAGS) flow/7_10_spare_cells.tcl > $(HANDOFF_LOGS)/7_10_spare_cells.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(HANDOFF_LOGS)/7_10_spare_cells.log; rm -f $@; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/7_10_spare_cells.log

# ---------------------------------------------------------------- grid reports
# The stress run's grid analysis, and line slots under memory BIST: slot 0
# for the releases, each of the four for the speed grade.  Each report reads
# the analysis's voltage files and the current-density check of its current
# files, and fails where a limit is missed.
BIST_REPORT_SLOTS ?= $(if $(IS_F16),0 1 2 3,0)
STRESS_SCALE      ?=
GRID_REPORTS      := $(HANDOFF)/grid_stress.txt $(foreach slot,$(BIST_REPORT_SLOTS),$(HANDOFF)/grid_bist_slot$(slot).txt)
IR_LIMIT_PCT      := $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(LEVEL_LIMITS)", "rb"))["limits"]["ir_drop_pct"])')

# The report judges the tables of the density check, whose own exit status
# is therefore left aside.  The reports take the analyses of the sign-off
# stage as they stand, so their folders' grid.txt, whose rule reruns the
# analysis, is read but not a prerequisite.
# grid_report OUTPUT, GRID_FOLDER, TITLE, OPTIONS
define grid_report
	@for net in VDD VSS; do for kind in voltage current; do test -s $(2)/$$net.$$kind.csv \
	    || { echo "FAIL: $(2)/$$net.$$kind.csv is missing, so there is no grid analysis to report"; exit 1; }; \
	done; done
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/check_current_density.py --ir $(2) --def $(LEVEL_BUILD)/6_final.def $(LAYOUT_LEFS) \
	    > $(HANDOFF_WORK)/$(notdir $(basename $(1)))_density.log 2>&1 || true
	python3 scripts/grid_report.py --top $(HANDOFF_TOP) --run "$(3)" --grid $(2) \
	    --density $(HANDOFF_WORK)/$(notdir $(basename $(1)))_density.log \
	    --netlist $(HANDOFF_NETLIST) --drop-limit $(IR_LIMIT_PCT) $(4) > $(HANDOFF_WORK)/$(notdir $(1)); \
	    status=$$?; grep -E '^(PASS|FAIL)' $(HANDOFF_WORK)/$(notdir $(1)); \
	    test $$status -eq 0 && cp $(HANDOFF_WORK)/$(notdir $(1)) $(1)
endef

$(HANDOFF)/grid_stress.txt: $(wildcard $(STRESSGRID)/*.csv) $(HANDOFF_NETLIST) \
                            scripts/grid_report.py scripts/check_current_density.py
	$(call grid_report,$@,$(STRESSGRID),stress run,$(if $(STRESS_SCALE),--scale $(STRESS_SCALE)))

# bist_report SLOT
define bist_report
$(HANDOFF)/grid_bist_slot$(1).txt: $(wildcard $(BISTGRID)/slot$(1)/*.csv) $(HANDOFF_NETLIST) \
                                   scripts/grid_report.py scripts/check_current_density.py
	$$(call grid_report,$$@,$(BISTGRID)/slot$(1),line slot $(1) under memory BIST)
endef
$(foreach slot,$(BIST_REPORT_SLOTS),$(eval $(call bist_report,$(slot))))

# The picture needs matplotlib, which a new machine lacks.  The speed
# grade's map is drawn by flow/fpf16.mk from the floorplan's tap table,
# which holds the same taps as its abstract.
IR_MAP := $(LEVEL_PICTURES)/$(LEVEL)_ir_drop.png

ifeq ($(IS_F16),)
$(IR_MAP): $(wildcard $(STRESSGRID)/*.voltage.csv) $(HANDOFF_LEF) scripts/ir_map.py
	@mkdir -p $(@D)
	@test -s $(STRESSGRID)/VDD.voltage.csv -a -s $(STRESSGRID)/VSS.voltage.csv \
	    || { echo "FAIL: no voltage files in $(STRESSGRID)"; exit 1; }
	python3 -c 'import matplotlib' 2>/dev/null || python3 -m pip install -q matplotlib
	python3 scripts/ir_map.py --grid $(STRESSGRID) --abstract $(HANDOFF_LEF) --def $(LEVEL_BUILD)/6_final.def \
	    --macro-lef $(SRAM_LEF) --title "fpf static IR drop, stress run" --out $@
endif

ifneq ($(METAL_ONLY),)
$(IR_MAP): $(wildcard $(STRESSGRID)/*.voltage.csv) $(LEVEL_BUILD)/2_5_supply_taps.txt scripts/ir_map.py
	@mkdir -p $(@D)
	@test -s $(STRESSGRID)/VDD.voltage.csv -a -s $(STRESSGRID)/VSS.voltage.csv \
	    || { echo "FAIL: no voltage files in $(STRESSGRID)"; exit 1; }
	python3 scripts/ir_map.py --grid $(STRESSGRID) --taps $(LEVEL_BUILD)/2_5_supply_taps.txt --def $(LEVEL_BUILD)/6_final.def \
	    --macro-lef $(SRAM_LEF) --title "fpf16 $(CHANGE_RELEASE) static IR drop, stress run" --out $@
endif

ir-map: $(IR_MAP)

# ---------------------------------------------------------------- read-back check
# OpenROAD reads the netlist, SPEF and stand-alone constraints of each mode
# and gives its worst slack, which must lie within 2% of the clock period
# of the sign-off run's figure.
HANDOFF_TIMING   := $(foreach mode,$(MODES),$(HANDOFF_WORK)/timing_$(mode)_setup.txt $(HANDOFF_WORK)/timing_$(mode)_hold.txt)

# timing_rule MODE, CHECK, CORNER, SIDE
define timing_rule
$(HANDOFF_WORK)/timing_$(1)_$(2).txt: $(HANDOFF_NETLIST) $(HANDOFF)/$(HANDOFF_TOP)_$(3).spef $(HANDOFF)/$(HANDOFF_TOP)_$(1).sdc \
                                      flow/7_9_check_timing.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	FPF_LEVEL=$(FLOW_LEVEL) FPF_MODE=$(1) FPF_CORNER=$(3) FPF_SIDE=$(4) FPF_NETLIST=$(HANDOFF_NETLIST) \
	FPF_SPEF=$(HANDOFF)/$(HANDOFF_TOP)_$(3).spef FPF_SDC=$(HANDOFF)/$(HANDOFF_TOP)_$(1).sdc FPF_RESULT=$$@ \
	    openroad -no_splash -exit flow/7_9_check_timing.tcl > $(HANDOFF_LOGS)/7_9_check_timing_$(1)_$(2).log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(HANDOFF_LOGS)/7_9_check_timing_$(1)_$(2).log; exit 1; }
	@grep -E '^  ' $(HANDOFF_LOGS)/7_9_check_timing_$(1)_$(2).log
endef
$(foreach mode,$(MODES),$(eval $(call timing_rule,$(mode),setup,$(SETUP_CORNER),max)))
$(foreach mode,$(MODES),$(eval $(call timing_rule,$(mode),hold,$(HOLD_CORNER),min)))

# ---------------------------------------------------------------- changes
# A change made on a released layout must drop into the place of the
# release that it changes, so its abstract and pin orders are compared with
# those that the database of that release gives.  A metal-only change also
# hands off its change list.  A differing line passes only if it holds one
# of the words in ABSTRACT_CHANGES, which is empty because the changes keep
# the abstract.  The earlier database is read, never named as a
# prerequisite, because its stage rules would rebuild it.
REPLACED_VIEWS   := $(HANDOFF_WORK)/release-$(CHANGE_BASE)
ABSTRACT_CHANGES ?=

ifneq ($(BASE_BUILD),)
HANDOFF_CHANGE   := $(if $(METAL_ONLY),$(HANDOFF)/$(HANDOFF_TOP)_change_list.txt)
HANDOFF_REPLACED := --base-abstract $(REPLACED_VIEWS)/$(HANDOFF_TOP).lef \
                    --base-orders $(foreach edge,west north east,$(REPLACED_VIEWS)/pins_$(edge).txt) \
                    $(foreach text,$(ABSTRACT_CHANGES),--allow-difference '$(text)') \
                    $(if $(HANDOFF_CHANGE),--change-list $(HANDOFF_CHANGE))

$(REPLACED_VIEWS)/$(HANDOFF_TOP).lef: flow/7_1_abstract.tcl flow/7_5_pin_orders.tcl
	@test -s $(BASE_BUILD)/6_final.odb || { echo "FAIL: $(BASE_BUILD)/6_final.odb of release $(CHANGE_BASE) is missing"; exit 1; }
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	FPF_LEVEL=$(FLOW_LEVEL) FPF_BUILD=$(BASE_BUILD) FPF_HANDOFF=$(@D) $(PNR) $(PNR_FLAGS) flow/7_1_abstract.tcl \
	    > $(HANDOFF_LOGS)/7_1_abstract_$(CHANGE_BASE).log 2>&1
	FPF_LEVEL=$(FLOW_LEVEL) FPF_BUILD=$(BASE_BUILD) FPF_HANDOFF=$(@D) $(PNR) $(PNR_FLAGS) flow/7_5_pin_orders.tcl \
	    > $(HANDOFF_LOGS)/7_5_pin_orders_$(CHANGE_BASE).log 2>&1
	@tail -1 $(HANDOFF_LOGS)/7_1_abstract_$(CHANGE_BASE).log
endif

HANDOFF_VIEWS    := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) \
                    $(HANDOFF_SDCS) $(PIN_ORDERS) $(HANDOFF_CHAINS) $(HANDOFF_SPARES) $(GRID_REPORTS) $(HANDOFF_CHANGE)

# Both checks run, and the target fails if either finds a fault.
handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_TIMING) $(IR_MAP) $(if $(BASE_BUILD),$(REPLACED_VIEWS)/$(HANDOFF_TOP).lef)
	@failed=0; \
	$(HANDOFF_ENV) FPF_NETLIST=$(HANDOFF_NETLIST) FPF_LIBS="$(HANDOFF_LIBS)" \
	    openroad -no_splash -exit flow/7_8_check_views.tcl > $(HANDOFF_LOGS)/7_8_check_views.log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL|Error|  )' $(HANDOFF_LOGS)/7_8_check_views.log; \
	$(HANDOFF_PYTHON) scripts/handoff_check.py --top $(HANDOFF_TOP) --lef $(HANDOFF_LEF) --netlist $(HANDOFF_NETLIST) \
	    --physical-netlist $(HANDOFF)/$(HANDOFF_TOP)_physical.v --gds $(HANDOFF_GDS) --layer-map $(PLATFORM)/sg13g2.map \
	    --pin-orders $(PIN_ORDERS) --released-orders $(RELEASED_ORDERS) --taps $(LEVEL_BUILD)/2_5_supply_taps.txt \
	    --layout $(LEVEL_BUILD)/6_final.def --signed-gds $(LEVEL_BUILD)/6_final.gds --signoff-report $(SIGNOFF_REPORT) \
	    --timing $(HANDOFF_TIMING) $(HANDOFF_REPLACED) \
	    | tee $(HANDOFF_LOGS)/handoff_check.log || failed=1; \
	cd $(HANDOFF) && ls -l --block-size=K $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)) | awk '{printf "  %8s  %s\n", $$5, $$9}'; \
	test $$failed -eq 0
