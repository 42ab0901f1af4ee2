# ----------------------------------------------------------------------------
# fpf16.mk  Speed grade fpf16, built from the 1.1 sources
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- patched copy
# The released RTL, bench, model and cases, then the patches of change 1.1,
# then the speed grade's own patches, applied in name order to a copy.
F16          := build/fpf16
F16_SRC      := $(F16)/src
F16_PATCHES  := fpf16/01_rtl.patch
F16_DESIGN   := $(F16_SRC)/design.json
F16_CASES    := tests/cases/fpf16
F16_ID       := 16'h4616
F16_DEFINES  := --define FPF_TOP=fpf16 --define FPF_ENGINES=3 --define FPF_COUNTERS=1 --define "FPF_ID=$(F16_ID)"

.PHONY: fpf16-src fpf16-cases fpf16-synth model-test-fpf16 function-fpf16 draws-fpf16 early-fpf16

$(F16_DESIGN): $(DESIGN) $(ECO_PATCHES) $(F16_PATCHES) $(shell find $(ECO_COPY) -type f -not -path '*__pycache__*') flow/copy_design.py
	rm -rf $(F16_SRC) && mkdir -p $(F16_SRC)/tests
	cp -r rtl tb model $(F16_SRC)/
	cp -r tests/cases $(F16_SRC)/tests/
	for patch in $(ECO_PATCHES) $(F16_PATCHES); do patch -s -p1 -d $(F16_SRC) < $$patch || exit 1; done
	python3 flow/copy_design.py $(DESIGN) $(F16_SRC) --top fpf16 --rename rtl/fpf.sv=rtl/fpf16.sv \
	    --cases $(F16_CASES) $(F16_DEFINES) --claimed 16.0 > $@.tmp && mv $@.tmp $@

fpf16-src: $(F16_DESIGN)

# ---------------------------------------------------------------- model and cases
# The cases of the speed grade are written by the model of change 1.1 with
# three engines.  They are committed, and the model test recomputes them.
fpf16-cases: fpf16-src
	rm -rf $(F16_CASES)
	cd $(F16_SRC) && python3 model/fpf_model.py --engines 3 --write-cases $(abspath $(F16_CASES))

