#!/bin/bash
# ----------------------------------------------------------------------------
# prove.sh  Mutant proofs with the checks that must fail
# ----------------------------------------------------------------------------

# Runs in a folder that holds these files, the RTL and the probe copies.
# A task passes only when it ends as expected; a task that ends in an
# error, a time-out or no answer fails the whole run.
cd "$(dirname "$0")"
failed=0

run() {
    local file=$1 task=$2 expected=$3 result
    timeout 1800 sby -f "$file" "$task" > "log.$file.$task" 2>&1
    result=$(grep -o 'DONE ([A-Z]*' "log.$file.$task" | tail -1 | cut -c7-)
    if [ "$result" = "$expected" ]; then
        printf "%-16s %-10s expected %-4s got %-4s pass\n" "$file" "$task" "$expected" "$result"
    else
        printf "%-16s %-10s expected %-4s got %-4s FAIL\n" "$file" "$task" "$expected" "${result:-none}"
        failed=1
    fi
}

run_equiv() {
    local name=$1 expected=$2 result
    shift 2
    timeout 1800 ./plane_equiv.sh "$name" "$@" > "log.plane_equiv.$name" 2>&1
    if grep -q "NOT EQUIVALENT\|was asserted in frame" "log.plane_equiv.$name"; then
        result=FAIL
    elif grep -q "^Networks are equivalent\|^UNSATISFIABLE" "log.plane_equiv.$name"; then
        result=PASS
    fi
    if [ "$result" = "$expected" ]; then
        printf "%-16s %-10s expected %-4s got %-4s pass\n" plane_equiv.sh "$name" "$expected" "$result"
    else
        printf "%-16s %-10s expected %-4s got %-4s FAIL\n" plane_equiv.sh "$name" "$expected" "${result:-none}"
        failed=1
    fi
}

# Mutant 9: the test controller's step register without a reset
run test_reset.sby prove     PASS
run test_reset.sby two_edges PASS
run test_reset.sby no_sync   FAIL

# Mutant 94 of the seed 2 draw: a TEST_CTRL write acts on scan mode in
# every step. The port's handshake keeps writes out of a shift or capture,
# which a free request toggle or a shift outside scan mode must break.
run test_step.sby prove         PASS
run test_step.sby free_port     FAIL
run test_step.sby shift_outside FAIL

# Mutants 101 and 104: the returned plane is held while it is read, and the
# mutated registers equal the original ones wherever engine 1 reads them
run plane_hold.sby prove     PASS
run plane_hold.sby wider     FAIL
run plane_read.sby prove     PASS
run plane_read.sby strict    FAIL

# Mutants 101 and 104: every port of engine 1 equals the mutant's in every
# cycle, given the plane hold, and fails with the hold one cycle too short
python3 make_cuts.py "" _m101 _m104 || failed=1
run_equiv equiv_m101 PASS -G MUTANT=101
run_equiv short_m101 FAIL -G MUTANT=101 -G HOLD=4 -G OUTPUTS_ONLY=1
run_equiv equiv_m104 PASS -G MUTANT=104
run_equiv short_m104 FAIL -G MUTANT=104 -G HOLD=3 -G OUTPUTS_ONLY=1

# Draw of seed 3, mutants 4 and 27: the flush schedule's sequence bit read
# inverted, and flush_short_q reset to 1. The data inputs are left out of
# the miter, so their cones are checked first.
python3 make_input_mutants.py fpf_input.sv || failed=1
if yosys -q input_cones.ys > log.input_cones 2>&1; then
    printf "%-16s %-10s expected %-4s got %-4s pass\n" input_cones.ys cones PASS PASS
else
    printf "%-16s %-10s expected %-4s got %-4s FAIL\n" input_cones.ys cones PASS FAIL
    failed=1
fi
run input_flush.sby seq         PASS
run input_flush.sby seq_use     FAIL
run input_flush.sby short       PASS
run input_flush.sby short_stuck FAIL

# Draw of seed 9, mutant 9: the waiting write's parity loads when the write
# is not blocked, which takes the same parity one cycle earlier
python3 make_linebuf_probes.py fpf_linebuf.sv || failed=1
run linebuf_wait.sby prove      PASS
run linebuf_wait.sby wrong      FAIL

# Rounding clamp: a coefficient bit below the sign bits, read as 0 in the
# compare with the lower limit, never moves a value across that limit
run round_clamp.sby prove    PASS
run round_clamp.sby sign_bit FAIL

# Window former: win_valid_q without a reset is cleared by the first clock
# edge of any reset, while turn_q without one is not
python3 make_window_m9.py || failed=1
run window_reset.sby prove   PASS
run window_reset.sby turn    FAIL

# Solver order: a waiting request outranks a new one whatever its pass and
# two never wait together, so engine 0's entry pass never decides the order,
# loaded or not, but its entry moments do
python3 make_solver_m100.py || failed=1
run solver_order.sby prove    PASS
run solver_order.sby inverted PASS
run solver_order.sby moments  FAIL

# Solver return: with engine 0's new requests ranked as of an odd pass the
# order of service changes, but every engine still gets its own request's
# result by its rsp_valid (k-induction over a core that returns the request)
run solver_return.sby prove   PASS
run solver_return.sby moments FAIL

# Draw of seed 6, mutant 111 of the control bar: engine 0's result centre
# loaded in every cycle of pass 2. The window holds until the next load,
# which comes after the final request, so the centre is the same wherever
# res_valid reads it. Loading it in every cycle must fail.
python3 make_engine_enable.py || failed=1
run engine_shadow.sby centre        PASS
run engine_shadow.sby centre_always FAIL

# Draw of seed 8, mutant 9: an invalid point of a column with threshold bit
# 4 set. The window former hands over the same valid bits and depths, and
# the engine reads no threshold of an invalid point. A constant with the
# valid bit set, or any thresholds at valid points, must fail.
python3 make_window_column.py fpf_window.sv || failed=1
run window_column.sby prove      PASS
run window_column.sby valid      FAIL
run engine_shadow.sby invalid    PASS
run engine_shadow.sby valid      FAIL

# Draw of seed 2, mutant 4: a constant bit of the singular plane. The core
# returns the same planes except bits 59 to 0 of a singular one. Comparing
# every plane must fail.
python3 make_singular_plane.py || failed=1
run singular_core.sby prove      PASS
run singular_core.sby any_plane  FAIL

# Capture clock gates' test pins inverted or stuck at 1 (draws of seeds 2,
# 8 and 9): the gate opens in every functional cycle, and once its macro
# has been read the capture register equals the original's in every cycle.
# A gate that opens one cycle late must fail.
python3 make_capture_gate.py || failed=1
run capture_gate.sby prove PASS
run capture_gate.sby late  FAIL

# Draws of seeds 2 and 3: the line buffer's hold gate of A_MEN removed. The
# pin enables are low while sram_hold is high. With the hold two cycles
# earlier a front end access meets it.
python3 make_linebuf_hold.py || failed=1
run linebuf_hold.sby prove PASS
run linebuf_hold.sby early FAIL

./fanout.sh > fanout.txt || failed=1
echo "fan-out of the engine's registers written to fanout.txt"
exit $failed
