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
