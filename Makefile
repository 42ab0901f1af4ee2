# ----------------------------------------------------------------------------
# Makefile  Chifeng-FPF build, from RTL to GDS
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# ---------------------------------------------------------------- design
DESIGN      ?= design.json
TOP         := fpf
BUILD       := build/fpf
STAMPS      := $(BUILD)/stamps
LOGS        := $(BUILD)/logs
RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC         := $(wildcard constraints/*.sdc)
MODES       := func shift bist

SRAM        := RM_IHPSG13_1P_512x16_c2_bm_bist
SLOW_LIBS   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# The layout stages read their folder from FPF_BUILD.  It names the release
# build in every make, whatever the level, so that a stage rule can never
# write into another level's folder.  Checks of a level set it themselves.
export FPF_BUILD := $(BUILD)

# ---------------------------------------------------------------- levels
# Release 1.0 is built in $(BUILD) from the RTL.  Release 1.1 is an ECO on
# its routed database, built by flow/eco.mk into $(ECO) under the same file
# names.  The speed grade fpf16 is a patched copy of the 1.1 sources, laid
# out by flow/fpf16.mk into build/fpf16.  The sign-off run and the checks of
# a final layout read the level that LEVEL names, and write into that
# level's own folders.
LEVEL         ?= fpf
LEVELS        := fpf fpf_eco fpf16 fpf16_eco fpf_eco2 fpf16_eco2
# flow/eco.mk, read last, sets the same folder.
ECO           := build/fpf_eco
CHECKS_ROOT   ?= build/checks
SIGNOFF_ROOT  ?= build/signoff

ifeq ($(LEVEL),fpf)
LEVEL_BUILD    := $(BUILD)
LEVEL_DESIGN   := $(DESIGN)
LEVEL_HANDOFF  := build/handoff-1.0
else ifeq ($(LEVEL),fpf_eco)
LEVEL_BUILD    := $(ECO)
LEVEL_DESIGN   := $(ECO)/src/design.json
LEVEL_HANDOFF  := build/handoff
else ifeq ($(LEVEL),fpf16)
LEVEL_BUILD    := build/fpf16
LEVEL_DESIGN   := build/fpf16/src/design.json
LEVEL_HANDOFF  := build/handoff-fpf16
else ifeq ($(LEVEL),fpf16_eco)
LEVEL_BUILD    := build/fpf16_eco
LEVEL_DESIGN   := build/fpf16_eco/src/design.json
LEVEL_HANDOFF  := build/handoff-fpf16-2.1
else ifeq ($(LEVEL),fpf_eco2)
LEVEL_BUILD    := build/fpf_eco2
LEVEL_DESIGN   := build/fpf_eco2/src/design.json
LEVEL_HANDOFF  := build/handoff-1.2
else ifeq ($(LEVEL),fpf16_eco2)
LEVEL_BUILD    := build/fpf16_eco2
LEVEL_DESIGN   := build/fpf16_eco2/src/design.json
LEVEL_HANDOFF  := build/handoff-fpf16-2.2
else
$(error LEVEL is fpf, fpf_eco, fpf16, fpf16_eco, fpf_eco2 or fpf16_eco2, not $(LEVEL))
endif

# The levels of each top.
F16_LEVELS     := fpf16 fpf16_eco fpf16_eco2
IS_F16         := $(filter $(F16_LEVELS),$(LEVEL))

# A change made on a released layout: its release, the release that it
# changes and that release's build.  A metal-only change uses spare cells
# alone and keeps every base layer.
METAL_ONLY     := $(filter fpf16_eco fpf16_eco2,$(LEVEL))
CHANGE_RELEASE := $(if $(filter fpf16_eco,$(LEVEL)),2.1,$(if $(filter fpf16_eco2,$(LEVEL)),2.2,$(if $(filter fpf_eco2,$(LEVEL)),1.2)))
CHANGE_BASE    := $(if $(filter fpf16_eco,$(LEVEL)),2.0,$(if $(filter fpf16_eco2,$(LEVEL)),2.1,$(if $(filter fpf_eco2,$(LEVEL)),1.1)))
BASE_BUILD     := $(if $(filter fpf16_eco,$(LEVEL)),build/fpf16,$(if $(filter fpf16_eco2,$(LEVEL)),build/fpf16_eco,$(if $(filter fpf_eco2,$(LEVEL)),build/fpf_eco)))

LEVEL_CONFIG   := signoff/$(LEVEL).toml
LEVEL_LIMITS   := signoff/$(LEVEL).limits.toml
LEVEL_CHECKS   := $(CHECKS_ROOT)/$(LEVEL)
LEVEL_LOGS     := $(LEVEL_CHECKS)/logs
SIGNOFF_OUT    := $(SIGNOFF_ROOT)/$(LEVEL)
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json

# The pictures in doc/ show the release build and the speed grade.  Those
# of the change stay in its check folder.
LEVEL_PICTURES := $(if $(filter fpf fpf16,$(LEVEL)),doc,$(LEVEL_CHECKS)/pictures)

# The change is made with the release's layout settings.
FLOW_LEVEL     := $(if $(IS_F16),fpf16,fpf)

# design_list KEYS
# Files that the level's design file lists under KEYS, such as ["files"].
# A design file that is not built yet gives an empty list.
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LEVEL_DESIGN)"))$(1)))' 2>/dev/null)

# The level's bench defines (top, engine count, identifier, cases), as
# macros for the project's own benches.
bench_defines = $(shell python3 -c 'import json, shlex; defines = json.load(open("$(LEVEL_DESIGN)"))["bench"].get("defines") or {}; \
                    print(" ".join(shlex.quote("%s=%s" % item) for item in defines.items()))' 2>/dev/null)

.PHONY: rounding-islands early-eco draws draws-table draws-eco mutant-proofs drc-extra all synth floorplan place cts route final gds flow-ci checks check-floorplan equivalence equivalence-scan check-chains \
        early picture clean FORCE function function-eco model-test model-test-eco ci signoff signoff-level final-checks \
        final-floorplan final-chains final-density final-spares final-names
all: gds

include tools/tools.mk
include tools/xcheck.mk
include tools/scan.mk
include tools/srampower.mk
include tools/bench.mk

# ---------------------------------------------------------------- stamps
# A stage is redone when the content of its inputs changes.  Each stage's
# stamp holds a hash of its inputs and is rewritten only when that changes.
define hash
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(2); echo '$(TOOL_VERSIONS)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/corner_rc.tcl tools/tools.mk $(PNR_HOOKS)

# ---------------------------------------------------------------- synthesis
synth: $(BUILD)/1_synth.v

$(STAMPS)/1_synth.sum: FORCE
	$(call hash,$@,$(DESIGN) $(RTL) $(SDC) $(SYNTH_SCRIPT) $(FLOW_COMMON))

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sum
	$(SYNTH) $(SYNTH_SCRIPT) $(BUILD) constraints/fpf_func.sdc $(RTL) > $(LOGS)/1_synth.log 2>&1
	@grep -E $(SYNTH_SUMMARY) $(LOGS)/1_synth.log

# ---------------------------------------------------------------- layout stages
# stage OUTPUT, SCRIPT, INPUT, MORE_INPUTS
define stage
$(STAMPS)/$(2).sum: $(3) FORCE
	$$(call hash,$$@,$(3) flow/$(2).tcl $(4) $(FLOW_COMMON))

$(1): $(STAMPS)/$(2).sum
	$(PNR) $(PNR_FLAGS) flow/$(2).tcl > $(LOGS)/$(2).log 2>&1
endef

$(eval $(call stage,$(BUILD)/2_1_floorplan.odb,2_1_floorplan,$(BUILD)/1_synth.v,))
$(eval $(call stage,$(BUILD)/2_2_macro_place.odb,2_2_macro_place,$(BUILD)/2_1_floorplan.odb,))
$(eval $(call stage,$(BUILD)/2_3_scan_swap.odb,2_3_scan_swap,$(BUILD)/2_2_macro_place.odb,flow/scan_rules.tcl))
$(eval $(call stage,$(BUILD)/2_4_pin_place.odb,2_4_pin_place,$(BUILD)/2_3_scan_swap.odb,))
$(eval $(call stage,$(BUILD)/2_floorplan.odb,2_5_pdn,$(BUILD)/2_4_pin_place.odb,flow/supply.tcl))
$(eval $(call stage,$(BUILD)/3_1_place_global.odb,3_1_place_global,$(BUILD)/2_floorplan.odb,$(SDC)))
$(BUILD)/3_1_place_global.v: $(BUILD)/3_1_place_global.odb
$(eval $(call stage,$(BUILD)/3_2_scan_stitch.odb,3_2_scan_stitch,$(BUILD)/3_1_place_global.odb,))
$(BUILD)/3_2_scan_stitch.v $(BUILD)/3_2_scan_chains.txt: $(BUILD)/3_2_scan_stitch.odb
$(eval $(call stage,$(BUILD)/3_3_place_detail.odb,3_3_place_detail,$(BUILD)/3_2_scan_stitch.odb,$(SDC) flow/supply.tcl))
$(eval $(call stage,$(BUILD)/3_4_place_report.txt,3_4_place_report,$(BUILD)/3_3_place_detail.odb,$(SDC)))
$(eval $(call stage,$(BUILD)/4_cts.odb,4_cts,$(BUILD)/3_3_place_detail.odb,$(SDC) flow/supply.tcl))
$(eval $(call stage,$(BUILD)/5_1_grt.odb,5_1_grt,$(BUILD)/4_cts.odb,$(SDC) flow/supply.tcl))
$(eval $(call stage,$(BUILD)/5_2_route.odb,5_2_route,$(BUILD)/5_1_grt.odb,$(SDC) flow/supply.tcl))
$(eval $(call stage,$(BUILD)/6_final.odb,6_final,$(BUILD)/5_2_route.odb,$(SDC) flow/supply.tcl))
$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb

floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_3_place_detail.odb $(BUILD)/3_4_place_report.txt
	@cat $(BUILD)/3_4_place_report.txt
	python3 scripts/check_floorplan.py --def $(BUILD)/3_3_place_detail.def --netlist $(BUILD)/1_synth.v
cts: $(BUILD)/4_cts.odb
	@cat $(BUILD)/4_cts.txt
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.odb
	@cat $(BUILD)/6_final.txt
gds: $(BUILD)/6_final.gds

# ---------------------------------------------------------------- GDS
# The routed DEF is merged with the drawn cells and SRAMs by KLayout, with
# every LEF named, since the reader would otherwise look beside the DEF.
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEFS  := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_KIT)/lef/$(SRAM).lef
GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_KIT)/gds/$(SRAM).gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/6_gds.py
	klayout -zz -r flow/6_gds.py -rd in_def=$(BUILD)/6_final.def -rd out_gds=$@ -rd map_file=$(PLATFORM)/sg13g2.map \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_layouts="$(GDS_CELLS)" > $(LOGS)/6_gds.log 2>&1
	@tail -1 $(LOGS)/6_gds.log

# ---------------------------------------------------------------- checks
# Every mode's constraints against the placed design, then the floorplan
# targets against the placed DEF and the settings.
checks: $(BUILD)/3_1_place_global.odb
	@for mode in $(MODES); do \
	    FPF_CHECK_DB=$< FPF_MODE=$$mode $(PNR) $(PNR_FLAGS) flow/checks.tcl > $(LOGS)/checks_$$mode.log 2>&1 \
	        || { grep -E '^FAIL|Error' $(LOGS)/checks_$$mode.log; exit 1; }; \
	    tail -1 $(LOGS)/checks_$$mode.log; \
	done

check-floorplan: $(BUILD)/3_1_place_global.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/3_1_place_global.def --netlist $(BUILD)/1_synth.v

check-chains: $(BUILD)/3_2_scan_stitch.odb
	python3 scripts/check_chains.py $(BUILD)/3_2_scan_chains.txt --netlist $(BUILD)/3_2_scan_stitch.v

flow-ci: checks check-floorplan check-chains

# ---------------------------------------------------------------- equivalence
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below.
# EQ_NETLIST=$(BUILD)/3_1_place_global.v checks the placed netlist instead.
EQ_NETLIST ?= $(BUILD)/1_synth.v
EQ      := $(BUILD)/equivalence
EQ_REAL  = $(realpath $(BUILD))/equivalence
space   := $(subst ,, )
comma   := ,

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	$(SYNTH_REF) $(EQ)/in/ref.v $(RTL) > $(LOGS)/equivalence_ref.log 2>&1
	cp $(EQ_NETLIST) $(EQ)/in/netlist.v
	cp -r $(BUILD)/1_stages $(EQ)/in/stages
	cp $(SLOW_LIBS) $(EQ)/in/
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'in/%',$(notdir $(SLOW_LIBS))))|g" \
	    $(EQUIV_JOB) > $(EQ)/job.yaml
	cd $(EQ_REAL) && $(EQUIV_RUN) job.yaml > $(EQ_REAL)/equivalence.out 2>&1; \
	    status=$$?; tail -5 $(EQ_REAL)/equivalence.out; exit $$status

# The stitched netlist is compared with scan held inactive: a copy has the
# scan enable tied low and each chain link fed from its head again, so
# that the SCAN_OUT word reads as in the RTL.
EQ_SCAN_DB ?= $(BUILD)/3_2_scan_stitch.odb

equivalence-scan: $(EQ_SCAN_DB)
	FPF_HOLD_DB=$(EQ_SCAN_DB) FPF_HOLD_NETLIST=$(BUILD)/scan_held.v \
	    $(PNR) $(PNR_FLAGS) flow/scan_hold.tcl > $(LOGS)/scan_hold.log 2>&1
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(BUILD)/scan_held.v

# ---------------------------------------------------------------- early sign-off
# The release is judged on its placed design.  The change and the speed
# grade are not placed by this flow, so they are judged on their
# synthesized netlists, which leaves the taps out.
ifeq ($(LEVEL),fpf)
EARLY_INPUT := $(BUILD)/3_place.def
else
EARLY_INPUT := $(LEVEL_BUILD)/1_synth.v
endif

early: $(EARLY_INPUT)
	signoff run $(LEVEL_CONFIG) --early $(EARLY_INPUT) --out build/signoff-early/$(LEVEL)

early-eco: eco-src
	$(MAKE) --no-print-directory LEVEL=fpf_eco early

$(BUILD)/3_place.def: $(BUILD)/3_3_place_detail.odb
	cp $(BUILD)/3_3_place_detail.def $@

# ---------------------------------------------------------------- picture
picture: doc/fpf_placed.png doc/fpf_routed.png

doc/fpf_placed.png: $(BUILD)/3_3_place_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FPF_DEF=$(BUILD)/3_3_place_detail.def FPF_PNG=$@ \
	    openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

doc/fpf_routed.png: $(BUILD)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FPF_DEF=$(BUILD)/6_final.def FPF_PNG=$@ \
	    openroad -exit flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1

# ---------------------------------------------------------------- verification
# The sign-off command judges the RTL and the testbench; each group gets its
# own output folder, because a run empties its folder first.
SIGNOFF         := signoff
SIGNOFF_CONFIG  := $(LEVEL_CONFIG)
SIGNOFF_FLAGS   ?=
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function: $(LEVEL_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) $(SIGNOFF_FLAGS) --out $(LEVEL_CHECKS)/function

# Mutant draws with other seeds, each run in its own folder, then
# tabulated from the reports.  A draw whose run failed or left no report
# counts as failed.
DRAW_SEEDS ?= 2 3 4 5 6 7 8 9
DRAWS      := $(LEVEL_CHECKS)/draws

draws: $(LEVEL_DESIGN)
	@mkdir -p $(DRAWS)
	@for seed in $(DRAW_SEEDS); do \
	    rm -rf $(DRAWS)/seed-$$seed; \
	    echo "==== $(LEVEL): draw with seed $$seed"; \
	    $(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) $(SIGNOFF_FLAGS) --seed $$seed --out $(DRAWS)/seed-$$seed \
	        > $(DRAWS)/seed-$$seed.log 2>&1; \
	    grep -E '^(PASS|FAIL) +mutants' $(DRAWS)/seed-$$seed.log || echo "no mutants line"; \
	done
	$(MAKE) --no-print-directory draws-table

draws-table:
	python3 scripts/draw_table.py --level $(LEVEL) --runs $(DRAWS) --seeds "$(DRAW_SEEDS)" --survivors \
	    | tee $(DRAWS)/table.txt

draws-eco: eco-src
	$(MAKE) --no-print-directory LEVEL=fpf_eco draws

# The same groups on the patched copy of the ECO.
function-eco: eco-src
	$(MAKE) --no-print-directory LEVEL=fpf_eco function

model-test:
	python3 -m pytest -q model/test_fpf_model.py
	python3 model/fpf_model.py --check tests/cases

# The islands of case rounding stand in the model as a search of about 40 s
# found them.  This searches again and fails where they differ.
rounding-islands:
	python3 model/fpf_model.py --search-rounding

# The patched model against the patched cases of the ECO.
model-test-eco: eco-src
	cd $(ECO)/src && python3 -m pytest -q -p no:cacheprovider model/test_fpf_model.py
	cd $(ECO)/src && python3 model/fpf_model.py --check tests/cases

# ---------------------------------------------------------------- sign-off
# The six levels are built to GDS, then each level of SIGNOFF_LEVELS gets
# its whole sign-off run, one after the other, and last the project's own
# checks of what the command does not measure.  Every step runs even when
# an earlier one fails.  The target fails unless every verdict is SIGNOFF
# PASS and every own check passes on every level signed off.  A release of
# changed levels can name only those, since the layouts of the others are
# rebuilt and make check-released-layouts compares their final DEFs with
# the checksums of their releases (runs R22 and R25).
SIGNOFF_LEVELS ?= $(LEVELS)

.PHONY: check-released-layouts
check-released-layouts:
	sha256sum -c signoff/released_layouts.sha256
PLATFORM_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM).lef
LAYOUT_LEFS   := --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --lef $(SRAM_LEF)

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory gds || { echo "FAILED: fpf: build to GDS"; failed=1; }; \
	$(MAKE) --no-print-directory eco || { echo "FAILED: fpf_eco: build to GDS"; failed=1; }; \
	$(MAKE) --no-print-directory check-eco-frozen || { echo "FAILED: fpf_eco: frozen table"; failed=1; }; \
	$(MAKE) --no-print-directory fpf16-gds || { echo "FAILED: fpf16: build to GDS"; failed=1; }; \
	$(MAKE) --no-print-directory fpf16-eco || { echo "FAILED: fpf16_eco: build to GDS"; failed=1; }; \
	$(MAKE) --no-print-directory check-fpf16-eco-frozen || { echo "FAILED: fpf16_eco: frozen table"; failed=1; }; \
	$(MAKE) --no-print-directory eco2 || { echo "FAILED: fpf_eco2: build to GDS"; failed=1; }; \
	$(MAKE) --no-print-directory fpf16-eco2 || { echo "FAILED: fpf16_eco2: build to GDS"; failed=1; }; \
	$(MAKE) --no-print-directory check-fpf16-eco2-frozen || { echo "FAILED: fpf16_eco2: frozen table"; failed=1; }; \
	$(MAKE) --no-print-directory check-released-layouts || { echo "FAILED: released layouts differ"; failed=1; }; \
	for level in $(SIGNOFF_LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level signoff-level || failed=1; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level final-checks || failed=1; \
	done; \
	echo "==== summary"; \
	for level in $(SIGNOFF_LEVELS); do \
	    cat $(CHECKS_ROOT)/$$level/verdict.txt $(CHECKS_ROOT)/$$level/checks.txt 2>/dev/null \
	        || echo "FAIL  $$level  no results"; \
	done; \
	test $$failed -eq 0

# One level's whole sign-off run.
signoff-level: $(LEVEL_DESIGN)
	@mkdir -p $(LEVEL_LOGS)
	@rm -f $(LEVEL_CHECKS)/verdict.txt
	@echo "==== $(LEVEL): sign-off, $(SIGNOFF_CONFIG)"
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) | tee $(LEVEL_LOGS)/signoff.log; \
	verdict=$$(tail -1 $(LEVEL_LOGS)/signoff.log); \
	if [[ $$verdict == "SIGNOFF PASS"* ]]; then \
	    echo "PASS  $(LEVEL)  sign-off verdict: $$verdict" > $(LEVEL_CHECKS)/verdict.txt; \
	else \
	    echo "FAILED: $(LEVEL): sign-off verdict: $$verdict"; \
	    echo "FAIL  $(LEVEL)  sign-off verdict: $$verdict" > $(LEVEL_CHECKS)/verdict.txt; exit 1; \
	fi

# own_check TARGET, TITLE
define own_check
	@echo "==== $(LEVEL): $(2)"; \
	if $(MAKE) --no-print-directory $(1); then \
	    echo "PASS  $(LEVEL)  $(2)" >> $(LEVEL_CHECKS)/checks.txt; \
	else \
	    echo "FAILED: $(LEVEL): $(2)"; echo "FAIL  $(LEVEL)  $(2)" >> $(LEVEL_CHECKS)/checks.txt; \
	fi
endef

# The own checks of one level's final layout.
final-checks:
	@mkdir -p $(LEVEL_CHECKS)
	@rm -f $(LEVEL_CHECKS)/checks.txt
	$(call own_check,final-floorplan,floorplan targets)
	$(call own_check,final-chains,scan chains)
	$(call own_check,final-density,current density)
	$(call own_check,xcheck XCHECK_NETLIST=$(LEVEL_BUILD)/6_final.v,four-state reset check)
	$(call own_check,scan-sim,scan shift simulation)
	$(call own_check,grid-stress,grid at the stress run)
	$(call own_check,bist-grid,grid with each line slot under BIST)
	$(call own_check,clock-tree,clock tree and SRAM clock lead)
	$(call own_check,worst-paths,worst paths)
ifneq ($(IS_F16),)
	$(call own_check,final-spares,spare cells)
	$(call own_check,final-names,top names)
endif
ifeq ($(LEVEL),fpf16_eco)
	$(call own_check,gds-xor,GDS against release 2.0)
endif
ifeq ($(LEVEL),fpf16_eco2)
	$(call own_check,gds-xor-2.2,GDS against release 2.1)
endif
	@! grep '^FAIL' $(LEVEL_CHECKS)/checks.txt

final-floorplan: $(LEVEL_BUILD)/6_final.def $(LEVEL_BUILD)/1_synth.v $(LEVEL_BUILD)/2_5_supply_taps.txt
	python3 scripts/check_floorplan.py --def $(LEVEL_BUILD)/6_final.def --netlist $(LEVEL_BUILD)/1_synth.v \
	    --taps $(LEVEL_BUILD)/2_5_supply_taps.txt --config $(SIGNOFF_CONFIG) --level $(FLOW_LEVEL)

final-chains: $(LEVEL_BUILD)/6_final.v $(LEVEL_BUILD)/3_2_scan_chains.txt
	python3 scripts/check_chains.py $(LEVEL_BUILD)/3_2_scan_chains.txt --netlist $(LEVEL_BUILD)/6_final.v

# The spare cells of the final layout, and their list for the hand-off.
# Change 2.1 counts its used spares against its change list.
final-spares: $(LEVEL_BUILD)/6_final.def $(LEVEL_BUILD)/3_2_scan_chains.txt
	python3 scripts/check_spares.py $(LEVEL_BUILD)/6_final.def --chains $(LEVEL_BUILD)/3_2_scan_chains.txt \
	    --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --list $(LEVEL_BUILD)/spare_cells.txt \
	    $(if $(filter fpf16_eco fpf16_eco2,$(LEVEL)),--change-list $(F16E_CHANGE_LIST)) \
	    $(if $(filter fpf16_eco2,$(LEVEL)),--change-list $(E22_CHANGE_LIST))

# Every layout file of the level names the level's own top.
final-names: $(LEVEL_BUILD)/6_final.def $(LEVEL_BUILD)/6_final.gds
	python3 scripts/check_top_names.py --top $(HANDOFF_TOP) --def $(LEVEL_BUILD)/6_final.def --gds $(LEVEL_BUILD)/6_final.gds \
	    --netlist $(LEVEL_BUILD)/1_synth.v --netlist $(LEVEL_BUILD)/6_final.v --spef $(LEVEL_BUILD)/6_final.spef

final-density: $(LEVEL_BUILD)/6_final.def
	python3 scripts/check_current_density.py --ir $(SIGNOFF_OUT)/ir --def $(LEVEL_BUILD)/6_final.def $(LAYOUT_LEFS)

# ---------------------------------------------------------------- extra DRC rules
# The kit's extra rules take about an hour on this die, so the regular runs
# leave them out and this run of its own adds them: a copy of the
# configuration with extra_rules set, judged on the DRC group alone.
DRC_EXTRA := $(LEVEL_CHECKS)/drc-extra

drc-extra: $(LEVEL_BUILD)/6_final.gds
	@mkdir -p $(DRC_EXTRA)/config $(LEVEL_LOGS)
	sed 's/^extra_rules = false/extra_rules = true/' $(SIGNOFF_CONFIG) > $(DRC_EXTRA)/config/$(LEVEL).toml
	grep -q '^extra_rules = true' $(DRC_EXTRA)/config/$(LEVEL).toml
	$(SIGNOFF) run $(DRC_EXTRA)/config/$(LEVEL).toml --only drc --out $(DRC_EXTRA)/run | tee $(LEVEL_LOGS)/drc_extra.log

# ---------------------------------------------------------------- mutant proofs
# Proofs that three surviving mutants change nothing that the engine or
# the test controller shows, with checks that must fail beside each.  They
# take about ten minutes and run outside CI.
FORMAL := build/formal

mutant-proofs:
	rm -rf $(FORMAL) && mkdir -p $(FORMAL)
	cp tests/formal/* $(RTL) $(FORMAL)/
	cd $(FORMAL) && python3 make_probes.py fpf_engine.sv
	$(FORMAL)/prove.sh

# ---------------------------------------------------------------- continuous integration
# The README's test command: function checks, the reference model, the flow
# through global placement with its checks, equivalence and early sign-off,
# then the model, function checks and early sign-off of the ECO and of the
# speed grade on their patched copies, the model tests and cases of change
# 2.1, and the reset runs of the bench of changes 1.2 and 2.2 with and
# without their fix.
CI_STEPS := model-test function flow-ci equivalence early model-test-eco function-eco early-eco \
            model-test-fpf16 function-fpf16 early-fpf16 model-test-fpf16-eco reset-read-bench

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- housekeeping
clean:
	rm -rf $(BUILD)

FORCE:

# ---------------------------------------------------------------- hand-off, grid and reports
# Included last, because their rules use the paths set above.
include flow/grid.mk
include flow/handoff.mk
include flow/reports.mk
include flow/eco.mk
include flow/fpf16.mk
include flow/fpf16_eco.mk
include flow/eco2.mk
include flow/erratum.mk
