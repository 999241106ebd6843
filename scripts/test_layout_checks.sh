#!/bin/bash
# Layout check cases
# Each case in tests/cases edits the placed DEF, the settings or the site table
# and names the check that must then fail.

set -u
def_file=${1:?placed DEF}
sites=${2:?bit-slice site table}
registers=${3:?lane register table}
settings=flow/settings.tcl
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

for case_file in tests/cases/*.case; do
    check=$(sed -n 's/^check: //p' "$case_file")
    target=$(sed -n 's/^file: //p' "$case_file")
    edit=$(sed -n 's/^sed: //p' "$case_file")
    cp "$def_file" "$work/placed.def"
    cp "$settings" "$work/settings.tcl"
    cp "$sites" "$work/sites.tsv"
    cp "$registers" "$work/registers.tsv"
    case $target in
        def) sed -i "$edit" "$work/placed.def"; source_file=$def_file; edited=$work/placed.def ;;
        settings) sed -i "$edit" "$work/settings.tcl"; source_file=$settings; edited=$work/settings.tcl ;;
        sites) sed -i "$edit" "$work/sites.tsv"; source_file=$sites; edited=$work/sites.tsv ;;
        registers) sed -i "$edit" "$work/registers.tsv"; source_file=$registers; edited=$work/registers.tsv ;;
    esac

    # Refuse a case whose edit changed nothing
    if cmp -s "$source_file" "$edited"; then
        echo "case $(basename "$case_file"): FAIL, the edit changed nothing"
        failed=$((failed + 1))
        continue
    fi

    if [ "$check" = bitslice ]; then
        output=$(python3 scripts/bitslice_report.py --def "$work/placed.def" --sites "$work/sites.tsv" --registers "$work/registers.tsv")
        status=$?
        line=$(grep -m1 "FAIL" <<< "$output")
    else
        output=$(python3 scripts/check_floorplan.py --def "$work/placed.def" --settings "$work/settings.tcl")
        status=$?
        line=$(grep -F "FAIL $check:" <<< "$output")
    fi
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "case $(basename "$case_file"): seen to fail: $line"
        passed=$((passed + 1))
    else
        echo "case $(basename "$case_file"): FAIL, check '$check' did not fail"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
