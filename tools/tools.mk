# ----------------------------------------------------------------------------
# tools.mk  Tool names, versions and their own options
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- synthesis
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null | head -1)
SYNTH_SUMMARY  := '^Note: \[FLOW-040\]'
# A read that can pass the end of an array, whose value the netlist leaves free.
SYNTH_RANGE    := '\[SV-276\]'

# Reference netlist of the RTL for the equivalence check: output, then sources.
SYNTH_REF       = $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --threads 4 -o

# ---------------------------------------------------------------- layout
PNR            := laypnr
PNR_FLAGS      := -exit
PNR_VERSION    := $(shell $(PNR) -version 2>/dev/null | head -1)
# Options that only laypnr takes, which the flow's scripts add through hooks.
PNR_HOOKS      := tools/layout_hooks.tcl
export FPF_LAYOUT_HOOKS := $(PNR_HOOKS)

# ---------------------------------------------------------------- equivalence
EQUIV          := eqcheck
EQUIV_JOB      := tools/eqcheck.yaml
EQUIV_RUN      := $(EQUIV) --config
EQUIV_VERSION  := $(shell $(EQUIV) --version 2>/dev/null | head -1)

# ---------------------------------------------------------------- simulation
SIM            := poppy
SIM_VERSION    := $(shell $(SIM) --version 2>/dev/null | head -1)

TOOL_VERSIONS   = $(SYNTH_VERSION) / $(PNR_VERSION) / $(EQUIV_VERSION)
