#!/bin/bash
# ----------------------------------------------------------------------------
# prove16.sh  Three-engine mutant proofs with the checks that must fail
# ----------------------------------------------------------------------------

# Runs in a folder that holds these files and the fpf16 RTL. A task passes
# only when it ends as expected; an error, a time-out or no answer fails
# the whole run.
cd "$(dirname "$0")"
failed=0

run() {
    local file=$1 task=$2 expected=$3 result
    timeout 2400 sby -f "$file" "$task" > "log.$file.$task" 2>&1
    result=$(grep -o 'DONE ([A-Z]*' "log.$file.$task" | tail -1 | cut -c7-)
    if [ "$result" = "$expected" ]; then
        printf "%-20s %-12s expected %-4s got %-4s pass\n" "$file" "$task" "$expected" "$result"
    else
        printf "%-20s %-12s expected %-4s got %-4s FAIL\n" "$file" "$task" "$expected" "${result:-none}"
        failed=1
    fi
}

python3 make_window_m9.py || failed=1
python3 make_solver16.py || failed=1
python3 make_input_mutants.py fpf_input.sv || failed=1

# Draw of seed 7, mutant 10: win_valid_q without a reset, with three engines
run window_reset16.sby prove PASS
run window_reset16.sby turn  FAIL

# Draw of seed 6, mutant 101, and seed 7, mutant 13: the order of service
# changes, but every engine still gets its own result by its rsp_valid
run solver_return16.sby pass    PASS
run solver_return16.sby rank    PASS
run solver_return16.sby moments FAIL

# Draw of seed 3, mutants 4 and 27, at a spacing of 16 cycles. The data
# inputs are left out of the miter, so their cones are checked first.
if yosys -q input_cones16.ys > log.input_cones16 2>&1; then
    printf "%-20s %-12s expected %-4s got %-4s pass\n" input_cones16.ys cones PASS PASS
else
    printf "%-20s %-12s expected %-4s got %-4s FAIL\n" input_cones16.ys cones PASS FAIL
    failed=1
fi
run input_flush16.sby seq         PASS
run input_flush16.sby seq_use     FAIL
run input_flush16.sby short       PASS
run input_flush16.sby short_stuck FAIL

# Default draw, mutants 101 and 104, and seed 5, mutant 100: the returned
# plane is held while an engine reads it, with three engines
run plane_hold16.sby prove PASS
run plane_hold16.sby wider FAIL

# Draw of seed 9, mutant 29: engine 2's singular flag inverted in every
# cycle. The planes of one window return 20 cycles apart, and the flag is
# right again at each return. A flag inverted only at returns, or an odd
# round trip, must break that. The cone check shows that the flag reaches
# no other output.
python3 make_engine_singular.py || failed=1
if yosys -q singular_cone16.ys > log.singular_cone16 2>&1; then
    printf "%-20s %-12s expected %-4s got %-4s pass\n" singular_cone16.ys cones PASS PASS
else
    printf "%-20s %-12s expected %-4s got %-4s FAIL\n" singular_cone16.ys cones PASS FAIL
    failed=1
fi
run singular16.sby prove    PASS
run singular16.sby response FAIL
run singular16.sby odd      FAIL

# Draw of seed 9, mutant 7, and seed 8, mutant 104 of the control bar:
# engine 0's pass read as odd in the rank of its new request, and every
# entry pass loaded only without a request. Ranks with any pass bits still
# give every engine its own result by its rsp_valid.
run solver_return16.sby first   PASS
run solver_return16.sby entry   PASS
run solver_return16.sby free    PASS

# Draw of seed 3, mutant 92 of the control bar, and seed 4, mutant 100:
# engine 2's residual row left at 6 after a sweep, and its row offset
# stepped in every cycle. The engine is the module of 1.0, and every read
# of either register sees the original's value. Setting the row bit in the
# sweep, or reloading the offset one cycle late, must fail.
python3 make_engine_enable.py || failed=1
run engine_shadow.sby row         PASS
run engine_shadow.sby row_step    FAIL
run engine_shadow.sby offset      PASS
run engine_shadow.sby offset_late FAIL

# Draw of seed 8, mutant 10: threshold bit 4 of an invalid point, on the
# three-engine window former. engine_shadow.sby invalid of make
# mutant-proofs holds for the engine, which fpf16 does not change.
python3 make_window_column.py fpf_window.sv || failed=1
run window_column.sby prove16   PASS
run window_column.sby valid16   FAIL

exit $failed
