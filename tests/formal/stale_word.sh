#!/bin/bash
# ----------------------------------------------------------------------------
# stale_word.sh  Stale line word proof and the checks that must fail
# ----------------------------------------------------------------------------

# Runs in a folder that holds these files, the fpf16 RTL of release 2.0 in
# release20/ and that of release 2.1 in release21/. A task passes only when
# it ends as expected; an error, a time-out or no answer fails the whole
# run. A failed task's first failing assertion is printed below it.
cd "$(dirname "$0")"
failed=0

run() {
    local task=$1 expected=$2 result start seconds
    start=$(date +%s)
    timeout 3600 sby -f stale_word.sby "$task" > "log.$task" 2>&1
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

# Release 2.1: a word taken as valid was written by the row that reads it
run prove PASS

# The same without the reads of a flush for a row whose line_seq value the
# next frame has taken again, which overruns allow
run ahead PASS

# Release 2.0 with the two cases of the specification, section 5.1, left
# out: the released fault remains
run fault FAIL

# Release 2.1 with one line of the fix reverted or broken
run valid_gate   FAIL
run write_enable FAIL
run read_cancel  FAIL
run column_mask  FAIL
run blocked_read FAIL
run group_read   FAIL

exit $failed