model-test-fpf16: fpf16-src
	cd $(F16_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_fpf_model.py
	cd $(F16_SRC) && python3 model/fpf_model.py --engines 3 --check $(F16_CASES)

function-fpf16: fpf16-src
	$(MAKE) --no-print-directory LEVEL=fpf16 function

draws-fpf16: fpf16-src
	$(MAKE) --no-print-directory LEVEL=fpf16 draws

early-fpf16: fpf16-src
	$(MAKE) --no-print-directory LEVEL=fpf16 early

# ---------------------------------------------------------------- trial synthesis
# The release's synthesis script and settings, with the top of the speed grade.
# The three-engine turn can hold a value that names no engine, which no port
# can reach, so synthesis fails on any read that can pass an array's end.
F16_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(F16_DESIGN)"))["files"]))' 2>/dev/null)

$(F16)/stamps/1_synth.sum: $(F16_DESIGN) FORCE
	@mkdir -p $(F16)/stamps $(F16)/logs
	$(call hash,$@,$(F16_DESIGN) $(F16_RTL) $(SDC) $(SYNTH_SCRIPT) $(FLOW_COMMON))

$(F16)/1_synth.v: $(F16)/stamps/1_synth.sum
	@mkdir -p $(F16)/logs
	FPF_TOP=fpf16 FPF_THREADS=8 $(SYNTH) $(SYNTH_SCRIPT) $(F16) constraints/fpf_func.sdc $(F16_RTL) > $(F16)/logs/1_synth.log 2>&1
	@grep -E $(SYNTH_SUMMARY) $(F16)/logs/1_synth.log
	@! grep -E $(SYNTH_RANGE) $(F16)/logs/1_synth.log || { echo "FAIL: a read can pass the end of an array"; rm -f $@; exit 1; }

fpf16-synth: $(F16)/1_synth.v

# ---------------------------------------------------------------- mutant proofs
# Proofs on the three-engine source for the survivors of its draws, each
# beside a check that must fail.  About half an hour, outside CI.
FORMAL16 := $(F16)/formal

.PHONY: mutant-proofs-fpf16
mutant-proofs-fpf16: fpf16-src
	rm -rf $(FORMAL16) && mkdir -p $(FORMAL16)
	cp tests/formal/* $(F16_SRC)/rtl/*.sv $(FORMAL16)/
	$(FORMAL16)/prove16.sh

# ---------------------------------------------------------------- layout
# The release's stages, with the speed grade's settings on top of the
# release's, and one stage more that places the spare cells.  Each stage's
# database lands in build/fpf16.
F16_STAMPS  := $(F16)/stamps
F16_ENV     := FPF_LEVEL=fpf16 FPF_BUILD=$(F16) FPF_THREADS=8
F16_COMMON  := $(FLOW_COMMON) flow/settings_fpf16.tcl

# f16_stage OUTPUT, SCRIPT, INPUT, MORE_INPUTS
define f16_stage
$(F16_STAMPS)/$(2).sum: $(3) FORCE
	@mkdir -p $(F16_STAMPS) $(F16)/logs
	$$(call hash,$$@,$(3) flow/$(2).tcl $(4) $(F16_COMMON))

$(1): $(F16_STAMPS)/$(2).sum
	$(F16_ENV) $(PNR) $(PNR_FLAGS) flow/$(2).tcl > $(F16)/logs/$(2).log 2>&1
endef

$(eval $(call f16_stage,$(F16)/2_1_floorplan.odb,2_1_floorplan,$(F16)/1_synth.v,))
$(eval $(call f16_stage,$(F16)/2_2_macro_place.odb,2_2_macro_place,$(F16)/2_1_floorplan.odb,))
$(eval $(call f16_stage,$(F16)/2_3_scan_swap.odb,2_3_scan_swap,$(F16)/2_2_macro_place.odb,flow/scan_rules.tcl))
$(eval $(call f16_stage,$(F16)/2_4_pin_place.odb,2_4_pin_place,$(F16)/2_3_scan_swap.odb,))
$(eval $(call f16_stage,$(F16)/2_floorplan.odb,2_5_pdn,$(F16)/2_4_pin_place.odb,flow/supply.tcl))
$(F16)/2_5_supply_taps.txt: $(F16)/2_floorplan.odb
$(eval $(call f16_stage,$(F16)/3_1_place_global.odb,3_1_place_global,$(F16)/2_floorplan.odb,$(SDC)))
$(eval $(call f16_stage,$(F16)/3_2_scan_stitch.odb,3_2_scan_stitch,$(F16)/3_1_place_global.odb,))
$(F16)/3_2_scan_chains.txt: $(F16)/3_2_scan_stitch.odb
$(eval $(call f16_stage,$(F16)/3_2_spare_cells.odb,3_2_spare_cells,$(F16)/3_2_scan_stitch.odb,flow/supply.tcl))
$(eval $(call f16_stage,$(F16)/3_3_place_detail.odb,3_3_place_detail,$(F16)/3_2_spare_cells.odb,$(SDC) flow/supply.tcl))
$(eval $(call f16_stage,$(F16)/3_4_place_report.txt,3_4_place_report,$(F16)/3_3_place_detail.odb,$(SDC)))
$(eval $(call f16_stage,$(F16)/4_cts.odb,4_cts,$(F16)/3_3_place_detail.odb,$(SDC) flow/supply.tcl))
$(eval $(call f16_stage,$(F16)/5_1_grt.odb,5_1_grt,$(F16)/4_cts.odb,$(SDC) flow/supply.tcl))
$(eval $(call f16_stage,$(F16)/5_2_route.odb,5_2_route,$(F16)/5_1_grt.odb,$(SDC) flow/supply.tcl))
$(eval $(call f16_stage,$(F16)/6_final.odb,6_final,$(F16)/5_2_route.odb,$(SDC) flow/supply.tcl))
$(F16)/6_final.def $(F16)/6_final.v: $(F16)/6_final.odb

$(F16)/6_final.gds: $(F16)/6_final.odb flow/6_gds.py
	klayout -zz -r flow/6_gds.py -rd in_def=$(F16)/6_final.def -rd out_gds=$@ -rd map_file=$(PLATFORM)/sg13g2.map \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_layouts="$(GDS_CELLS)" > $(F16)/logs/6_gds.log 2>&1
	@tail -1 $(F16)/logs/6_gds.log

.PHONY: fpf16-floorplan fpf16-place fpf16-cts fpf16-route fpf16-gds
fpf16-floorplan: $(F16)/2_floorplan.odb
	@cat $(F16)/2_1_floorplan.txt
fpf16-place: $(F16)/3_3_place_detail.odb $(F16)/3_4_place_report.txt
	@cat $(F16)/3_4_place_report.txt
fpf16-cts: $(F16)/4_cts.odb
	@cat $(F16)/4_cts.txt
fpf16-route: $(F16)/5_2_route.odb
fpf16-gds: $(F16)/6_final.gds
	@cat $(F16)/6_final.txt

# ---------------------------------------------------------------- sign-off
# The speed grade alone, as make signoff judges it beside the releases: its
# GDS, its whole sign-off run and the own checks of its final layout.
# Every step runs even when an earlier one fails.
.PHONY: signoff-fpf16 fpf16-pictures
signoff-fpf16:
	@failed=0; \
	$(MAKE) --no-print-directory fpf16-gds || { echo "FAILED: fpf16: build to GDS"; failed=1; }; \
	$(MAKE) --no-print-directory LEVEL=fpf16 signoff-level || failed=1; \
	$(MAKE) --no-print-directory LEVEL=fpf16 final-checks || failed=1; \
	echo "==== summary"; \
	cat $(CHECKS_ROOT)/fpf16/verdict.txt $(CHECKS_ROOT)/fpf16/checks.txt 2>/dev/null || echo "FAIL  fpf16  no results"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- pictures
fpf16-pictures: doc/fpf16_placed.png doc/fpf16_routed.png doc/fpf16_units.png doc/fpf16_ir_drop.png

doc/fpf16_placed.png: $(F16)/3_3_place_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FPF_LEVEL=fpf16 FPF_DEF=$(F16)/3_3_place_detail.def FPF_PNG=$@ \
	    openroad -exit flow/picture.tcl > $(F16)/logs/picture.log 2>&1

doc/fpf16_routed.png: $(F16)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FPF_LEVEL=fpf16 FPF_DEF=$(F16)/6_final.def FPF_PNG=$@ \
	    openroad -exit flow/picture.tcl > $(F16)/logs/picture_routed.log 2>&1

doc/fpf16_units.png: $(F16)/3_3_place_detail.odb scripts/unit_map.py
	python3 scripts/unit_map.py --def $(F16)/3_3_place_detail.def --title "fpf16 placed registers and spare cells by unit" --out $@

# The stress run's drop map, with the taps of the floorplan stage.
F16_GRID := $(CHECKS_ROOT)/fpf16/stressgrid

doc/fpf16_ir_drop.png: $(wildcard $(F16_GRID)/*.voltage.csv) $(F16)/2_5_supply_taps.txt scripts/ir_map.py
	@test -s $(F16_GRID)/VDD.voltage.csv -a -s $(F16_GRID)/VSS.voltage.csv \
	    || { echo "FAIL: no voltage files in $(F16_GRID); make LEVEL=fpf16 grid-stress"; exit 1; }
	python3 scripts/ir_map.py --grid $(F16_GRID) --taps $(F16)/2_5_supply_taps.txt --def $(F16)/6_final.def \
	    --macro-lef $(SRAM_LEF) --title "fpf16 static IR drop, stress run" --out $@
