#!/bin/bash
# ----------------------------------------------------------------------------
# stale_word.sh  Stale line word proof and the checks that must fail
# ----------------------------------------------------------------------------

# Runs in a folder that holds these files, the fpf16 RTL of release 2.0 in
# release20/ and that of release 2.1 in release21/. A task passes only when
# it ends as expected. An error, a time-out or no answer fails the whole
# run. A failed task's first failing assertion is printed below it.
cd "$(dirname "$0")"
failed=0

run() {
    local task=$1 expected=$2 limit=$3 result start seconds
    start=$(date +%s)
    timeout "$limit" sby -f stale_word.sby "$task" > "log.$task" 2>&1
    seconds=$(( $(date +%s) - start ))
    result=$(grep -o 'DONE ([A-Z]*' "log.$task" | tail -1 | cut -c7-)
    if [ "$result" = "$expected" ]; then
        printf "%-14s expected %-4s got %-4s %6d s  pass\n" "$task" "$expected" "$result" "$seconds"
    else
        printf "%-14s expected %-4s got %-4s %6d s  FAIL\n" "$task" "$expected" "${result:-none}" "$seconds"
        failed=1
    fi
    grep -m1 'summary:   failed assertion' "log.$task" | sed 's/.*summary: */    /'
}

python3 make_stale_word_breaks.py release21 || failed=1

# Release 2.1, unbounded, with the overlap of the next frame left out, and
# the same proof on a copy whose overrun pixels write valid points
run prove        PASS 1800
run prove_broken FAIL 1800

# Release 2.1 with the overlap kept in the property: the trace of the one
# exception of the specification, section 5.1, which the proof leaves out
run overlap FAIL 1800

# Release 2.0 with the two cases of the specification, section 5.1, left
# out: the released fault remains
run fault FAIL 3600

# Release 2.1 with one line of the fix reverted or broken
run valid_gate   FAIL 3600
run write_enable FAIL 3600
run read_cancel  FAIL 3600
run column_mask  FAIL 3600
run blocked_read FAIL 3600
run group_read   FAIL 3600

exit $failed
