# ----------------------------------------------------------------------------
# erratum.mk  Stale line word erratum on every level
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- levels
# Each level's RTL with the bench of change 2.1, on the erratum cases of its
# spacing, which expect the outputs of the block without the fix.  A run is
# LEVEL:DESIGN:CASES.  The fault must show on every level but those in
# ERRATUM_FIXED, and never in a workaround case.
ERRATUM            ?= build/erratum
ERRATUM_CASES_24   := tests/cases/erratum24
ERRATUM_CASES_16   := tests/cases/erratum16
ERRATUM_DESIGN_fpf       := $(DESIGN)
ERRATUM_DESIGN_fpf_eco   := $(ECO_DESIGN)
ERRATUM_DESIGN_fpf16     := $(F16_DESIGN)
ERRATUM_DESIGN_fpf16_eco := $(F16E_DESIGN)
ERRATUM_RUNS       ?= fpf:$(ERRATUM_DESIGN_fpf):$(ERRATUM_CASES_24) \
                      fpf_eco:$(ERRATUM_DESIGN_fpf_eco):$(ERRATUM_CASES_24) \
                      fpf16:$(ERRATUM_DESIGN_fpf16):$(ERRATUM_CASES_16) \
                      fpf16_eco:$(ERRATUM_DESIGN_fpf16_eco):$(ERRATUM_CASES_16)
ERRATUM_FIXED      ?= fpf16_eco
ERRATUM_WORKAROUND ?= workaround
ERRATUM_BENCH      := $(F16E_SRC)/tb/fpf_tb_pkg.sv $(F16E_SRC)/tb/fpf_tb.sv
ERRATUM_SECONDS    ?= 600

.PHONY: erratum erratum-runs erratum-fpf-trial

erratum: eco-src fpf16-src fpf16-eco-src
	$(MAKE) --no-print-directory erratum-runs

# Every case of every run, then the table.  The levels run side by side,
# ERRATUM_JOBS at a time, each case after the other.  A case whose run
# crashed or timed out has no outcome line, which the table counts as
# differing.
ERRATUM_JOBS ?= 3

erratum-runs:
	@rm -rf $(ERRATUM) && mkdir -p $(ERRATUM)
	@for run in $(ERRATUM_RUNS); do \
	    IFS=: read -r level design cases <<< "$$run"; \
	    test -f $$design || { echo "erratum: $$level: no design file $$design"; exit 1; }; \
	    ls $$cases/*.stim > /dev/null || { echo "erratum: $$level: no cases in $$cases"; exit 1; }; \
	done
	@for run in $(ERRATUM_RUNS); do \
	    IFS=: read -r level design cases <<< "$$run"; \
	    folder=$(ERRATUM)/$$level; \
	    mkdir -p $$folder; \
	    while [ $$(jobs -r | wc -l) -ge $(ERRATUM_JOBS) ]; do wait -n; done; \
	    ( $(call bench_args,$$design,$(ERRATUM_BENCH),$$folder/arguments.f) || exit 1; \
	      for stim in $$cases/*.stim; do \
	          name=$$(basename $$stim .stim); \
	          start=$$(date +%s); \
	          timeout $(ERRATUM_SECONDS) $(call bench_run,$$folder/arguments.f,$$folder/cache,$$folder/$$name.log,+test=erratum +cases=$$cases +case=$$name); \
	          outcome=$$(grep -m1 -o "^ERRATUM $$name .*" $$folder/$$name.log || echo "no outcome, see $$folder/$$name.log"); \
	          echo "$$level: $$outcome ($$(( $$(date +%s) - start )) s)"; \
	      done ) & \
	done; \
	wait
	@echo "==== erratum cases"
	@python3 scripts/erratum_table.py --folder $(ERRATUM) --runs "$(strip $(ERRATUM_RUNS))" --fixed "$(ERRATUM_FIXED)" \
	    --workaround $(ERRATUM_WORKAROUND) | tee $(ERRATUM)/table.txt

# ---------------------------------------------------------------- trial on 1.1
# The fix of change 2.1 on a copy of the 1.1 sources, with rtl/fpf.sv for
# rtl/fpf16.sv and without the identifier's hunk, so that the copy keeps
# 0x4650.  The 1.1 bench runs on it as sign-off runs it, first with the 1.1
# cases and then with the cases that the model of 2.1 writes for two
# engines, and last the 24-cycle erratum cases run with the bench of 2.1.
# The 1.1 cases hold the outputs without the fix, so the first bench run is
# printed and does not stop the target.  No layout is made.
TRIAL         := build/fpf_trial
TRIAL_SRC     := $(TRIAL)/src
TRIAL_DESIGN  := $(TRIAL_SRC)/design.json
TRIAL_CASES   := $(TRIAL)/cases

$(TRIAL_DESIGN): $(ECO_DESIGN) fpf16/02_stale_word.patch
	rm -rf $(TRIAL_SRC) && mkdir -p $(TRIAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(TRIAL_SRC)/
	sed 's|/rtl/fpf16\.sv|/rtl/fpf.sv|' fpf16/02_stale_word.patch \
	    | awk '/^diff /{keep = ($$0 !~ /fpf_regs\.sv/)} keep' > $(TRIAL)/stale_word.patch
	patch -p1 -d $(TRIAL_SRC) < $(TRIAL)/stale_word.patch
	grep -q "BLOCK_ID *= 16'h4650" $(TRIAL_SRC)/rtl/fpf_regs.sv
	grep -q 'read_cancel' $(TRIAL_SRC)/rtl/fpf.sv
	sed 's|$(ECO_SRC)/|$(TRIAL_SRC)/|g' $(ECO_DESIGN) > $@

# trial_bench NAME, DESIGN, PREFIX
# A copy of the 1.1 configuration that names DESIGN, and its bench run,
# whose failure PREFIX - lets pass.
define trial_bench
	@mkdir -p $(TRIAL)/$(1)/config
	sed 's|^design *=.*|design   = "$(2)"|' signoff/fpf_eco.toml > $(TRIAL)/$(1)/config/fpf_eco.toml
	grep -q '^design *= "$(2)"' $(TRIAL)/$(1)/config/fpf_eco.toml
	$(3)$(SIGNOFF) run $(TRIAL)/$(1)/config/fpf_eco.toml --only bench --out $(TRIAL)/$(1)/run | tee $(TRIAL)/$(1).log
endef

erratum-fpf-trial: $(TRIAL_DESIGN) fpf16-eco-src
	$(call trial_bench,bench11,$(TRIAL_DESIGN),-)
	rm -rf $(TRIAL_CASES) && mkdir -p $(TRIAL_CASES)
	cd $(F16E_SRC) && python3 model/fpf_model.py --engines 2 --write-cases $(abspath $(TRIAL_CASES)) > /dev/null
	sed 's|$(TRIAL_SRC)/tests/cases|$(TRIAL_CASES)|g' $(TRIAL_DESIGN) > $(TRIAL)/design21.json
	grep -q '"$(TRIAL_CASES)"' $(TRIAL)/design21.json
	$(call trial_bench,bench21,$(TRIAL)/design21.json,)
	$(MAKE) --no-print-directory erratum-runs ERRATUM=$(TRIAL)/erratum \
	    ERRATUM_RUNS=fpf_trial:$(TRIAL_DESIGN):$(ERRATUM_CASES_24) ERRATUM_FIXED=fpf_trial
