#!/usr/bin/env python3
"""Bit-slice distance report"""

import argparse
import math
import sys

from defread import read_def, unescape


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--limit", type=float, default=2.0)
    args = parser.parse_args()

    print(f"bitslice: reading {args.def_file}")
    design = read_def(args.def_file)
    dbu = design["dbu"]
    rows = [line.rstrip("\n").split("\t") for line in open(args.sites)][1:]
    if not rows:
        print("bitslice: FAIL, the site table is empty")
        return 1

    # Count every lane register, and those left to the placer
    failures = 0
    print(f"bitslice: reading {args.registers}")
    registers = [line.rstrip("\n").split("\t") for line in open(args.registers)][1:]
    if not registers or any(len(row) != 4 or row[3] not in ("script", "placer") for row in registers):
        print("bitslice: FAIL, the register table is empty or has an unparsed line")
        return 1
    by_script = {row[0] for row in registers if row[3] == "script"}
    sited = {row[0] for row in rows}
    for name in sorted(sited - by_script):
        print(f"bitslice: FAIL {name} has a site but is not a lane register placed by the script")
        failures += 1
    for name in sorted(by_script - sited):
        print(f"bitslice: FAIL {name} is placed by the script but has no site")
        failures += 1
    left = {}
    for name, lane, group, placed_by in registers:
        if placed_by == "placer":
            left[(lane, group)] = left.get((lane, group), 0) + 1
    for (lane, group), count in sorted(left.items()):
        print(f"bitslice: FAIL lane {lane} {group}: {count} registers left to the placer")
        failures += 1
    print(f"bitslice: {len(by_script)} of {len(registers)} lane registers placed by the script")

    worst = {}
    for name, lane, x, y in rows:
        component = design["components"].get(unescape(name))
        if component is None or component["x"] is None:
            print(f"bitslice: FAIL {name} is missing or unplaced")
            failures += 1
            continue
        distance = math.hypot(component["x"] / dbu - float(x), component["y"] / dbu - float(y))
        worst[lane] = max(worst.get(lane, 0.0), distance)
        if distance > args.limit:
            print(f"bitslice: FAIL {name} is {distance:.2f} um from its site")
            failures += 1

    print("lane  registers  worst distance (um)")
    for lane in sorted(worst, key=int):
        count = sum(1 for row in rows if row[1] == lane)
        print(f"{lane:>4}  {count:>9}  {worst[lane]:.3f}")
    print(f"bitslice: {len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
