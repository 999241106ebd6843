#!/usr/bin/env bash
# Run one of the project's own simulations and judge its last word
#
# usage: own_sim.sh NAME EXPECT LIST TOP PASS_WORD [PLUSARGS...]
# EXPECT is pass or fail; SIM_RUN and SIM_FLAGS come from the make include.

set -euo pipefail
name=$1
expect=$2
list=$3
top=$4
pass_word=$5
shift 5

log=$(dirname "$list")/$name.log
echo "$name: simulating $top from $list"
set +e
$SIM_RUN $SIM_FLAGS -f "$list" --top "$top" "$@" > "$log" 2>&1
status=$?
set -e
grep -E "^(scan|reset):" "$log" | tail -12 || true

# Judge by the pass word alone, since a crash or time-out leaves none
if [ $status -eq 0 ] && grep -q "^$pass_word\$" "$log"; then
    verdict=pass
else
    verdict=fail
fi

if [ "$verdict" = "$expect" ]; then
    echo "$name: $verdict, as expected"
else
    echo "$name: $verdict, expected $expect (see $log)" >&2
    exit 1
fi
