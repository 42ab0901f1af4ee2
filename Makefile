# ----------------------------------------------------------------------------
# Makefile  Chifeng-FPF build, from RTL to GDS
# ----------------------------------------------------------------------------

include tools/tools.mk
include tools/xcheck.mk
include tools/scan.mk
include tools/srampower.mk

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

export FPF_BUILD := $(BUILD)

.PHONY: mutant-proofs drc-extra all synth floorplan place cts route final gds flow-ci checks check-floorplan equivalence equivalence-scan check-chains \
        early picture clean FORCE function model-test ci
all: gds

# ---------------------------------------------------------------- stamps
# A stage is redone when the content of its inputs changes.  Each stage's
# stamp holds a hash of its inputs and is rewritten only when that changes.
define hash
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(2); echo '$(TOOL_VERSIONS)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl tools/tools.mk $(PNR_HOOKS)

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
$(BUILD)/3_2_scan_stitch.v: $(BUILD)/3_2_scan_stitch.odb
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
early: $(BUILD)/3_place.def
	signoff run signoff/fpf.toml --early $(BUILD)/3_place.def --out build/signoff-early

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
SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/fpf.toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff-function

model-test:
	python3 -m pytest -q model/test_fpf_model.py
	python3 model/fpf_model.py --check tests/cases

# ---------------------------------------------------------------- sign-off
# Every stage to GDS, the whole sign-off run, then the project's own checks
# of what the command does not measure. Each step runs even when an earlier
# one fails, and the target fails unless the verdict is SIGNOFF PASS and
# every own check passes.
SIGNOFF_OUT := build/signoff/fpf
SIGNOFF_FLAGS ?=
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM).lef

signoff: gds
	@failed=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) | tee $(LOGS)/signoff.log; \
	tail -1 $(LOGS)/signoff.log | grep -q '^SIGNOFF PASS' || { echo "FAILED: sign-off verdict"; failed=1; }; \
	python3 scripts/check_floorplan.py --def $(BUILD)/6_final.def --netlist $(BUILD)/1_synth.v \
	    || { echo "FAILED: floorplan targets"; failed=1; }; \
	python3 scripts/check_current_density.py --ir $(SIGNOFF_OUT)/ir --def $(BUILD)/6_final.def \
	    --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --lef $(SRAM_LEF) \
	    || { echo "FAILED: current density"; failed=1; }; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(BUILD)/6_final.v || { echo "FAILED: four-state reset check"; failed=1; }; \
	$(MAKE) --no-print-directory scan-sim || { echo "FAILED: scan shift simulation"; failed=1; }; \
	$(MAKE) --no-print-directory grid-stress || { echo "FAILED: grid at the stress run"; failed=1; }; \
	$(MAKE) --no-print-directory bist-grid || { echo "FAILED: grid with one line slot under BIST"; failed=1; }; \
	$(MAKE) --no-print-directory clock-tree || { echo "FAILED: SRAM clock lead"; failed=1; }; \
	$(MAKE) --no-print-directory worst-paths || { echo "FAILED: worst path report"; failed=1; }; \
	test $$failed -eq 0

# ---------------------------------------------------------------- extra DRC rules
# The kit's extra rules take about an hour on this die, so the regular runs
# leave them out and this run of its own adds them: a copy of the
# configuration with extra_rules set, judged on the DRC group alone.
DRC_EXTRA := build/drc-extra

drc-extra: gds
	@mkdir -p $(DRC_EXTRA)/config
	sed 's/^extra_rules = false/extra_rules = true/' $(SIGNOFF_CONFIG) > $(DRC_EXTRA)/config/fpf.toml
	grep -q '^extra_rules = true' $(DRC_EXTRA)/config/fpf.toml
	$(SIGNOFF) run $(DRC_EXTRA)/config/fpf.toml --only drc --out $(DRC_EXTRA)/run | tee $(LOGS)/drc_extra.log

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
# through global placement with its checks, equivalence and early sign-off.
CI_STEPS := model-test function flow-ci equivalence early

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
