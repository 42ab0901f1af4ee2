#!/bin/bash
# ----------------------------------------------------------------------------
# fanout.sh  Registers and ports each engine register reaches
# ----------------------------------------------------------------------------

comb='$add,$sub,$neg,$mux,$pmux,$bmux,$shl,$sshl,$sshr,$shr,$shift,$shiftx,$and,$or,$not,$xor,$xnor,$eq,$ne,$lt,$le,$gt,$ge,$logic_and,$logic_or,$logic_not,$reduce_or,$reduce_and,$reduce_bool,$mul,$pos'
for reg in plane_b_q plane_c_q row_offset_q 'residual_q*' 'weight_q*' row_w_q row_wx_q row_wxx_q row_wz_q row_wxz_q; do
  cat > fanout.ys <<YS
read_verilog -sv cells.v
read_slang --top fpf_engine -j 1 --single-unit --ignore-timing fpf_clock_gate.sv fpf_engine.sv
prep -top fpf_engine
flatten
opt_clean
cd fpf_engine
select -list w:$reg %co*:+$comb %co:+\$adff,\$aldff,\$dff t:\$adff t:\$aldff t:\$dff %u %i
YS
  reached=$(yosys -q -l fanout.tmp fanout.ys >/dev/null 2>&1; grep -o "driver\$[a-z_]*\(\[[0-9]\]\)\?" fanout.tmp | sed 's|driver\$||' | sort -u | tr '\n' ' ')
  outputs=$(yosys -q -p "read_verilog -sv cells.v; read_slang --top fpf_engine -j 1 --single-unit --ignore-timing fpf_clock_gate.sv fpf_engine.sv; prep -top fpf_engine; flatten; opt_clean; cd fpf_engine; select -list w:$reg %co*:+$comb o:* %i" 2>/dev/null | grep -o "fpf_engine/[a-z_]*" | sed 's|fpf_engine/||' | sort -u | tr '\n' ' ')
  printf "%-14s registers: %s\n%-14s ports:     %s\n" "$reg" "$reached" "" "${outputs:-none}"
done
rm -f fanout.tmp fanout.ys
