# ----------------------------------------------------------------------------
# eco.mk  Change 1.1 on the released 1.0 layout
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- patched copy
# The released RTL, bench, model and cases stay as they are.  The change is
# a set of patches, applied in name order to a copy, whose design file names
# the copied sources.
ECO         := build/fpf_eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_COPY    := rtl tb model tests/cases

.PHONY: eco-src eco-cases

$(ECO_DESIGN): $(DESIGN) $(ECO_PATCHES) $(shell find $(ECO_COPY) -type f -not -path '*__pycache__*') flow/copy_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 flow/copy_design.py $(DESIGN) $(ECO_SRC) --define FPF_COUNTERS=1 > $@.tmp && mv $@.tmp $@

eco-src: $(ECO_DESIGN)

# eco/03_cases.patch is generated: the patched model writes every case
# again, and the patch holds what differs from the released cases.  Its
# first paragraph is kept.
ECO_CASES := $(ECO)/cases

eco-cases: eco-src
	rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)/a/tests $(ECO_CASES)/b/tests
	cp -r tests/cases $(ECO_CASES)/a/tests/
	cp -r tests/cases $(ECO_CASES)/b/tests/
	cd $(ECO_SRC) && python3 model/fpf_model.py --write-cases $(abspath $(ECO_CASES))/b/tests/cases
	sed -n '1,/^$$/p' eco/03_cases.patch > $(ECO_CASES)/03_cases.patch
	cd $(ECO_CASES) && { diff -ruN a/tests/cases b/tests/cases || test $$? -eq 1; } \
	    | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' >> 03_cases.patch
	mv $(ECO_CASES)/03_cases.patch eco/03_cases.patch

# ---------------------------------------------------------------- synthesis
# The patched RTL is synthesized with the release's script and settings.
ECO_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ECO_STAMPS  := $(ECO)/stamps
ECO_ENV     := FPF_BUILD=$(ECO) FPF_RELEASED=$(BUILD) FPF_THREADS=8

$(ECO_STAMPS)/1_synth.sum: $(ECO_DESIGN) FORCE
	@mkdir -p $(ECO_STAMPS) $(ECO)/logs
	$(call hash,$@,$(ECO_DESIGN) $(ECO_RTL) $(SDC) $(SYNTH_SCRIPT) $(FLOW_COMMON))

$(ECO)/1_synth.v: $(ECO_STAMPS)/1_synth.sum
	@mkdir -p $(ECO)/logs
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO) constraints/fpf_func.sdc $(ECO_RTL) > $(ECO)/logs/1_synth.log 2>&1
	@grep -E $(SYNTH_SUMMARY) $(ECO)/logs/1_synth.log

# ---------------------------------------------------------------- edits
# The registers whose input cones differ, and their cones, as a list of
# edits for the layout.  New registers follow the clock, reset and scan
# enable trees of the model register.
ECO_MODEL   := u_regs.overrun_count_q[0]$$_DFFE_PP0P_
$(ECO)/eco_edits.tcl: $(BUILD)/1_synth.v $(BUILD)/6_final.v $(ECO)/1_synth.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --old $(BUILD)/1_synth.v --layout $(BUILD)/6_final.v --new $(ECO)/1_synth.v --lib $(firstword $(SLOW_LIBS)) \
	    --model '$(ECO_MODEL)' --out $@ \
	    | tee $(ECO)/logs/eco_edits.log

# ---------------------------------------------------------------- stages
# eco_stage OUTPUT, SCRIPT, INPUTS
define eco_stage
$(ECO_STAMPS)/$(2).sum: $(3) FORCE
	@mkdir -p $(ECO_STAMPS) $(ECO)/logs
	$$(call hash,$$@,$(3) flow/$(2).tcl $(FLOW_COMMON))

$(1): $(ECO_STAMPS)/$(2).sum
	$(ECO_ENV) $(PNR) $(PNR_FLAGS) flow/$(2).tcl > $(ECO)/logs/$(2).log 2>&1
endef

$(eval $(call eco_stage,$(ECO)/eco_1_patch.odb,eco_1_patch,$(BUILD)/6_final.odb $(ECO)/eco_edits.tcl))
$(eval $(call eco_stage,$(ECO)/eco_2_place.odb,eco_2_place,$(ECO)/eco_1_patch.odb $(BUILD)/3_2_scan_chains.txt flow/supply.tcl flow/eco_settings.tcl))
$(eval $(call eco_stage,$(ECO)/eco_3_route.odb,eco_3_route,$(ECO)/eco_2_place.odb $(SDC) flow/supply.tcl flow/eco_settings.tcl))

# The release's final stage serves the change unchanged: it reads the routed
# database under the release's name.
$(ECO)/5_2_route.odb: $(ECO)/eco_3_route.odb
	ln -sf eco_3_route.odb $@
$(eval $(call eco_stage,$(ECO)/6_final.odb,6_final,$(ECO)/5_2_route.odb $(SDC) flow/supply.tcl))
$(ECO)/6_final.def $(ECO)/6_final.v: $(ECO)/6_final.odb

$(ECO)/6_final.gds: $(ECO)/6_final.odb flow/6_gds.py
	klayout -zz -r flow/6_gds.py -rd in_def=$(ECO)/6_final.def -rd out_gds=$@ -rd map_file=$(PLATFORM)/sg13g2.map \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_layouts="$(GDS_CELLS)" > $(ECO)/logs/6_gds.log 2>&1
	@tail -1 $(ECO)/logs/6_gds.log

$(ECO)/2_5_supply_taps.txt: $(BUILD)/2_5_supply_taps.txt
	cp $< $@

.PHONY: eco eco-place eco-picture
eco-place: $(ECO)/eco_2_place.odb
	@cat $(ECO)/eco_1_patch.txt $(ECO)/eco_2_place.txt
eco: $(ECO)/6_final.gds $(ECO)/2_5_supply_taps.txt
	@cat $(ECO)/6_final.txt

# ---------------------------------------------------------------- frozen table
# The sign-off configuration's frozen table names what the change adds to
# the clock tree and what it removes.  It is committed, and the check fails
# when the committed table no longer follows from the stages.
ECO_FROZEN := signoff/fpf_eco_frozen.toml

.PHONY: eco-frozen check-eco-frozen
eco-frozen: $(ECO)/eco_2_place.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --start $(BUILD)/6_final.def --swept $(ECO)/eco_1_swept.txt \
	    --added $(ECO)/eco_2_added.txt > $(ECO_FROZEN)

check-eco-frozen: $(ECO)/eco_2_place.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --start $(BUILD)/6_final.def --swept $(ECO)/eco_1_swept.txt \
	    --added $(ECO)/eco_2_added.txt | diff -q - $(ECO_FROZEN) \
	    || { echo "FAIL: $(ECO_FROZEN) does not follow from the change's stages; make eco-frozen"; exit 1; }
	@echo "PASS: $(ECO_FROZEN) follows from the change's stages"

# ---------------------------------------------------------------- picture
# The register file's area with the cells that the change added.
eco-picture: doc/fpf_eco_cells.png

doc/fpf_eco_cells.png: $(ECO)/6_final.odb $(ECO)/eco_3_route.odb scripts/eco_map.py
	python3 scripts/eco_map.py --def $(ECO)/6_final.def --added $(ECO)/eco_3_added.txt \
	    --box 440,600,780,1000 --title "fpf 1.1, register file" --out $@
