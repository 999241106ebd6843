#!/bin/bash
# Hold gap check cases
# Each tests/cases/hold_gap_*.sed edits one input of the comparison (sign-off's
# SPEF or one slack table of make hold-gap) and names the message that it must
# then fail with. Missing files are tried without an edit.

set -u
gap_dir=${GAP_DIR:?folder of make hold-gap}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Judge one case by its exit status and message
judge() {
    local name=$1 expect=$2 status=$3 output=$4
    local line
    line=$(grep -m1 "FAIL" <<< "$output" | grep -F "$expect")
    if [ "$status" -ne 0 ] && [ -n "$line" ]; then
        echo "case $name: seen to fail: $line"
        passed=$((passed + 1))
    else
        echo "case $name: FAIL, exit $status without '$expect'"
        tail -3 <<< "$output"
        failed=$((failed + 1))
    fi
}

# Run one sign-off session at the fast corner
session() {
    GAP_SOURCE=spef GAP_DB=$1 GAP_SPEF=$2 GAP_SDC=$GAP_SDC GAP_LIBS="$GAP_LIBS" GAP_OUT=$work/session.tsv \
        $GAP_SIGNOFF_RUN scripts/hold_gap.tcl 2>&1
}

# Fail without the SPEF or the layout
output=$(session "$GAP_DB" "$work/missing.spef")
judge "missing SPEF" "missing file $work/missing.spef" $? "$output"
output=$(session "$work/missing.def" "$GAP_SPEF")
judge "missing layout" "missing file $work/missing.def" $? "$output"

# Fail without a flow table
mkdir -p "$work/tables"
cp "$gap_dir"/*.tsv "$work/tables/"
rm "$work/tables/flow_cts.tsv"
output=$(python3 scripts/hold_gap.py --dir "$work/tables" 2>&1)
judge "missing flow table" "missing file $work/tables/flow_cts.tsv" $? "$output"

for case_file in tests/cases/hold_gap_*.sed; do
    name=$(basename "$case_file" .sed)
    target=$(sed -n 's/^# file: //p' "$case_file")
    expect=$(sed -n 's/^# expect: //p' "$case_file")
    rm -rf "$work/tables" && mkdir -p "$work/tables"
    cp "$gap_dir"/*.tsv "$work/tables/"
    if [ "$target" = spef ]; then
        source_file=$GAP_SPEF
        edited=$work/case.spef
    else
        source_file=$gap_dir/$target
        edited=$work/tables/$target
    fi
    sed -f "$case_file" "$source_file" > "$edited"

    # Refuse a case whose edit changed nothing
    if cmp -s "$source_file" "$edited"; then
        echo "case $name: FAIL, the edit changed nothing"
        failed=$((failed + 1))
        continue
    fi

    if [ "$target" = spef ]; then
        output=$(session "$GAP_DB" "$edited")
    else
        output=$(python3 scripts/hold_gap.py --dir "$work/tables" 2>&1)
    fi
    judge "$name" "$expect" $? "$output"
done

# Pass on the tables themselves
output=$(python3 scripts/hold_gap.py --dir "$gap_dir" 2>&1)
status=$?
if [ $status -eq 0 ] && ! grep -q FAIL <<< "$output"; then
    echo "real tables: $(grep -c '^\(cts\|global\)' <<< "$output") rows of figures"
    passed=$((passed + 1))
else
    echo "real tables: FAIL, exit $status"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
