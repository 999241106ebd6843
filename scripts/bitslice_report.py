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
    parser.add_argument("--limit", type=float, default=2.0)
    args = parser.parse_args()

    print(f"bitslice: reading {args.def_file}")
    design = read_def(args.def_file)
    dbu = design["dbu"]
    rows = [line.rstrip("\n").split("\t") for line in open(args.sites)][1:]
    if not rows:
        print("bitslice: FAIL, the site table is empty")
        return 1

    worst = {}
    failures = 0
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
