#!/bin/bash
# Antenna step cases
# Arguments are those of lef_antenna.py without --out. Each case in
# tests/cases edits or removes one input file and names the failure it
# must then give.

set -u
arguments=("$@")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_antenna() {
    python3 scripts/lef_antenna.py "$@" --out "$work/out.lef" 2>&1
}

# Replace the file after a flag, once
with_file() {
    local flag=$1 file=$2 found=0 index
    edited_arguments=("${arguments[@]}")
    for index in "${!edited_arguments[@]}"; do
        if [ "${edited_arguments[$index]}" = "$flag" ] && [ $found -eq 0 ]; then
            original=${edited_arguments[$((index + 1))]}
            edited_arguments[$((index + 1))]=$file
            found=1
        fi
    done
    [ $found -eq 1 ]
}

# Pass on the inputs as they are
if output=$(run_antenna "${arguments[@]}"); then
    echo "inputs as written: pass, $(grep -m1 'keep the layout tool' <<< "$output" | sed 's/^lef_antenna: //')"
    passed=$((passed + 1))
else
    grep FAIL <<< "$output" | head -5
    echo "inputs as written: FAIL, the antenna step did not pass"
    failed=$((failed + 1))
fi

# Pass on an abstract without antenna figures, as OpenROAD writes it
with_file --abstract "$work/bare.lef"
grep -v '^ *ANTENNA' "$original" > "$work/bare.lef"
if output=$(run_antenna "${edited_arguments[@]}") && grep -q '^ *ANTENNAGATEAREA' "$work/out.lef"; then
    echo "abstract without figures: pass, $(grep -m1 'keep the layout tool' <<< "$output" | sed 's/^lef_antenna: //')"
    passed=$((passed + 1))
else
    grep FAIL <<< "$output" | head -5
    echo "abstract without figures: FAIL, no figures were written"
    failed=$((failed + 1))
fi

for case_file in tests/cases/lef_antenna_*.sed; do
    name=$(basename "$case_file" .sed)
    target=$(sed -n 's/^# target: //p' "$case_file")
    expect=$(sed -n 's/^# expect: //p' "$case_file")
    remove=$(sed -n 's/^# remove: //p' "$case_file")
    case $target in
        abstract) flag=--abstract ;;
        def) flag=--def ;;
        cells) flag=--cell-lef ;;
        macro) flag=--macro-lef ;;
        *) echo "case $name: FAIL, unknown target '$target'"; failed=$((failed + 1)); continue ;;
    esac
    if ! with_file "$flag" "$work/$name.input"; then
        echo "case $name: FAIL, no $flag among the arguments"
        failed=$((failed + 1))
        continue
    fi

    # Edit a copy, or leave the file out
    if [ "$remove" = yes ]; then
        rm -f "$work/$name.input"
    else
        sed -f "$case_file" "$original" > "$work/$name.input"
        if cmp -s "$original" "$work/$name.input"; then
            echo "case $name: FAIL, the edit changed nothing"
            failed=$((failed + 1))
            continue
        fi
    fi

    output=$(run_antenna "${edited_arguments[@]}")
    status=$?
    line=$(grep -F "FAIL" <<< "$output" | grep -F -m1 "$expect")
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "case $name: seen to fail: ${line#lef_antenna: }"
        passed=$((passed + 1))
    else
        echo "case $name: FAIL, the antenna step did not fail with '$expect'"
        failed=$((failed + 1))
    fi
    rm -f "$work/$name.input"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
