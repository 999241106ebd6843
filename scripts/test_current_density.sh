#!/bin/bash
# Current density check cases
# Each tests/cases/current_density_*.sed edits one input of a real drop analysis run
# (a current table, the technology LEF or the DEF) and names the message that the check must then fail with.

set -u
run=${1:?sign-off run folder with ir/VDD.current.csv and ir/VSS.current.csv}
def_file=${2:?routed DEF}
lef_file=${3:?technology LEF}
check="python3 scripts/check_current_density.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

for case_file in tests/cases/current_density_*.sed; do
    name=$(basename "$case_file" .sed)
    target=$(sed -n 's/^# file: //p' "$case_file")
    expect=$(sed -n 's/^# expect: //p' "$case_file")
    rm -rf "$work/run" && mkdir -p "$work/run/ir"
    ln -s "$(realpath "$run/ir/VDD.current.csv")" "$work/run/ir/VDD.current.csv"
    ln -s "$(realpath "$run/ir/VSS.current.csv")" "$work/run/ir/VSS.current.csv"
    case_def=$def_file
    case_lef=$lef_file
    case $target in
        VDD.current.csv | VSS.current.csv)
            source_file=$run/ir/$target
            edited=$work/run/ir/$target
            rm "$edited" ;;
        lef) source_file=$lef_file; edited=$work/tech.lef; case_lef=$edited ;;
        def) source_file=$def_file; edited=$work/final.def; case_def=$edited ;;
        *) echo "case $name: FAIL, unknown target '$target'"; failed=$((failed + 1)); continue ;;
    esac
    sed -f "$case_file" "$source_file" > "$edited"

    # Refuse a case whose edit changed nothing
    if cmp -s "$source_file" "$edited"; then
        echo "case $name: FAIL, the edit changed nothing"
        failed=$((failed + 1))
        continue
    fi

    output=$($check "$work/run" --def "$case_def" --lef "$case_lef" 2>&1)
    status=$?
    line=$(grep -m1 -F "$expect" <<< "$output" | grep "FAIL")
    if [ $status -eq 1 ] && [ -n "$line" ]; then
        echo "case $name: seen to fail: $line"
        passed=$((passed + 1))
    else
        echo "case $name: FAIL, exit $status without '$expect'"
        tail -3 <<< "$output"
        failed=$((failed + 1))
    fi
done

# Fail on a run folder without current tables
output=$($check "$work/no_run" --def "$def_file" --lef "$lef_file" 2>&1)
status=$?
line=$(grep -m1 "FAIL .*not found" <<< "$output")
if [ $status -eq 1 ] && [ -n "$line" ]; then
    echo "case missing current table: seen to fail: $line"
    passed=$((passed + 1))
else
    echo "case missing current table: FAIL, exit $status"
    failed=$((failed + 1))
fi

# Pass on the run itself
output=$($check "$run" --def "$def_file" --lef "$lef_file" 2>&1)
status=$?
line=$(tail -1 <<< "$output")
if [ $status -eq 0 ] && [[ $line == *PASS* ]]; then
    echo "real run: $line"
    passed=$((passed + 1))
else
    echo "real run: FAIL, exit $status: $line"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
