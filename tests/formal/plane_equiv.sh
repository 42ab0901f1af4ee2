#!/bin/bash
# ----------------------------------------------------------------------------
# plane_equiv.sh  Engine against a mutant by signal correspondence
# ----------------------------------------------------------------------------

# Usage: plane_equiv.sh NAME [read_slang options]
name=$1
shift
cd "$(dirname "$0")"

# Model as SBY writes it for ABC
yosys -q -l "log.$name.yosys" -p "
read_verilog -sv cells.v
read_slang --top plane_equiv $* -j 1 --single-unit --ignore-timing fpf_clock_gate.sv fpf_engine_cut.sv fpf_engine_m101_cut.sv fpf_engine_m104_cut.sv plane_equiv.sv
prep -top plane_equiv
flatten
memory_nordff
async2sync
chformal -assume -early
formalff -setundef -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
setundef -undriven -anyseq
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit $name.aig
" || exit 1

# Registers equal in both copies are merged first, so the property
# engine sees one copy and the few registers that can differ
yosys-abc -c "read_aiger $name.aig; print_stats; scorr; print_stats; dprove -v"
