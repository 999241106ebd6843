#!/bin/bash
# Clock leaf rule cases
# The tree database must pass as built and fail under each edit of
# tests/cases/clock_leaves_breach.tcl.

set -u
database=${1:?clock tree database}
run=${2:?layout tool command}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

for edit in none register_on_trunk trunk_leaf_kind sram_on_leaf; do
    CASE_DB=$database CASE_EDIT=$edit $run tests/cases/clock_leaves_breach.tcl > "$work/$edit.log" 2>&1
    status=$?
    line=$(grep -m1 "clock leaves: FAIL" "$work/$edit.log")
    if [ "$edit" = none ]; then
        if [ $status -eq 0 ] && grep -q "clock leaves: .* 0 breaches" "$work/$edit.log"; then
            echo "case $edit: passes as built: $(grep -m1 'clock leaves: [0-9]' "$work/$edit.log")"
            passed=$((passed + 1))
        else
            echo "case $edit: FAIL, the tree as built does not pass"
            tail -5 "$work/$edit.log"
            failed=$((failed + 1))
        fi
    elif [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "case $edit: seen to fail: $line"
        passed=$((passed + 1))
    else
        echo "case $edit: FAIL, the leaf check did not fail"
        tail -5 "$work/$edit.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
