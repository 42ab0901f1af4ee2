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

.PHONY: eco-src

$(ECO_DESIGN): $(DESIGN) $(ECO_PATCHES) $(shell find $(ECO_COPY) -type f -not -path '*__pycache__*') flow/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 flow/eco_design.py $(DESIGN) $(ECO_SRC) > $@.tmp && mv $@.tmp $@

eco-src: $(ECO_DESIGN)
