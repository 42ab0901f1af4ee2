# ----------------------------------------------------------------------------
# xcheck.mk  Four-state reset check on RTL and netlist
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- inputs
XCHECK_BENCH    ?= tests/xcheck/fpf_xcheck_tb.sv
XCHECK_TOP      ?= fpf_xcheck_tb
XCHECK_RTL      ?= $(call design_list,["files"])
XCHECK_NETLIST  ?= $(LEVEL_BUILD)/1_synth.v
XCHECK_OUT      ?= $(LEVEL_CHECKS)/xcheck
XCHECK_SEEDS    ?= 1 2 3
XCHECK_SECONDS  ?= 900

XCHECK_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XCHECK_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v

# ---------------------------------------------------------------- simulator
XCHECK_SIM       = poppy sim --timescale 1ns/1ps -DFUNCTIONAL $(addprefix -D,$(bench_defines)) --threads 4
XCHECK_GATES    := -nospecify

# xcheck_run KIND, FILES, OPTIONS
# Only a run that prints XCHECK PASS and exits 0 passes.  A missing file, a
# compile error, a crash or a time-out ends in the last branch.
define xcheck_run
	@mkdir -p $(XCHECK_OUT)/$(1)
	@for file in $(2); do test -f $$file || { echo "XCHECK FAIL: $(1): missing $$file"; exit 1; }; done
	@printf '%s\n' $(2) > $(XCHECK_OUT)/$(1)/files.f
	@for seed in $(XCHECK_SEEDS); do \
	    log=$(XCHECK_OUT)/$(1)/seed$$seed.log; \
	    timeout $(XCHECK_SECONDS) $(XCHECK_SIM) $(3) --cache $(XCHECK_OUT)/$(1)/cache \
	        -f $(XCHECK_OUT)/$(1)/files.f --top $(XCHECK_TOP) --seed $$seed > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $$log; then \
	        echo "$(1) seed $$seed: $$(grep -m1 '^XCHECK PASS' $$log)"; \
	    elif grep -q 'XCHECK FAIL' $$log; then \
	        echo "$(1) seed $$seed: $$(grep -m1 -o 'XCHECK FAIL.*' $$log)"; exit 1; \
	    else \
	        echo "XCHECK FAIL: $(1) seed $$seed: no verdict, exit $$status, see $$log"; exit 1; \
	    fi; \
	done
endef

# ---------------------------------------------------------------- targets
.PHONY: xcheck xcheck-rtl xcheck-netlist

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(LEVEL_DESIGN)
	$(call xcheck_run,rtl,$(XCHECK_CELLS) $(XCHECK_SRAM) $(XCHECK_RTL) $(XCHECK_BENCH),)

xcheck-netlist:
	$(call xcheck_run,netlist,$(XCHECK_CELLS) $(XCHECK_SRAM) $(XCHECK_NETLIST) $(XCHECK_BENCH),$(XCHECK_GATES))
