# ----------------------------------------------------------------------------
# fpf16_eco.mk  Change 2.1 of fpf16 on its released layout
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- patched copy
# The sources of fpf16 with the patches of the change: the fix of the stale
# line word, the model and bench that follow it, and the change's cases.
F16E          := build/fpf16_eco
F16E_SRC      := $(F16E)/src
F16E_PATCHES  := $(sort $(wildcard fpf16/*.patch))
F16E_DESIGN   := $(F16E_SRC)/design.json
F16E_CASES    := tests/cases/fpf16_eco
F16E_ID       := 16'h4617
F16E_DEFINES  := --define FPF_TOP=fpf16 --define FPF_ENGINES=3 --define FPF_COUNTERS=1 --define "FPF_ID=$(F16E_ID)"

.PHONY: fpf16-eco-src fpf16-eco-cases model-test-fpf16-eco

$(F16E_DESIGN): $(DESIGN) $(ECO_PATCHES) $(F16E_PATCHES) $(shell find $(ECO_COPY) -type f -not -path '*__pycache__*') flow/copy_design.py
	rm -rf $(F16E_SRC) && mkdir -p $(F16E_SRC)/tests
	cp -r rtl tb model $(F16E_SRC)/
	cp -r tests/cases $(F16E_SRC)/tests/
	for patch in $(ECO_PATCHES) $(F16E_PATCHES); do patch -s -p1 -d $(F16E_SRC) < $$patch || exit 1; done
	python3 flow/copy_design.py $(DESIGN) $(F16E_SRC) --top fpf16 --rename rtl/fpf.sv=rtl/fpf16.sv \
	    --cases $(F16E_CASES) $(F16E_DEFINES) --claimed 16.0 > $@.tmp && mv $@.tmp $@

fpf16-eco-src: $(F16E_DESIGN)

# ---------------------------------------------------------------- model and cases
# The change's cases are every case of fpf16 as the model of 2.1 writes it,
# and the cases of the stale line word. The erratum cases are the stale line
# word's cases without the fix, at the spacing of each released level.
ERRATUM24 := tests/cases/erratum24
ERRATUM16 := tests/cases/erratum16

.PHONY: erratum-cases

fpf16-eco-cases: fpf16-eco-src
	rm -rf $(F16E_CASES)
	cd $(F16E_SRC) && python3 model/fpf_model.py --engines 3 --write-cases $(abspath $(F16E_CASES))

erratum-cases: fpf16-eco-src
	rm -rf $(ERRATUM24) $(ERRATUM16)
	cd $(F16E_SRC) && python3 model/fpf_model.py --engines 2 --erratum --write-cases $(abspath $(ERRATUM24))
	cd $(F16E_SRC) && python3 model/fpf_model.py --engines 3 --erratum --write-cases $(abspath $(ERRATUM16))

model-test-fpf16-eco: fpf16-eco-src
	cd $(F16E_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_fpf_model.py
	cd $(F16E_SRC) && python3 model/fpf_model.py --engines 3 --check $(abspath $(F16E_CASES))
	cd $(F16E_SRC) && python3 model/fpf_model.py --engines 2 --erratum --check $(abspath $(ERRATUM24))
	cd $(F16E_SRC) && python3 model/fpf_model.py --engines 3 --erratum --check $(abspath $(ERRATUM16))

# ---------------------------------------------------------------- synthesis
# The fixed RTL is synthesized with the release's script and settings.  The
# netlist is the equivalence check's reference for the change, while the
# layout keeps the 2.0 netlist with the fix mapped onto spare cells.
F16E_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(F16E_DESIGN)"))["files"]))' 2>/dev/null)
F16E_STAMPS := $(F16E)/stamps
F16E_THREADS := 6

$(F16E_STAMPS)/1_synth.sum: $(F16E_DESIGN) FORCE
	@mkdir -p $(F16E_STAMPS) $(F16E)/logs
	$(call hash,$@,$(F16E_DESIGN) $(F16E_RTL) $(SDC) $(SYNTH_SCRIPT) $(FLOW_COMMON))

$(F16E)/1_synth.v: $(F16E_STAMPS)/1_synth.sum
	@mkdir -p $(F16E)/logs
	FPF_TOP=fpf16 FPF_THREADS=$(F16E_THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(F16E) constraints/fpf_func.sdc $(F16E_RTL) > $(F16E)/logs/1_synth.log 2>&1
	@grep -E $(SYNTH_SUMMARY) $(F16E)/logs/1_synth.log
	@! grep -E $(SYNTH_RANGE) $(F16E)/logs/1_synth.log || { echo "FAIL: a read can pass the end of an array"; rm -f $@; exit 1; }

.PHONY: fpf16-eco-synth
fpf16-eco-synth: $(F16E)/1_synth.v

# ---------------------------------------------------------------- spare mapping
# The change's gates, described in flow/eco16_gates.txt, go onto the nearest
# free spares of their kind in the final layout of 2.0 whose pins no Metal2
# wire of another net crosses.  The released
# files are hashed into the stamps but are no prerequisites, so that make
# never rebuilds the release under the change.
F16E_ENV      := FPF_LEVEL=fpf16 FPF_BUILD=$(F16E) FPF_RELEASED=$(F16) FPF_THREADS=$(F16E_THREADS) \
                 FPF_CHANGE=2.1 FPF_BASE=2.0 FPF_GATES=flow/eco16_gates.txt
F16E_COMMON   := $(FLOW_COMMON) flow/settings_fpf16.tcl
F16E_RELEASED := $(F16)/6_final.odb $(F16)/6_final.def $(F16)/spare_cells.txt
F16E_MAP_IN   := flow/eco16_gates.txt scripts/eco16_map.py

# The spare list of 2.0 comes from its own spare check, which make signoff
# runs only after every layout is built.
$(F16)/spare_cells.txt:
	$(MAKE) --no-print-directory LEVEL=fpf16 final-spares

$(F16E_STAMPS)/eco16_map.sum: $(F16E_MAP_IN) FORCE | $(F16)/spare_cells.txt
	@mkdir -p $(F16E_STAMPS) $(F16E)/logs
	@for file in $(F16E_RELEASED); do test -f $$file || { echo "FAIL: released layout file $$file is missing"; exit 1; }; done
	$(call hash,$@,$(F16E_MAP_IN) $(F16E_RELEASED))

$(F16E)/eco16_edits.tcl: $(F16E_STAMPS)/eco16_map.sum
	python3 scripts/eco16_map.py --gates flow/eco16_gates.txt --def $(F16)/6_final.def --spares $(F16)/spare_cells.txt \
	    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --edits $@ --table $(F16E)/eco16_map.txt > $(F16E)/logs/eco16_map.log
	@cat $(F16E)/logs/eco16_map.log
$(F16E)/eco16_map.txt: $(F16E)/eco16_edits.tcl

# ---------------------------------------------------------------- stages
# f16e_stage OUTPUT, SCRIPT, INPUTS, RELEASED_INPUTS
define f16e_stage
$(F16E_STAMPS)/$(2).sum: $(3) FORCE
	@mkdir -p $(F16E_STAMPS) $(F16E)/logs
	$$(call hash,$$@,$(3) $(4) flow/$(2).tcl $(F16E_COMMON))

$(1): $(F16E_STAMPS)/$(2).sum
	$(F16E_ENV) $(PNR) $(PNR_FLAGS) flow/$(2).tcl > $(F16E)/logs/$(2).log 2>&1
endef

# The edits go onto the released database.  The changed nets are routed in
# a scratch session from its DEF in which every other net is special, and
# their wiring is spliced into the patched DEF, so that no other wire moves.
# The release's final stage then serves the change unchanged.
$(eval $(call f16e_stage,$(F16E)/5_1_patch.odb,eco16_1_patch,$(F16E)/eco16_edits.tcl,$(F16)/6_final.odb))
$(F16E)/5_1_patch.def $(F16E)/eco16_nets.txt: $(F16E)/5_1_patch.odb
$(eval $(call f16e_stage,$(F16E)/5_2_scratch.def,eco16_2_route,$(F16E)/5_1_patch.def $(F16E)/eco16_nets.txt,))

$(F16E)/5_2_route.def: $(F16E)/5_2_scratch.def scripts/eco16_splice.py
	python3 scripts/eco16_splice.py --patched $(F16E)/5_1_patch.def --scratch $(F16E)/5_2_scratch.def \
	    --nets $(F16E)/eco16_nets.txt --out $@
$(eval $(call f16e_stage,$(F16E)/5_2_route.odb,eco16_3_database,$(F16E)/5_2_route.def,))
$(eval $(call f16e_stage,$(F16E)/6_final.odb,6_final,$(F16E)/5_2_route.odb $(SDC) flow/supply.tcl,))
$(F16E)/6_final.def $(F16E)/6_final.v $(F16E)/6_final_slow.spef $(F16E)/6_final_fast.spef: $(F16E)/6_final.odb

# Extracted timing in every mode, one session a mode.
F16E_MODES := func shift bist
$(F16E)/eco16_timing_%.txt: $(F16E)/6_final.odb $(F16E)/eco16_map.txt flow/eco16_4_timing.tcl
	FPF_MODE=$* $(F16E_ENV) $(PNR) $(PNR_FLAGS) flow/eco16_4_timing.tcl > $(F16E)/logs/eco16_timing_$*.log 2>&1

$(F16E)/6_final.gds: $(F16E)/6_final.odb flow/6_gds.py
	klayout -zz -r flow/6_gds.py -rd in_def=$(F16E)/6_final.def -rd out_gds=$@ -rd map_file=$(PLATFORM)/sg13g2.map \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_layouts="$(GDS_CELLS)" > $(F16E)/logs/6_gds.log 2>&1
	@tail -1 $(F16E)/logs/6_gds.log

# ---------------------------------------------------------------- lists
# The spares used with their connections, and every net whose wires differ
# from 2.0.  The lists fail when a net outside the changed ones differs.
$(F16E)/eco_spares_used.txt: $(F16E)/6_final.odb $(F16E)/eco16_map.txt scripts/eco16_lists.py
	python3 scripts/eco16_lists.py --start $(F16)/6_final.def --final $(F16E)/6_final.def --map $(F16E)/eco16_map.txt \
	    --changed $(F16E)/eco16_nets.txt --spares $@ --rerouted $(F16E)/eco_nets_rerouted.txt
$(F16E)/eco_nets_rerouted.txt: $(F16E)/eco_spares_used.txt

.PHONY: fpf16-eco fpf16-eco-timing
fpf16-eco-timing: $(foreach mode,$(F16E_MODES),$(F16E)/eco16_timing_$(mode).txt)
	@cat $^
fpf16-eco: $(F16E)/1_synth.v $(F16E)/6_final.gds $(F16E)/eco_spares_used.txt fpf16-eco-timing
	@cat $(F16E)/logs/eco16_map.log $(F16E)/eco16_route.txt $(F16E)/6_final.txt

# ---------------------------------------------------------------- frozen table
# The frozen table names the spares that the mapping chose.  It is
# committed, and the check fails when it no longer follows.
F16E_FROZEN := signoff/fpf16_eco_frozen.toml

.PHONY: fpf16-eco-frozen check-fpf16-eco-frozen
fpf16-eco-frozen: $(F16E)/eco16_map.txt scripts/eco16_frozen.py
	python3 scripts/eco16_frozen.py --map $(F16E)/eco16_map.txt > $(F16E_FROZEN)

check-fpf16-eco-frozen: $(F16E)/eco16_map.txt scripts/eco16_frozen.py
	python3 scripts/eco16_frozen.py --map $(F16E)/eco16_map.txt | diff -q - $(F16E_FROZEN) \
	    || { echo "FAIL: $(F16E_FROZEN) does not follow from the spare mapping; make fpf16-eco-frozen"; exit 1; }
	@echo "PASS: $(F16E_FROZEN) follows from the spare mapping"

# ---------------------------------------------------------------- picture
# The spares used and the nets whose wires changed, over the placed cells.
F16E_AREA := 380 400 1580 1200

.PHONY: fpf16-eco-picture
fpf16-eco-picture: doc/fpf16_eco_change.png

doc/fpf16_eco_change.png: $(F16E)/eco_spares_used.txt flow/eco16_picture.tcl flow/fpf16_eco.mk
	QT_QPA_PLATFORM=offscreen FPF_LEVEL=fpf16 FPF_DEF=$(F16E)/6_final.def FPF_SPARES=$(F16E)/eco_spares_used.txt \
	    FPF_NETS=$(F16E)/eco_nets_rerouted.txt FPF_AREA="$(F16E_AREA)" FPF_PNG=$@ \
	    openroad -gui -exit flow/eco16_picture.tcl > $(F16E)/logs/picture.log 2>&1

# ---------------------------------------------------------------- kept files
# The change keeps the supply taps and the scan chains of 2.0, which the
# level's own checks read from its folder.
$(F16E)/2_5_supply_taps.txt: $(F16)/2_5_supply_taps.txt
	cp $< $@

$(F16E)/3_2_scan_chains.txt: $(F16)/3_2_scan_chains.txt
	cp $< $@

fpf16-eco: $(F16E)/2_5_supply_taps.txt $(F16E)/3_2_scan_chains.txt

# ---------------------------------------------------------------- frozen check, negative run
# The change's frozen table must fail on the 2.0 layout with one cell that
# is no spare moved by a site, and pass on an unchanged copy.  Each run
# reads a copy of the configuration whose files.def names its DEF copy.
FROZEN_NEGATIVE  := build/checks/fpf16_eco/frozen-negative

# The released files are read, never named as prerequisites: their stage
# rules would rebuild the 2.0 layout over them.
define released
	@test -s $(1) || { echo "FAIL: $(1) of release 2.0 is missing"; exit 1; }
endef

.PHONY: frozen-negative

$(FROZEN_NEGATIVE)/moved.def: scripts/broken_copy.py
	$(call released,$(F16)/6_final.def)
	@mkdir -p $(@D)
	python3 scripts/broken_copy.py def-move $(F16)/6_final.def $@ | tee $(@D)/moved.txt

# Sign-off refuses a final layout that is byte for byte its start, so the
# unchanged copy carries one comment line more.
$(FROZEN_NEGATIVE)/unchanged.def:
	$(call released,$(F16)/6_final.def)
	@mkdir -p $(@D)
	{ echo "# unchanged copy of $(F16)/6_final.def"; cat $(F16)/6_final.def; } > $@

$(FROZEN_NEGATIVE)/fpf16_eco_%.toml: signoff/fpf16_eco.toml $(FROZEN_NEGATIVE)/%.def
	sed 's|^def *= *".*"|def   = "$(FROZEN_NEGATIVE)/$*.def"|' $< > $@
	@grep -q '^def   = "$(FROZEN_NEGATIVE)/$*.def"' $@ || { echo "FAIL: no files.def line in $<"; rm -f $@; exit 1; }

# The moved copy must end in SIGNOFF FAIL with a frozen item failing, and
# the unchanged copy in a verdict without a failure.
frozen-negative: $(FROZEN_NEGATIVE)/fpf16_eco_moved.toml $(FROZEN_NEGATIVE)/fpf16_eco_unchanged.toml $(F16E_DESIGN)
	@failed=0; \
	for copy in moved unchanged; do \
	    $(SIGNOFF) run $(FROZEN_NEGATIVE)/fpf16_eco_$$copy.toml --only frozen --out $(FROZEN_NEGATIVE)/run-$$copy \
	        > $(FROZEN_NEGATIVE)/$$copy.log 2>&1; \
	    echo "$$copy copy: exit $$?, $$(tail -1 $(FROZEN_NEGATIVE)/$$copy.log)"; \
	done; \
	grep -E '^(FAIL|ERROR) |^ +(fail|error) ' $(FROZEN_NEGATIVE)/moved.log | head -5; \
	tail -1 $(FROZEN_NEGATIVE)/moved.log | grep -q '^SIGNOFF FAIL' \
	    || { echo "FAIL: the frozen check passed a copy with a moved cell"; failed=1; }; \
	tail -1 $(FROZEN_NEGATIVE)/unchanged.log | grep -qE '^SIGNOFF (PASS|PARTIAL)' \
	    || { echo "FAIL: the frozen check failed the unchanged 2.0 layout"; failed=1; }; \
	test $$failed -eq 0 && echo "PASS: frozen check fails on a moved cell and passes on the unchanged layout"

# ---------------------------------------------------------------- GDS against release 2.0
# Every layer below Metal1 must be that of 2.0.  The report that the
# comparison writes is the mask change list of the hand-off.
F16E_CHECKS      := $(CHECKS_ROOT)/fpf16_eco
GDS_XOR_REPORT   := $(F16E_CHECKS)/gds_xor.txt
KLAYOUT_TECH     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
GDS_XOR           = $(HANDOFF_PYTHON) scripts/gds_xor.py --top fpf16 --threads 2 \
                    --layers $(KLAYOUT_TECH)/sg13g2.lyp --technology $(KLAYOUT_TECH)/sg13g2.lyt

.PHONY: gds-xor gds-xor-negative

$(GDS_XOR_REPORT): $(F16E)/6_final.gds scripts/gds_xor.py
	$(call released,$(F16)/6_final.gds)
	@mkdir -p $(@D)
	$(GDS_XOR) --old $(F16)/6_final.gds --new $< --report $@ > $(F16E_CHECKS)/gds_xor.log 2>&1 \
	    || { grep -E '^FAIL|Error' $(F16E_CHECKS)/gds_xor.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $@

gds-xor: $(GDS_XOR_REPORT)

# The comparison must fail on the 2.0 GDS with one logic cell moved by a
# site, and find no difference between the 2.0 GDS and itself.
GDS_NEGATIVE     := $(F16E_CHECKS)/gds-negative

$(GDS_NEGATIVE)/moved.gds: scripts/broken_copy.py
	$(call released,$(F16)/6_final.gds)
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/broken_copy.py gds-move $(F16)/6_final.gds $@ | tee $(@D)/moved.txt

gds-xor-negative: $(GDS_NEGATIVE)/moved.gds scripts/gds_xor.py
	@failed=0; \
	$(GDS_XOR) --old $(F16)/6_final.gds --new $< --report $(GDS_NEGATIVE)/moved_xor.txt \
	    > $(GDS_NEGATIVE)/moved.log 2>&1 && { echo "FAIL: the comparison passed a GDS with a moved cell"; failed=1; }; \
	grep -E '^(PASS|FAIL|gds_xor)' $(GDS_NEGATIVE)/moved.log; \
	grep -q '^FAIL base layer Activ' $(GDS_NEGATIVE)/moved.log || { echo "FAIL: no Activ difference reported"; failed=1; }; \
	$(GDS_XOR) --old $(F16)/6_final.gds --new $(F16)/6_final.gds --report $(GDS_NEGATIVE)/same_xor.txt \
	    > $(GDS_NEGATIVE)/same.log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL|gds_xor)' $(GDS_NEGATIVE)/same.log; \
	grep -q '^PASS: no difference' $(GDS_NEGATIVE)/same.log || { echo "FAIL: 2.0 differs from itself"; failed=1; }; \
	test $$failed -eq 0 && echo "PASS: the comparison fails on a moved cell and finds no difference in 2.0 against itself"

# ---------------------------------------------------------------- change list
# The ECO stage lists each used spare's new connections and the nets whose
# wires changed.  The list of the hand-off joins them to the mask change list.
F16E_SPARES_USED := $(F16E)/eco_spares_used.txt
F16E_REROUTED    := $(F16E)/eco_nets_rerouted.txt
F16E_CHANGE_LIST := build/handoff-fpf16-2.1/fpf16_change_list.txt

.PHONY: change-list spares-negative

$(F16E_CHANGE_LIST): $(F16E_SPARES_USED) $(F16E_REROUTED) $(GDS_XOR_REPORT) scripts/change_list.py
	@mkdir -p $(@D)
	python3 scripts/change_list.py --spares $(F16E_SPARES_USED) --rerouted $(F16E_REROUTED) --masks $(GDS_XOR_REPORT) \
	    --top fpf16 --release 2.1 --base 2.0 --out $@

change-list: $(F16E_CHANGE_LIST)

ifeq ($(LEVEL),fpf16_eco)
final-spares: $(F16E_CHANGE_LIST)
endif

# The spare check must fail on a copy of the change's DEF in which one more
# spare drives a net that the change list does not give.
SPARES_NEGATIVE  := $(F16E_CHECKS)/spares-negative
SPARE_UNLISTED   ?= spare_window_0_inverter0/Y

spares-negative: $(F16E)/6_final.def $(F16E_CHANGE_LIST) scripts/broken_copy.py
	@mkdir -p $(SPARES_NEGATIVE)
	python3 scripts/broken_copy.py def-connect $(F16E)/6_final.def $(SPARES_NEGATIVE)/connected.def \
	    --pin $(SPARE_UNLISTED) --net unlisted_spare_output
	@if python3 scripts/check_spares.py $(SPARES_NEGATIVE)/connected.def --chains $(F16E)/3_2_scan_chains.txt \
	        --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --change-list $(F16E_CHANGE_LIST) > $(SPARES_NEGATIVE)/check.log 2>&1; then \
	    echo "FAIL: the spare check passed an output that the change list does not give"; exit 1; \
	fi; \
	grep -E '^(FAIL|check_spares)' $(SPARES_NEGATIVE)/check.log; \
	grep -q '^FAIL $(SPARE_UNLISTED): output on net' $(SPARES_NEGATIVE)/check.log \
	    || { echo "FAIL: the spare check did not name $(SPARE_UNLISTED)"; exit 1; }; \
	echo "PASS: the spare check fails on $(SPARE_UNLISTED), which the change list does not give"

# ---------------------------------------------------------------- stale word proof
# The proof of the fix against both releases' RTL, with a copy of release
# 2.1 for each line of the fix broken. It runs outside CI.
FORMAL_STALE := build/formal_stale

.PHONY: stale-word-proof
stale-word-proof: fpf16-src fpf16-eco-src
	rm -rf $(FORMAL_STALE) && mkdir -p $(FORMAL_STALE)/release20 $(FORMAL_STALE)/release21
	cp tests/formal/* $(FORMAL_STALE)/
	cp $(F16_SRC)/rtl/*.sv $(FORMAL_STALE)/release20/
	cp $(F16E_SRC)/rtl/*.sv $(FORMAL_STALE)/release21/
	$(FORMAL_STALE)/stale_word.sh

# ---------------------------------------------------------------- fix lines on the bench
# Each line of the fix broken in its own copy of the 2.1 sources, exactly as
# the stale word proof breaks it, and the bench of 2.1 run on every copy,
# test by test in the order of the sign-off configuration. A test fails on
# an error line of the bench or the simulator, a failed assertion or an exit
# status other than 0. The table gives each copy's first failing test, the
# case that was running and the first error. An unbroken copy runs too and
# must pass every test. A broken copy that passes every test fails the
# target, and so does a first failure without an outcome line.
FIX_LINES         ?= build/fix_lines
FIX_LINES_BREAKS  ?= valid_gate write_enable read_cancel column_mask blocked_read group_read
FIX_LINES_TESTS   ?= workload wide small overrun overlap sparse registers reset_core reset_port reset_both bist scan
FIX_LINES_JOBS    ?= 2
FIX_LINES_SECONDS ?= 1800

.PHONY: fix-lines-bench

fix-lines-bench: fpf16-eco-src
	@rm -rf $(FIX_LINES) && mkdir -p $(FIX_LINES)/breaks
	@cd $(FIX_LINES)/breaks && python3 $(abspath tests/formal/make_stale_word_breaks.py) $(abspath $(F16E_SRC)/rtl)
	@for name in unbroken $(FIX_LINES_BREAKS); do \
	    mkdir -p $(FIX_LINES)/$$name; \
	    cp -r $(F16E_SRC) $(FIX_LINES)/$$name/src; \
	    if [ $$name != unbroken ]; then \
	        source=$$(ls $(FIX_LINES)/breaks/fpf_*_$$name.sv) || exit 1; \
	        target=$$(basename $$source _$$name.sv).sv; \
	        cp $$source $(FIX_LINES)/$$name/src/rtl/$$target; \
	        ! cmp -s $$source $(F16E_SRC)/rtl/$$target || { echo "fix-lines-bench: $$name changes nothing"; exit 1; }; \
	    fi; \
	    sed 's|$(F16E_SRC)/|$(FIX_LINES)/'$$name'/src/|g' $(F16E_DESIGN) > $(FIX_LINES)/$$name/design.json; \
	    $(call bench_args,$(FIX_LINES)/$$name/design.json,$(ERRATUM_BENCH),$(FIX_LINES)/$$name/arguments.f) || exit 1; \
	    grep -q '$(FIX_LINES)/'$$name'/src/rtl/fpf_input.sv' $(FIX_LINES)/$$name/arguments.f || exit 1; \
	done
	@for name in unbroken $(FIX_LINES_BREAKS); do \
	    for test in $(FIX_LINES_TESTS); do \
	        while [ $$(jobs -r | wc -l) -ge $(FIX_LINES_JOBS) ]; do wait -n; done; \
	        ( folder=$(FIX_LINES)/$$name; \
	          start=$$(date +%s); \
	          timeout $(FIX_LINES_SECONDS) $(call bench_run,$$folder/arguments.f,$$folder/cache_$$test,$$folder/$$test.log,+test=$$test +cases=$(F16E_SRC)/tests/cases/fpf16_eco); \
	          status=$$?; \
	          outcome=$$(grep -m1 -o '^BENCH .*' $$folder/$$test.log || echo "BENCH none"); \
	          verdict=pass; \
	          if [ $$status -ne 0 ] || [ "$$outcome" != "BENCH PASS" ] || grep -q '^ERROR' $$folder/$$test.log; then verdict=fail; fi; \
	          echo "$$name $$test: $$verdict, exit $$status, $$outcome ($$(( $$(date +%s) - start )) s)" | tee $$folder/$$test.outcome ) & \
	    done; \
	done; \
	wait
	@echo "==== fix lines on the bench"
	@failed=0; \
	for name in unbroken $(FIX_LINES_BREAKS); do \
	    first=""; \
	    for test in $(FIX_LINES_TESTS); do \
	        grep -q ': pass,' $(FIX_LINES)/$$name/$$test.outcome && continue; \
	        first=$$test; break; \
	    done; \
	    if [ $$name = unbroken ]; then \
	        if [ -n "$$first" ]; then \
	            printf '%-13s %-11s fails: FAIL\n' $$name $$first; failed=1; \
	        else \
	            printf '%-13s every test passes\n' $$name; \
	        fi; \
	        continue; \
	    fi; \
	    if [ -z "$$first" ]; then \
	        printf '%-13s every test passes: FAIL\n' $$name; failed=1; continue; \
	    fi; \
	    log=$(FIX_LINES)/$$name/$$first.log; \
	    error=$$(grep -m1 -E '^(ERROR|BENCH FAIL)' $$log | cut -c1-160); \
	    failing_case=$$(awk '/^ERROR/ {seen = 1} seen && /^[a-z0-9_]+: first flush output/ {print $$1; exit}' $$log | tr -d :); \
	    printf '%-13s %-11s %-16s %s\n' $$name $$first "$${failing_case:-unnamed}" "$${error:-no error line}"; \
	    grep -q 'BENCH none' $(FIX_LINES)/$$name/$$first.outcome && failed=1; \
	done; \
	exit $$failed
