# ----------------------------------------------------------------------------
# eco2.mk  Change 1.2 of fpf on 1.1, and change 2.2 of fpf16 on 2.1
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- patched copies
# The change gates reg_rdata with the synchronized resets of the register
# port.  Its patches in eco2/ go onto a copy of the sources of 1.1 (level
# fpf_eco2) and onto a copy of those of 2.1 (level fpf16_eco2), after the
# patches of the release that each level changes.  The cases, the engine
# count and the ID stay those of 1.1 and 2.1.
E2_PATCHES   := $(sort $(wildcard eco2/*.patch))
E2_COPY_DEPS := $(DESIGN) $(ECO_PATCHES) $(E2_PATCHES) $(shell find $(ECO_COPY) -type f -not -path '*__pycache__*') flow/copy_design.py

E12          := build/fpf_eco2
E12_SRC      := $(E12)/src
E12_DESIGN   := $(E12_SRC)/design.json

E22          := build/fpf16_eco2
E22_SRC      := $(E22)/src
E22_DESIGN   := $(E22_SRC)/design.json

.PHONY: eco2-src fpf16-eco2-src model-test-eco2 model-test-fpf16-eco2 function-eco2 function-fpf16-eco2

$(E12_DESIGN): $(E2_COPY_DEPS)
	rm -rf $(E12_SRC) && mkdir -p $(E12_SRC)/tests
	cp -r rtl tb model $(E12_SRC)/
	cp -r tests/cases $(E12_SRC)/tests/
	for patch in $(ECO_PATCHES) $(E2_PATCHES); do patch -s -p1 -d $(E12_SRC) < $$patch || exit 1; done
	python3 flow/copy_design.py $(DESIGN) $(E12_SRC) --define FPF_COUNTERS=1 > $@.tmp && mv $@.tmp $@

$(E22_DESIGN): $(E2_COPY_DEPS) $(F16E_PATCHES)
	rm -rf $(E22_SRC) && mkdir -p $(E22_SRC)/tests
	cp -r rtl tb model $(E22_SRC)/
	cp -r tests/cases $(E22_SRC)/tests/
	for patch in $(ECO_PATCHES) $(F16E_PATCHES) $(E2_PATCHES); do patch -s -p1 -d $(E22_SRC) < $$patch || exit 1; done
	python3 flow/copy_design.py $(DESIGN) $(E22_SRC) --top fpf16 --rename rtl/fpf.sv=rtl/fpf16.sv \
	    --cases $(F16E_CASES) $(F16E_DEFINES) --claimed 16.0 > $@.tmp && mv $@.tmp $@

eco2-src: $(E12_DESIGN)
fpf16-eco2-src: $(E22_DESIGN)

# The models of 1.1 and 2.1 serve unchanged, since the change alters no
# pixel and no register value.
model-test-eco2: eco2-src
	cd $(E12_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_fpf_model.py
	cd $(E12_SRC) && python3 model/fpf_model.py --check tests/cases

model-test-fpf16-eco2: fpf16-eco2-src
	cd $(E22_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_fpf_model.py
	cd $(E22_SRC) && python3 model/fpf_model.py --engines 3 --check $(abspath $(F16E_CASES))

function-eco2: eco2-src
	$(MAKE) --no-print-directory LEVEL=fpf_eco2 function

function-fpf16-eco2: fpf16-eco2-src
	$(MAKE) --no-print-directory LEVEL=fpf16_eco2 function

# ---------------------------------------------------------------- synthesis
# The changed RTL is synthesized with the release's script and settings.
# The netlist is the reference of the equivalence checks, while each layout
# keeps the netlist of the layout that it changes, with the change's gates
# added to it.
E12_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(E12_DESIGN)"))["files"]))' 2>/dev/null)
E22_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(E22_DESIGN)"))["files"]))' 2>/dev/null)
E2_THREADS := 6

$(E12)/stamps/1_synth.sum: $(E12_DESIGN) FORCE
	@mkdir -p $(E12)/stamps $(E12)/logs
	$(call hash,$@,$(E12_DESIGN) $(E12_RTL) $(SDC) $(SYNTH_SCRIPT) $(FLOW_COMMON))

$(E12)/1_synth.v: $(E12)/stamps/1_synth.sum
	@mkdir -p $(E12)/logs
	FPF_THREADS=$(E2_THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(E12) constraints/fpf_func.sdc $(E12_RTL) > $(E12)/logs/1_synth.log 2>&1
	@grep -E $(SYNTH_SUMMARY) $(E12)/logs/1_synth.log

$(E22)/stamps/1_synth.sum: $(E22_DESIGN) FORCE
	@mkdir -p $(E22)/stamps $(E22)/logs
	$(call hash,$@,$(E22_DESIGN) $(E22_RTL) $(SDC) $(SYNTH_SCRIPT) $(FLOW_COMMON))

$(E22)/1_synth.v: $(E22)/stamps/1_synth.sum
	@mkdir -p $(E22)/logs
	FPF_TOP=fpf16 FPF_THREADS=$(E2_THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(E22) constraints/fpf_func.sdc $(E22_RTL) > $(E22)/logs/1_synth.log 2>&1
	@grep -E $(SYNTH_SUMMARY) $(E22)/logs/1_synth.log
	@! grep -E $(SYNTH_RANGE) $(E22)/logs/1_synth.log || { echo "FAIL: a read can pass the end of an array"; rm -f $@; exit 1; }

.PHONY: eco2-synth fpf16-eco2-synth
eco2-synth: $(E12)/1_synth.v
fpf16-eco2-synth: $(E22)/1_synth.v

# ---------------------------------------------------------------- layout of 2.2
# The gates of flow/eco2_gates_fpf16.txt go onto free spares of the final
# layout of 2.1, and only their nets are routed, as for change 2.1.  The
# released files are hashed into the stamps but are no prerequisites, so
# that make never rebuilds an earlier release under the change.
E22_ENV      := FPF_LEVEL=fpf16 FPF_BUILD=$(E22) FPF_RELEASED=$(F16E) FPF_THREADS=$(E2_THREADS) \
                FPF_CHANGE=2.2 FPF_BASE=2.1 FPF_GATES=flow/eco2_gates_fpf16.txt
E22_RELEASED := $(F16E)/6_final.odb $(F16E)/6_final.def $(F16)/spare_cells.txt
E22_MAP_IN   := flow/eco2_gates_fpf16.txt scripts/eco16_map.py

$(E22)/stamps/eco16_map.sum: $(E22_MAP_IN) FORCE | $(F16)/spare_cells.txt
	@mkdir -p $(E22)/stamps $(E22)/logs
	@for file in $(E22_RELEASED); do test -f $$file || { echo "FAIL: released layout file $$file is missing"; exit 1; }; done
	$(call hash,$@,$(E22_MAP_IN) $(E22_RELEASED))

$(E22)/eco16_edits.tcl: $(E22)/stamps/eco16_map.sum
	python3 scripts/eco16_map.py --gates flow/eco2_gates_fpf16.txt --def $(F16E)/6_final.def --spares $(F16)/spare_cells.txt \
	    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --edits $@ --table $(E22)/eco16_map.txt > $(E22)/logs/eco16_map.log
	@cat $(E22)/logs/eco16_map.log
$(E22)/eco16_map.txt: $(E22)/eco16_edits.tcl

# e2_stage BUILD, ENV, OUTPUT, SCRIPT, INPUTS, RELEASED_INPUTS
define e2_stage
$(1)/stamps/$(4).sum: $(5) FORCE
	@mkdir -p $(1)/stamps $(1)/logs
	$$(call hash,$$@,$(5) $(6) flow/$(4).tcl $(F16E_COMMON))

$(3): $(1)/stamps/$(4).sum
	$(2) $(PNR) $(PNR_FLAGS) flow/$(4).tcl > $(1)/logs/$(4).log 2>&1
endef

$(eval $(call e2_stage,$(E22),$(E22_ENV),$(E22)/5_1_patch.odb,eco16_1_patch,$(E22)/eco16_edits.tcl,$(F16E)/6_final.odb))
$(E22)/5_1_patch.def $(E22)/eco16_nets.txt: $(E22)/5_1_patch.odb
$(eval $(call e2_stage,$(E22),$(E22_ENV),$(E22)/5_2_scratch.def,eco16_2_route,$(E22)/5_1_patch.def $(E22)/eco16_nets.txt,))

$(E22)/5_2_route.def: $(E22)/5_2_scratch.def scripts/eco16_splice.py
	python3 scripts/eco16_splice.py --patched $(E22)/5_1_patch.def --scratch $(E22)/5_2_scratch.def \
	    --nets $(E22)/eco16_nets.txt --out $@
$(eval $(call e2_stage,$(E22),$(E22_ENV),$(E22)/5_2_route.odb,eco16_3_database,$(E22)/5_2_route.def,))
$(eval $(call e2_stage,$(E22),$(E22_ENV),$(E22)/6_final.odb,6_final,$(E22)/5_2_route.odb $(SDC) flow/supply.tcl,))
$(E22)/6_final.def $(E22)/6_final.v $(E22)/6_final_slow.spef $(E22)/6_final_fast.spef: $(E22)/6_final.odb

$(E22)/eco16_timing_%.txt: $(E22)/6_final.odb $(E22)/eco16_map.txt flow/eco16_4_timing.tcl
	FPF_MODE=$* $(E22_ENV) $(PNR) $(PNR_FLAGS) flow/eco16_4_timing.tcl > $(E22)/logs/eco16_timing_$*.log 2>&1

$(E22)/6_final.gds: $(E22)/6_final.odb flow/6_gds.py
	klayout -zz -r flow/6_gds.py -rd in_def=$(E22)/6_final.def -rd out_gds=$@ -rd map_file=$(PLATFORM)/sg13g2.map \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_layouts="$(GDS_CELLS)" > $(E22)/logs/6_gds.log 2>&1
	@tail -1 $(E22)/logs/6_gds.log

# The spares used and every net whose wires differ from 2.1.  The lists
# fail when a net outside the changed ones differs.
$(E22)/eco_spares_used.txt: $(E22)/6_final.odb $(E22)/eco16_map.txt scripts/eco16_lists.py
	python3 scripts/eco16_lists.py --start $(F16E)/6_final.def --final $(E22)/6_final.def --map $(E22)/eco16_map.txt \
	    --changed $(E22)/eco16_nets.txt --spares $@ --rerouted $(E22)/eco_nets_rerouted.txt --change 2.2 --base 2.1
$(E22)/eco_nets_rerouted.txt: $(E22)/eco_spares_used.txt

# The change keeps the supply taps and the scan chains of 2.0.
$(E22)/2_5_supply_taps.txt: $(F16)/2_5_supply_taps.txt
	cp $< $@

$(E22)/3_2_scan_chains.txt: $(F16)/3_2_scan_chains.txt
	cp $< $@

.PHONY: fpf16-eco2 fpf16-eco2-timing
fpf16-eco2-timing: $(foreach mode,$(F16E_MODES),$(E22)/eco16_timing_$(mode).txt)
	@cat $^
fpf16-eco2: $(E22)/1_synth.v $(E22)/6_final.gds $(E22)/eco_spares_used.txt $(E22)/2_5_supply_taps.txt \
            $(E22)/3_2_scan_chains.txt fpf16-eco2-timing
	@cat $(E22)/logs/eco16_map.log $(E22)/eco16_route.txt $(E22)/6_final.txt

# ---------------------------------------------------------------- layout of 1.2
# Release 1.1 has no spare cells, so the gates of flow/eco2_gates_fpf.txt
# are new cells, legalized into the free sites of the final layout of 1.1
# with every released cell locked.  Only their nets are routed, with every
# other wire held, as for a spare change.
E12_ENV      := FPF_LEVEL=fpf FPF_BUILD=$(E12) FPF_RELEASED=$(ECO) FPF_THREADS=$(E2_THREADS) \
                FPF_CHANGE=1.2 FPF_BASE=1.1 FPF_GATES=flow/eco2_gates_fpf.txt

$(E12)/stamps/eco2_sites.sum: flow/eco2_gates_fpf.txt scripts/eco2_sites.py FORCE
	@mkdir -p $(E12)/stamps $(E12)/logs
	@test -f $(ECO)/6_final.def || { echo "FAIL: released layout file $(ECO)/6_final.def is missing"; exit 1; }
	$(call hash,$@,flow/eco2_gates_fpf.txt scripts/eco2_sites.py $(ECO)/6_final.def)

$(E12)/eco2_sites.txt: $(E12)/stamps/eco2_sites.sum
	python3 scripts/eco2_sites.py --gates flow/eco2_gates_fpf.txt --def $(ECO)/6_final.def \
	    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --out $@ > $(E12)/logs/eco2_sites.log
	@cat $(E12)/logs/eco2_sites.log

$(eval $(call e2_stage,$(E12),$(E12_ENV),$(E12)/5_1_patch.odb,eco2_1_cells,flow/eco2_gates_fpf.txt $(E12)/eco2_sites.txt flow/supply.tcl,$(ECO)/6_final.odb))
$(E12)/5_1_patch.def $(E12)/eco16_nets.txt $(E12)/eco16_map.txt: $(E12)/5_1_patch.odb
$(eval $(call e2_stage,$(E12),$(E12_ENV),$(E12)/5_2_scratch.def,eco16_2_route,$(E12)/5_1_patch.def $(E12)/eco16_nets.txt,))

$(E12)/5_2_route.def: $(E12)/5_2_scratch.def scripts/eco16_splice.py
	python3 scripts/eco16_splice.py --patched $(E12)/5_1_patch.def --scratch $(E12)/5_2_scratch.def \
	    --nets $(E12)/eco16_nets.txt --out $@
$(eval $(call e2_stage,$(E12),$(E12_ENV),$(E12)/5_2_route.odb,eco16_3_database,$(E12)/5_2_route.def,))
$(eval $(call e2_stage,$(E12),$(E12_ENV),$(E12)/6_final.odb,6_final,$(E12)/5_2_route.odb $(SDC) flow/supply.tcl,))
$(E12)/6_final.def $(E12)/6_final.v $(E12)/6_final.spef: $(E12)/6_final.odb

$(E12)/eco16_timing_%.txt: $(E12)/6_final.odb $(E12)/eco16_map.txt flow/eco16_4_timing.tcl
	FPF_MODE=$* $(E12_ENV) $(PNR) $(PNR_FLAGS) flow/eco16_4_timing.tcl > $(E12)/logs/eco16_timing_$*.log 2>&1

$(E12)/6_final.gds: $(E12)/6_final.odb flow/6_gds.py
	klayout -zz -r flow/6_gds.py -rd in_def=$(E12)/6_final.def -rd out_gds=$@ -rd map_file=$(PLATFORM)/sg13g2.map \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_layouts="$(GDS_CELLS)" > $(E12)/logs/6_gds.log 2>&1
	@tail -1 $(E12)/logs/6_gds.log

$(E12)/eco_cells_added.txt: $(E12)/6_final.odb $(E12)/eco16_map.txt scripts/eco16_lists.py
	python3 scripts/eco16_lists.py --start $(ECO)/6_final.def --final $(E12)/6_final.def --map $(E12)/eco16_map.txt \
	    --changed $(E12)/eco16_nets.txt --spares $@ --rerouted $(E12)/eco_nets_rerouted.txt --change 1.2 --base 1.1
$(E12)/eco_nets_rerouted.txt: $(E12)/eco_cells_added.txt

# The change keeps the supply taps of 1.0 and the scan chains of 1.1.
$(E12)/2_5_supply_taps.txt: $(BUILD)/2_5_supply_taps.txt
	cp $< $@

$(E12)/3_2_scan_chains.txt: $(ECO)/3_2_scan_chains.txt
	cp $< $@

.PHONY: eco2 eco2-timing
eco2-timing: $(foreach mode,$(F16E_MODES),$(E12)/eco16_timing_$(mode).txt)
	@cat $^
eco2: $(E12)/1_synth.v $(E12)/6_final.gds $(E12)/eco_cells_added.txt $(E12)/2_5_supply_taps.txt \
      $(E12)/3_2_scan_chains.txt eco2-timing
	@cat $(E12)/eco16_map.txt $(E12)/eco16_route.txt $(E12)/6_final.txt

# ---------------------------------------------------------------- frozen tables
# The table of 2.2 names the spares that the mapping chose, and is
# generated as that of 2.1.  The table of 1.2 is written by hand.  Both are
# committed.
E22_FROZEN := signoff/fpf16_eco2_frozen.toml
E22_FROZEN_ARGS := --map $(E22)/eco16_map.txt --change 2.2 --base 2.1 --start $(F16E)/6_final.def --target fpf16-eco2-frozen

.PHONY: fpf16-eco2-frozen check-fpf16-eco2-frozen
fpf16-eco2-frozen: $(E22)/eco16_map.txt scripts/eco16_frozen.py
	python3 scripts/eco16_frozen.py $(E22_FROZEN_ARGS) > $(E22_FROZEN)

check-fpf16-eco2-frozen: $(E22)/eco16_map.txt scripts/eco16_frozen.py
	python3 scripts/eco16_frozen.py $(E22_FROZEN_ARGS) | diff -q - $(E22_FROZEN) \
	    || { echo "FAIL: $(E22_FROZEN) does not follow from the spare mapping; make fpf16-eco2-frozen"; exit 1; }
	@echo "PASS: $(E22_FROZEN) follows from the spare mapping"

# ---------------------------------------------------------------- GDS of 2.2 against 2.1
# Every layer below Metal1 must be that of 2.1.  The report is the mask
# change list of the hand-off of 2.2.
E22_CHECKS      := $(CHECKS_ROOT)/fpf16_eco2
E22_XOR_REPORT  := $(E22_CHECKS)/gds_xor.txt

.PHONY: gds-xor-2.2
$(E22_XOR_REPORT): $(E22)/6_final.gds scripts/gds_xor.py
	$(call released,$(F16E)/6_final.gds)
	@mkdir -p $(@D)
	$(GDS_XOR) --old $(F16E)/6_final.gds --new $< --report $@ > $(E22_CHECKS)/gds_xor.log 2>&1 \
	    || { grep -E '^FAIL|Error' $(E22_CHECKS)/gds_xor.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $@

gds-xor-2.2: $(E22_XOR_REPORT)

# ---------------------------------------------------------------- change list of 2.2
# The spares that 2.2 connects and the nets whose wires changed, with the
# masks that differ from 2.1.  The spare check of 2.2 reads it beside the
# change list of 2.1, since the layout holds both changes.
E22_CHANGE_LIST := build/handoff-fpf16-2.2/fpf16_change_list.txt

.PHONY: change-list-2.2
$(E22_CHANGE_LIST): $(E22)/eco_spares_used.txt $(E22)/eco_nets_rerouted.txt $(E22_XOR_REPORT) scripts/change_list.py
	@mkdir -p $(@D)
	python3 scripts/change_list.py --spares $(E22)/eco_spares_used.txt --rerouted $(E22)/eco_nets_rerouted.txt \
	    --masks $(E22_XOR_REPORT) --top fpf16 --release 2.2 --base 2.1 --out $@

change-list-2.2: $(E22_CHANGE_LIST)

ifeq ($(LEVEL),fpf16_eco2)
final-spares: $(F16E_CHANGE_LIST) $(E22_CHANGE_LIST)
endif

# ---------------------------------------------------------------- reset read on the bench
# Runs reset_core and reset_port of the bench of 1.2 and 2.2 on each level's
# sources, and on a copy of each with the fix of reg_rdata taken back out.
# Every run of the fixed sources must pass, and every run of the unfixed
# copies must fail on a reg_rdata change without a rising reg_ack.  The
# target fails otherwise, or when a run leaves no outcome line.
RESET_READ       ?= build/reset_read
RESET_READ_TESTS := reset_core reset_port
RESET_READ_CASES := fpf_eco2:$(E12_SRC)/tests/cases fpf16_eco2:$(E22_SRC)/tests/cases/fpf16_eco

.PHONY: reset-read-bench
reset-read-bench: eco2-src fpf16-eco2-src
	@rm -rf $(RESET_READ) && mkdir -p $(RESET_READ)
	@for level in fpf_eco2 fpf16_eco2; do \
	    for variant in fixed unfixed; do \
	        folder=$(RESET_READ)/$$level-$$variant; mkdir -p $$folder; \
	        cp -r build/$$level/src $$folder/src; \
	        if [ $$variant = unfixed ]; then patch -s -R -p1 -d $$folder/src < eco2/01_rtl.patch || exit 1; fi; \
	        sed 's|build/'$$level'/src/|'$$folder'/src/|g' build/$$level/src/design.json > $$folder/design.json; \
	        $(call bench_args,$$folder/design.json,$$folder/src/tb/fpf_tb_pkg.sv $$folder/src/tb/fpf_tb.sv,$$folder/arguments.f) || exit 1; \
	        grep -q "$$folder/src/rtl/fpf_regport.sv" $$folder/arguments.f || { echo "reset-read-bench: $$folder has no port source"; exit 1; }; \
	    done; \
	done
	@for pair in $(RESET_READ_CASES); do \
	    level=$${pair%%:*}; cases=$${pair#*:}; \
	    for variant in fixed unfixed; do \
	        for test in $(RESET_READ_TESTS); do \
	            while [ $$(jobs -r | wc -l) -ge 4 ]; do wait -n; done; \
	            ( folder=$(RESET_READ)/$$level-$$variant; \
	              $(call bench_run,$$folder/arguments.f,$$folder/cache_$$test,$$folder/$$test.log,+test=$$test +cases=$$cases); \
	              echo "$$level $$variant $$test: exit $$?, $$(grep -m1 -o '^BENCH .*' $$folder/$$test.log || echo 'BENCH none')" \
	                  > $$folder/$$test.outcome ) & \
	        done; \
	    done; \
	done; \
	wait
	@failed=0; \
	for level in fpf_eco2 fpf16_eco2; do \
	    for variant in fixed unfixed; do \
	        for test in $(RESET_READ_TESTS); do \
	            folder=$(RESET_READ)/$$level-$$variant; outcome=$$(cat $$folder/$$test.outcome); \
	            sweep=$$(grep -m1 '^held read of ID' $$folder/$$test.log | cut -c1-110); \
	            if [ $$variant = fixed ]; then \
	                echo "$$outcome" | grep -q 'exit 0, BENCH PASS' && verdict=pass || { verdict=FAIL; failed=1; }; \
	            else \
	                if echo "$$outcome" | grep -q 'BENCH FAIL' && grep -q 'reg_rdata changed from .* without a rising reg_ack' $$folder/$$test.log; \
	                then verdict="pass (fails as it must)"; else verdict="FAIL (the unfixed copy was not caught)"; failed=1; fi; \
	            fi; \
	            printf '%-11s %-8s %-11s %-24s %s\n' $$level $$variant $$test "$$verdict" "$$sweep"; \
	        done; \
	    done; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- pictures
# The cells of each change and the nets whose wires changed, over the
# placed cells.
E12_AREA := 640 900 1320 1228
E22_AREA := 840 760 1720 1342

.PHONY: eco2-pictures
eco2-pictures: doc/fpf_eco2_change.png doc/fpf16_eco2_change.png

doc/fpf_eco2_change.png: $(E12)/eco_cells_added.txt flow/eco16_picture.tcl flow/eco2.mk
	QT_QPA_PLATFORM=offscreen FPF_LEVEL=fpf FPF_DEF=$(E12)/6_final.def FPF_SPARES=$(E12)/eco_cells_added.txt \
	    FPF_NETS=$(E12)/eco_nets_rerouted.txt FPF_AREA="$(E12_AREA)" FPF_PNG=$@ \
	    openroad -gui -exit flow/eco16_picture.tcl > $(E12)/logs/picture.log 2>&1

doc/fpf16_eco2_change.png: $(E22)/eco_spares_used.txt flow/eco16_picture.tcl flow/eco2.mk
	QT_QPA_PLATFORM=offscreen FPF_LEVEL=fpf16 FPF_DEF=$(E22)/6_final.def FPF_SPARES=$(E22)/eco_spares_used.txt \
	    FPF_NETS=$(E22)/eco_nets_rerouted.txt FPF_AREA="$(E22_AREA)" FPF_PNG=$@ \
	    openroad -gui -exit flow/eco16_picture.tcl > $(E22)/logs/picture.log 2>&1
