#!/bin/bash
# Pin stage on bad pin tables
set -euo pipefail

macros_db=$1
table=$2
layout_run=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
ln -s "$(readlink -f "$macros_db")" "$work/2_macros.odb"

# Run the pin stage on one table and expect it to stop with a message
expect_failure() {
    local name=$1 message=$2
    if PNR_DIR=$work PNR_NETLIST=none PNR_SDC=none PIN_TABLE=$work/$name.tsv \
            $layout_run flow/pins.tcl > "$work/$name.log" 2>&1; then
        echo "pin-table case $name: the stage passed" >&2
        exit 1
    fi
    grep -q "$message" "$work/$name.log" || { echo "pin-table case $name: no '$message'" >&2; tail -5 "$work/$name.log"; exit 1; }
    echo "pin-table case $name: fails as expected ($message)"
}

# Drop a port, name an unknown one, and break a line
sed '/^clk_core\t/d' "$table" > "$work/port_missing.tsv"
expect_failure port_missing "has no row in"
sed 's/^clk_core\t/clk_spare\t/' "$table" > "$work/unknown_port.tsv"
expect_failure unknown_port "is no port of the block"
sed 's/^\(rst_core_n\t[A-Z]*\)\t/\1 /' "$table" > "$work/short_line.tsv"
expect_failure short_line "line not understood"
echo "pin-table cases: 3 of 3 fail"
