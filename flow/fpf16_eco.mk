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
