#!/bin/bash
# Floorplan outline cases
set -u

layout_run=${1:?layout command}
netlist=${2:?netlist}
sdc=${3:?constraints}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run the floorplan stage on a copy of flow/ with its settings edited
run_floorplan() {
    local name=$1 edit=$2
    mkdir -p "$work/$name/pnr"
    cp -r flow "$work/$name/flow"
    if [ -n "$edit" ]; then
        sed -i -f "$edit" "$work/$name/flow/settings.tcl"
    fi
    PNR_DIR=$work/$name/pnr PNR_NETLIST=$netlist PNR_SDC=$sdc \
        $layout_run "$work/$name/flow/floorplan.tcl" > "$work/$name/floorplan.log" 2>&1
}

# Expect each edited outline to be refused with its own message
for edit in tests/cases/floorplan_*.sed; do
    name=$(basename "$edit" .sed)
    message=$(sed -n 's/^# expect: //p' "$edit")
    echo "floorplan case $name: running"
    if run_floorplan "$name" "$edit"; then
        echo "floorplan case $name: FAIL, the stage passed"
        failed=$((failed + 1))
    elif cmp -s flow/settings.tcl "$work/$name/flow/settings.tcl"; then
        echo "floorplan case $name: FAIL, the edit changed nothing"
        failed=$((failed + 1))
    elif line=$(grep -m1 -F "$message" "$work/$name/floorplan.log"); then
        echo "floorplan case $name: seen to fail: $line"
        passed=$((passed + 1))
    else
        echo "floorplan case $name: FAIL, stopped without '$message'"
        tail -5 "$work/$name/floorplan.log"
        failed=$((failed + 1))
    fi
done

# Expect the committed outline to pass
echo "floorplan case committed: running"
if run_floorplan committed "" && [ -s "$work/committed/pnr/1_floorplan.odb" ]; then
    echo "floorplan case committed: passes: $(grep -m1 'floorplan: die' "$work/committed/floorplan.log")"
    passed=$((passed + 1))
else
    echo "floorplan case committed: FAIL, the stage stopped"
    tail -5 "$work/committed/floorplan.log"
    failed=$((failed + 1))
fi

echo "floorplan cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
