#!/bin/bash
# Spare cell check cases
# Each case in tests/cases edits the DEF with spares and names the failure
# that it must then give, at the reach that it sets. A case that names a
# spare in use ("# use: CELL PIN") runs on a copy of the DEF in which that
# pin drives a net of its own, as a metal change would leave it, with a
# patch that lists the spare.

set -u
def_file=${1:?DEF with spares}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_check() {
    python3 scripts/check_spares.py --def "$1" --reach "$2" ${3:+--used "$3"} 2>&1
}

# Fail on a missing DEF
if output=$(run_check "$work/missing.def" 110); then
    echo "missing DEF: FAIL, the check passed"
    failed=$((failed + 1))
else
    echo "missing DEF: seen to fail: $(grep -m1 FAIL <<< "$output")"
    passed=$((passed + 1))
fi

for case_file in tests/cases/spares_*.sed; do
    name=$(basename "$case_file" .sed)
    reach=$(sed -n 's/^# reach: //p' "$case_file")
    expect=$(sed -n 's/^# expect: //p' "$case_file")
    use=$(sed -n 's/^# use: //p' "$case_file")

    # Take the named spare into use
    start="$def_file"
    used=""
    if [ -n "$use" ]; then
        read -r cell pin <<< "$use"
        start="$work/used.def"
        used="$work/used.patch"
        echo "use $cell" > "$used"
        sed "/^NETS /a\\    - spares_case_used ( $cell $pin ) + USE SIGNAL ;" "$def_file" > "$start"
    fi
    sed -f "$case_file" "$start" > "$work/edited.def"

    # Refuse a case whose edit changed nothing
    if cmp -s "$start" "$work/edited.def"; then
        echo "$name: FAIL, the edit changed nothing"
        failed=$((failed + 1))
        continue
    fi

    # The failure must come from the edit, not from the DEF as written
    if run_check "$start" "$reach" "$used" | grep -qF "$expect"; then
        echo "$name: FAIL, the DEF as written already gives '$expect'"
        failed=$((failed + 1))
        continue
    fi
    output=$(run_check "$work/edited.def" "$reach" "$used")
    status=$?
    line=$(grep -m1 -F "$expect" <<< "$output")
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "$name: seen to fail: $line"
        passed=$((passed + 1))
    else
        echo "$name: FAIL, no '$expect'"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
