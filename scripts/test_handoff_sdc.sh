#!/bin/bash
# Hand-off constraint cases
# Each case in tests/cases edits a copy of one mode's hand-off SDC and names
# the failure that the read-back must then give. The session settings come
# from the environment, as make passes them.

set -u
views=${VIEWS_DIR:?folder of the views}
views_work=${VIEWS_WORK:?work folder of the views}
read -r -a session <<< "${SDC_RUN:?command of the read-back session}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

for case_file in tests/cases/handoff_sdc_*.sed; do
    name=$(basename "$case_file" .sed)
    mode=$(sed -n 's/^# mode: //p' "$case_file")
    expect=$(sed -n 's/^# expect: //p' "$case_file")
    original=$views/fedaia_tof_$mode.sdc
    if [ ! -f "$original" ] || [ ! -f "$views_work/fedaia_tof_$mode.library.sdc" ]; then
        echo "case $name: FAIL, the $mode views are missing; run make views first"
        failed=$((failed + 1))
        continue
    fi

    # Refuse a case whose edit changed nothing
    sed -f "$case_file" "$original" > "$work/$name.sdc"
    if cmp -s "$original" "$work/$name.sdc"; then
        echo "case $name: FAIL, the edit changed nothing"
        failed=$((failed + 1))
        continue
    fi

    output=$(VIEW_STEP=readback VIEW_SDC=constraints/fedaia_tof_$mode.sdc VIEW_HANDOFF_SDC="$work/$name.sdc" \
        VIEW_LIBRARY_SDC="$views_work/fedaia_tof_$mode.library.sdc" VIEW_READBACK_SDC="$work/$name.readback.sdc" \
        "${session[@]}" flow/views_sdc.tcl 2>&1)
    status=$?
    line=$(grep -F "views_sdc: FAIL" <<< "$output" | grep -F -m1 "$expect")
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "case $name: seen to fail: ${line#views_sdc: }"
        passed=$((passed + 1))
    else
        grep '^views_sdc:' <<< "$output" | head -5
        echo "case $name: FAIL, the read-back did not fail with '$expect'"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
