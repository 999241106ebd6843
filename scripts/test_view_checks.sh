#!/bin/bash
# View check cases
# Each case spoils one view of a copy of the view folder, or leaves one out,
# and names the line that the check must then fail with.

set -u
views=$(readlink -f "${VIEWS_DIR:?view folder}")
work=${CASE_DIR:?case folder}
layer_map=${LAYER_MAP:?GDS layer map}
pnr_run=${PNR_RUN:?layout tool command}
open_run=${OPEN_RUN:?OpenROAD command}
export FLAT_DEF=${FLAT_DEF:?routed DEF} FLAT_SDC=${FLAT_SDC:?constraints}
top=fedaia_tof
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Link every view into a case folder but the named ones
case_views() {
    local folder=$work/$1
    shift
    mkdir -p "$folder"
    for view in "$views"/*; do
        ln -s "$view" "$folder/"
    done
    for name in "$@"; do
        rm -f "$folder/$name"
    done
    echo "$folder"
}

# Run a check and require it to fail with the named line
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    local output status line
    output=$("$@" 2>&1)
    status=$?
    line=$(grep -m1 -E "$pattern" <<< "$output")
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "case $name: seen to fail: $line"
        passed=$((passed + 1))
    else
        echo "case $name: FAIL, the check did not fail with '$pattern' (exit $status)"
        tail -5 <<< "$output"
        failed=$((failed + 1))
    fi
}

# Refuse a case whose edit changed nothing
changed() {
    if cmp -s "$1" "$2"; then
        echo "case $3: FAIL, the edit changed nothing"
        failed=$((failed + 1))
        return 1
    fi
}

timing_view() {
    VIEWS_DIR=$1 CHECK_DIR=$work/timing CHECK_CORNER=slow CHECK_SIDE=view $pnr_run scripts/check_views_timing.tcl
}

# Time the routed block flat once, for the timing cases
echo "cases: flat timing at the slow corner"
if ! VIEWS_DIR=$views CHECK_DIR=$work/timing CHECK_CORNER=slow CHECK_SIDE=flat \
    $pnr_run scripts/check_views_timing.tcl > "$work/flat_slow.log" 2>&1; then
    echo "cases: FAIL, the flat session failed, see $work/flat_slow.log"
    exit 1
fi

# Timing: the slow Liberty is missing
folder=$(case_views no_liberty ${top}_slow.lib)
expect_failure views_missing_liberty "timing views: FAIL missing file .*${top}_slow.lib" timing_view "$folder"

# Timing: the slow Liberty was written with the port drivers in the constraints
# The layout tool's writer leaves the driver out of every arc whatever the
# constraints say, so this view is written by OpenROAD's, which counts it.
# The clock port's driver then comes twice into every clock-to-output arc,
# so the case must fail at the results.
folder=$(case_views driver_kept ${top}_slow.lib)
if ! grep -q "^set_driving_cell" "$FLAT_SDC"; then
    echo "case views_driver_kept: FAIL, $FLAT_SDC has no set_driving_cell line to keep"
    failed=$((failed + 1))
elif ! CASE_LIB=$folder/${top}_slow.lib CASE_DEF=$FLAT_DEF CASE_SPEF=$views/${top}_slow.spef CASE_SDC=$FLAT_SDC \
    $open_run tests/cases/views_driver_kept.tcl > "$work/driver_kept.log" 2>&1; then
    echo "case views_driver_kept: FAIL, the view was not written, see $work/driver_kept.log"
    failed=$((failed + 1))
else
    expect_failure views_driver_kept "timing views: res .* FAIL" timing_view "$folder"
fi

gds_check() {
    python3 scripts/check_views_gds.py --gds "$1" --lef "$2" --map "$layer_map"
}

# Layout: the GDS is missing
folder=$(case_views no_gds $top.gds)
expect_failure views_missing_gds "layout views: FAIL missing file .*$top.gds" gds_check "$folder/$top.gds" "$views/$top.lef"

# Layout: one pin of the abstract moved
sed -f tests/cases/views_pin_moved.sed "$views/$top.lef" > "$work/pin_moved.lef"
if changed "$views/$top.lef" "$work/pin_moved.lef" views_pin_moved; then
    expect_failure views_pin_moved "layout views: FAIL pin hit0_valid: label .* lies outside" \
        gds_check "$views/$top.gds" "$work/pin_moved.lef"
fi

# Layout: the abstract is larger than the layout
sed -f tests/cases/views_outline_grown.sed "$views/$top.lef" > "$work/outline_grown.lef"
if changed "$views/$top.lef" "$work/outline_grown.lef" views_outline_grown; then
    expect_failure views_outline_grown "layout views: FAIL outline" gds_check "$views/$top.gds" "$work/outline_grown.lef"
fi

# Layout: a statement that the check does not read
sed -f tests/cases/views_lef_unparsed.sed "$views/$top.lef" > "$work/lef_unparsed.lef"
if changed "$views/$top.lef" "$work/lef_unparsed.lef" views_lef_unparsed; then
    expect_failure views_lef_unparsed "layout views: FAIL unparsed LEF line" gds_check "$views/$top.gds" "$work/lef_unparsed.lef"
fi

# Layout: one pin without its label
if python3 tests/cases/views_label_missing.py --gds "$views/$top.gds" --out "$work/label_missing.gds" > "$work/label_missing.log" 2>&1; then
    expect_failure views_label_missing "layout views: FAIL pin cand_ready: no label" \
        gds_check "$work/label_missing.gds" "$views/$top.lef"
else
    echo "case views_label_missing: FAIL, the layout was not written, see $work/label_missing.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
