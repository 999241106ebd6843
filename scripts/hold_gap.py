#!/usr/bin/env python3
"""Hold gap between the flow's estimates and sign-off, by path class."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

CLASSES = ["register", "scan", "port_sram", "sram_output", "other"]
CORNERS = ["slow", "fast"]
COLUMNS = ["scene", "slack_ns", "role", "endpoint", "end_kind", "end_pin", "startpoint", "start_kind"]


def fail(message):
    print(f"hold_gap: FAIL {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing file {path}")
    rows = []
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: {len(row)} fields")
            try:
                float(row[1])
            except ValueError:
                fail(f"{path}:{number}: slack {row[1]!r}")
            rows.append(dict(zip(COLUMNS, row)))
    if not rows:
        fail(f"{path}: no endpoints")
    return rows


def path_class(row):
    if row["end_pin"] == "SCD":
        return "scan"
    if row["end_kind"] == "macro" and row["start_kind"] == "port":
        return "port_sram"
    if row["end_kind"] == "cell" and row["start_kind"] == "macro":
        return "sram_output"
    if row["role"] == "hold" and row["end_kind"] == "cell" and row["start_kind"] == "cell":
        return "register"
    return "other"


def by_endpoint(rows, scene=None):
    table = {}
    for row in rows:
        if scene is None or row["scene"] == scene:
            table[row["endpoint"]] = row
    return table


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--near", type=float, default=0.3,
                        help="flow slack under which an endpoint counts as near a repair (ns)")
    args = parser.parse_args()

    # Read sign-off's slack, one session per mode and corner
    signoff = {}
    for corner in CORNERS:
        func = by_endpoint(read_table(args.dir / f"signoff_func_{corner}.tsv"))
        shift = by_endpoint(read_table(args.dir / f"signoff_shift_{corner}.tsv"))
        scan_pins = [name for name, row in func.items() if path_class(row) == "scan"]
        if not scan_pins:
            fail(f"no scan data input in the {corner} sign-off session")
        for name in scan_pins:
            if name not in shift:
                fail(f"{name} is missing from the shift session at {corner}")
            func[name] = shift[name]
        signoff[corner] = func
        print(f"hold_gap: sign-off {corner}: {len(func)} endpoints, {len(scan_pins)} scan data inputs from shift")

    # Compare each flow stage with sign-off
    summary = []
    for stage in ["cts", "global"]:
        flow_rows = read_table(args.dir / f"flow_{stage}.tsv")
        for corner in CORNERS:
            flow = by_endpoint(flow_rows, corner)
            if not flow:
                fail(f"flow_{stage}.tsv has no {corner} scene")
            unmatched = len(set(signoff[corner]) - set(flow))
            gaps = {name: [] for name in CLASSES}
            near = {name: [] for name in CLASSES}
            worst = {name: None for name in CLASSES}
            counts = {name: 0 for name in CLASSES}
            for endpoint, row in signoff[corner].items():
                kind = path_class(row)
                counts[kind] += 1
                slack = float(row["slack_ns"])
                worst[kind] = slack if worst[kind] is None else min(worst[kind], slack)
                if endpoint not in flow:
                    continue
                flow_slack = float(flow[endpoint]["slack_ns"])
                gaps[kind].append(flow_slack - slack)
                if flow_slack < args.near:
                    near[kind].append(flow_slack - slack)
            print(f"hold_gap: {stage} {corner}: {len(flow)} flow endpoints, "
                  f"{unmatched} sign-off endpoints without a match")
            for kind in CLASSES:
                values = gaps[kind]
                if not values:
                    fail(f"{stage} {corner}: no matched endpoint of class {kind}")
                summary.append({
                    "stage": stage, "corner": corner, "class": kind,
                    "endpoints": counts[kind], "matched": len(values),
                    "gap_max": max(values), "gap_p99": percentile(values, 0.99),
                    "gap_median": statistics.median(values),
                    "near": len(near[kind]), "near_gap_max": max(near[kind]) if near[kind] else float("nan"),
                    "signoff_worst": worst[kind],
                })

    # Print the table
    header = ["stage", "corner", "class", "endpoints", "matched", "gap_max", "gap_p99", "gap_median",
              "near", "near_gap_max", "signoff_worst"]
    print("\t".join(header))
    for line in summary:
        cells = []
        for key in header:
            value = line[key]
            cells.append(f"{value:.3f}" if isinstance(value, float) else str(value))
        print("\t".join(cells))


if __name__ == "__main__":
    main()
