# ----------------------------------------------------------------------------
# scan.mk  Scan shift simulation of the stitched netlist
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- inputs
SCAN_BENCH     ?= tests/scan/fpf_scan_tb.sv
SCAN_TOP       ?= fpf_scan_tb
SCAN_NETLIST   ?= $(LEVEL_BUILD)/6_final.v
SCAN_CHAINS    ?= $(LEVEL_BUILD)/3_2_scan_chains.txt
SCAN_OUT       ?= $(LEVEL_CHECKS)/scan
SCAN_SEED      ?= 1
SCAN_SECONDS   ?= 3600

SCAN_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
SCAN_FILES      = $(SCAN_CELLS) $(SCAN_SRAM) $(SCAN_NETLIST) $(SCAN_BENCH)

# ---------------------------------------------------------------- simulator
SCAN_SIM        = poppy sim --timescale 1ns/1ps -DFUNCTIONAL $(addprefix -D,$(bench_defines)) -nospecify --threads 4

# ---------------------------------------------------------------- target
# Only a run that prints SCAN PASS and exits 0 passes.  A missing file, a
# bad chain file, a compile error, a crash or a time-out ends in SCAN FAIL.
.PHONY: scan-sim

scan-sim:
	@mkdir -p $(SCAN_OUT)
	@for file in $(SCAN_FILES) $(SCAN_CHAINS); do \
	    test -f $$file || { echo "SCAN FAIL: missing $$file"; exit 1; }; \
	done
	@python3 scripts/scan_chains.py $(SCAN_CHAINS) \
	    --lengths $(SCAN_OUT)/chain_lengths.hex --registers $(SCAN_OUT)/chain_registers.hex \
	    || { echo "SCAN FAIL: chain file $(SCAN_CHAINS) unusable"; exit 1; }
	@printf '%s\n' $(SCAN_FILES) > $(SCAN_OUT)/files.f
	@log=$(SCAN_OUT)/scan.log; start=$$(date +%s); \
	timeout $(SCAN_SECONDS) $(SCAN_SIM) --cache $(SCAN_OUT)/cache -f $(SCAN_OUT)/files.f \
	    --top $(SCAN_TOP) --seed $(SCAN_SEED) \
	    +scan_lengths=$(SCAN_OUT)/chain_lengths.hex +scan_registers=$(SCAN_OUT)/chain_registers.hex \
	    > $$log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(PASS|FAIL) ' $$log; \
	if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $$log; then \
	    echo "$$(grep -m1 '^SCAN PASS' $$log), $$seconds s"; \
	elif grep -q 'SCAN FAIL' $$log; then \
	    echo "$$(grep -m1 -o 'SCAN FAIL.*' $$log), $$seconds s"; exit 1; \
	else \
	    echo "SCAN FAIL: no verdict, exit $$status after $$seconds s, see $$log"; exit 1; \
	fi
