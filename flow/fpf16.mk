# ----------------------------------------------------------------------------
# fpf16.mk  Speed grade fpf16, built from the 1.1 sources
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- patched copy
# The released RTL, bench, model and cases, then the patches of change 1.1,
# then the speed grade's own patches, applied in name order to a copy.
F16          := build/fpf16
F16_SRC      := $(F16)/src
F16_PATCHES  := $(sort $(wildcard fpf16/*.patch))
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
