#!/bin/bash
# Lane cone count cases
# Each case in tests/cases edits the netlist and names the failure that the
# count must then give.

set -u
netlist=${1:?netlist}
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Count once on the netlist as written, which must pass
if ! python3 scripts/lane_cone.py --netlist "$netlist" "$@" > "$work/clean.log"; then
    echo "lane_cone cases: FAIL, the count fails on $netlist as written"
    tail -1 "$work/clean.log"
    exit 1
fi

# Fail on a missing netlist
if output=$(python3 scripts/lane_cone.py --netlist "$work/missing.v" "$@"); then
    echo "missing netlist: FAIL, the count passed"
    failed=$((failed + 1))
else
    echo "missing netlist: seen to fail: $(grep -m1 FAIL <<< "$output")"
    passed=$((passed + 1))
fi

for case_file in tests/cases/lane_cone_*.sed; do
    name=$(basename "$case_file" .sed)
    expect=$(sed -n 's/^# expect: //p' "$case_file")
    sed -f "$case_file" "$netlist" > "$work/edited.v"

    # Refuse a case whose edit changed nothing
    if cmp -s "$netlist" "$work/edited.v"; then
        echo "$name: FAIL, the edit changed nothing"
        failed=$((failed + 1))
        continue
    fi

    if output=$(python3 scripts/lane_cone.py --netlist "$work/edited.v" "$@"); then
        echo "$name: FAIL, the count passed"
        failed=$((failed + 1))
    elif line=$(grep -m1 -F "$expect" <<< "$output"); then
        echo "$name: seen to fail: $line"
        passed=$((passed + 1))
    else
        echo "$name: FAIL, it failed without '$expect'"
        failed=$((failed + 1))
    fi
done

echo "lane_cone cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
