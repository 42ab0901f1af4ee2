# ----------------------------------------------------------------------------
# srampower.mk  SRAM pin states over the stress run
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- inputs
SRAM_COUNT_BENCH   ?= tests/srampower/fpf_sram_count_tb.sv
SRAM_COUNT_TOP     ?= fpf_sram_count_tb
SRAM_COUNT_TB      ?= $(call design_list,["bench"]["files"])
SRAM_COUNT_RTL     ?= $(call design_list,["files"])
SRAM_COUNT_RUN     ?= workload
SRAM_COUNT_CASES   ?= $(call design_list,["bench"]["data"])
SRAM_COUNT_OUT     ?= $(LEVEL_CHECKS)/srampower
SRAM_COUNT_SECONDS ?= 1800
SRAM_COUNT_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v

# ---------------------------------------------------------------- simulator
SRAM_COUNT_SIM      = poppy sim --timescale 1ns/1ps -DFUNCTIONAL $(addprefix -D,$(bench_defines)) --threads 4

# ---------------------------------------------------------------- target
# The counts exist only when the bench passed and printed every macro.
.PHONY: sram-count

$(SRAM_COUNT_OUT)/counts.txt: $(LEVEL_DESIGN) $(SRAM_COUNT_BENCH) $(SRAM_COUNT_TB) $(SRAM_COUNT_RTL)
	@mkdir -p $(@D)
	@printf '%s\n' $(SRAM_COUNT_MODELS) $(SRAM_COUNT_RTL) $(SRAM_COUNT_TB) $(SRAM_COUNT_BENCH) > $(@D)/files.f
	@timeout $(SRAM_COUNT_SECONDS) $(SRAM_COUNT_SIM) --cache $(@D)/cache -f $(@D)/files.f \
	    --top $(SRAM_COUNT_TOP) --seed 1 +test=$(SRAM_COUNT_RUN) +cases=$(SRAM_COUNT_CASES) > $(@D)/count.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(@D)/count.log || \
	       [ $$(grep -c '^SRAM COUNT macro' $(@D)/count.log) -ne 16 ]; then \
	        echo "SRAM COUNT FAIL: exit $$status, see $(@D)/count.log"; exit 1; \
	    fi
	@grep -E '^(FIGURE|SRAM COUNT)' $(@D)/count.log > $@

sram-count: $(SRAM_COUNT_OUT)/counts.txt
