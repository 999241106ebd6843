#!/bin/bash
# ECO routing check cases
# Each case in tests/cases edits one input of a finished ECO routing run
# (the changed nets, the scratch DEF or the final DEF) and names the failure
# that the check must then give.

set -u
start_def=${1:?release DEF}
patched_def=${2:?patched DEF}
net_file=${3:?changed nets}
scratch_def=${4:?scratch DEF of the ECO routing}
final_def=${5:?spliced final DEF}
untrimmed_def=${6:?patched DEF before the trim}
removed_file=${7:?pins taken off the trimmed nets}
changed_file=${8:?every changed net, routed or trimmed}
router=${PNR_RUN:?router command, as tools/tools.mk gives it}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run one check on a set of inputs
run_check() {
    local check=$1 nets=$2 scratch=$3 final=$4 removed=${5:-$removed_file} changed=${6:-$changed_file}
    case $check in
        eco_trim)
            python3 scripts/eco_trim.py --def "$untrimmed_def" --removed "$removed" --out "$work/trimmed.def" 2>&1 ;;
        eco_route)
            ECO_ROUTE_DEF=$patched_def ECO_ROUTE_NETS=$nets ECO_ROUTE_OUT=$work/route \
                $router flow/eco_route.tcl 2>&1 ;;
        eco_splice)
            python3 scripts/eco_splice.py --patched "$patched_def" --scratch "$scratch" \
                --nets "$nets" --out "$work/final.def" 2>&1 ;;
        def_wiring_diff)
            python3 scripts/def_wiring_diff.py "$start_def" "$final" --expect "$changed" 2>&1 ;;
        *)
            echo "unknown check $check"
            return 2 ;;
    esac
}

for case_file in tests/cases/eco_trim_*.sed tests/cases/eco_route_*.sed tests/cases/eco_splice_*.sed tests/cases/def_wiring_diff_*.sed; do
    name=$(basename "$case_file" .sed)
    check=$(sed -n 's/^# check: //p' "$case_file")
    edit=$(sed -n 's/^# edit: //p' "$case_file")
    expect=$(sed -n 's/^# expect: //p' "$case_file")
    echo "$name: $check on an edited $edit input"

    # Edit one input
    nets=$net_file
    scratch=$scratch_def
    final=$final_def
    removed=$removed_file
    changed=$changed_file
    case $edit in
        changed) original=$changed_file; changed=$work/changed.txt; edited=$changed ;;
        removed) original=$removed_file; removed=$work/removed.tsv; edited=$removed ;;
        nets) original=$net_file; nets=$work/nets.txt; edited=$nets ;;
        scratch) original=$scratch_def; scratch=$work/scratch.def; edited=$scratch ;;
        final) original=$final_def; final=$work/final_edited.def; edited=$final ;;
        *) echo "$name: FAIL, unknown input '$edit'"; failed=$((failed + 1)); continue ;;
    esac
    sed -f "$case_file" "$original" > "$edited"

    # Refuse a case whose edit changed nothing
    if cmp -s "$original" "$edited"; then
        echo "$name: FAIL, the edit changed nothing"
        failed=$((failed + 1))
        continue
    fi

    # The unedited inputs must pass, so that the failure comes from the edit
    if ! output=$(run_check "$check" "$net_file" "$scratch_def" "$final_def"); then
        echo "$name: FAIL, $check fails on the unedited inputs: $(tail -n 1 <<< "$output")"
        failed=$((failed + 1))
        continue
    fi
    output=$(run_check "$check" "$nets" "$scratch" "$final" "$removed" "$changed")
    status=$?
    line=$(grep -m1 -F "$expect" <<< "$output")
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "$name: seen to fail: $line"
        passed=$((passed + 1))
    else
        echo "$name: FAIL, exit $status and no '$expect'"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
