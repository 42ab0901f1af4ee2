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
