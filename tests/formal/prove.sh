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

./fanout.sh > fanout.txt || failed=1
echo "fan-out of the engine's registers written to fanout.txt"
exit $failed
