# ----------------------------------------------------------------------------
# bench.mk  Testbench runs in the simulator
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- models
BENCH_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v

# ---------------------------------------------------------------- simulator
# Four states and one thread a run, so that runs can go side by side.
BENCH_SIM = $(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL --threads 1

# bench_args DESIGN, BENCH_FILES, ARGUMENT_FILE
# The level's bench defines, the cell and SRAM models, the level's RTL and
# the given bench files.  The case folder is left to +cases.
bench_args = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    defines = (design["bench"].get("defines") or {}).items(); \
    print("\n".join(["-D%s=%s" % item for item in defines if item[0] != "FPF_CASES"] + sys.argv[2:] + design["files"]))' \
    $(1) $(BENCH_MODELS) > $(3) && printf '%s\n' $(2) >> $(3)

# bench_run ARGUMENT_FILE, CACHE, LOG, PLUSARGS
# The build stays in CACHE, so that later runs of the same files start at
# once.  The log holds what the bench printed.
bench_run = $(BENCH_SIM) -f $(1) --cache $(2) --top fpf_tb --seed 1 $(4) > $(3) 2>&1
