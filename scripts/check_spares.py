#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import math
import os
import re
import sys

from defread import KIT_LEFS, read_def, read_settings


def read_rows(path):
    rows = []
    for line in open(path):
        if line.startswith("ROW "):
            words = line.split()
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11]) if len(words) > 11 else 0))
        elif line.startswith("COMPONENTS"):
            break
    return rows


def read_cells(paths):
    cells = {}
    master = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                cells[master] = {"size": None, "pins": {}}
            elif master is None:
                continue
            elif words[:1] == ["SIZE"]:
                cells[master]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                cells[master]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[:1] == ["DIRECTION"] and pin:
                cells[master]["pins"][pin]["direction"] = words[1]
            elif words[:1] == ["USE"] and pin:
                cells[master]["pins"][pin]["use"] = words[1]
            elif words[:1] == ["END"] and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return cells


def fail(message):
    print(f"check_spares: FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--step", type=float, default=10.0)
    parser.add_argument("--used", help="netlist patch whose 'use' lines name the spares taken into use")
    args = parser.parse_args()

    # Read the inputs
    lefs = args.lef
    if not lefs:
        root = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(root, KIT_LEFS[0])]
    for path in [args.def_file, args.settings] + lefs + ([args.used] if args.used else []):
        if not os.path.isfile(path):
            fail(f"input: {path} is missing")
            return 1
    print(f"check_spares: reading {args.def_file}")
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    rows = read_rows(args.def_file)
    cells = read_cells(lefs)
    for key in ("spare_masters", "spare_tie_master", "tie_fanout", "cts_leaf_buffer"):
        if key not in settings:
            fail(f"input: {key} is not set in {args.settings}")
            return 1
    if "dbu" not in design or not rows or not design["components"] or not design["nets"]:
        fail(f"input: {args.def_file} has no units, rows, components or nets")
        return 1
    spare_masters = settings["spare_masters"] + [settings["cts_leaf_buffer"]]
    tie_master = settings["spare_tie_master"]
    tie_fanout = int(settings["tie_fanout"])
    for master in spare_masters + [tie_master]:
        if master not in cells or cells[master]["size"] is None:
            fail(f"input: {master} is not in the cell LEF")
            return 1
    dbu = design["dbu"]
    failures = 0

    # Read the spares that a patch took into use
    used = []
    if args.used:
        for line in open(args.used):
            words = line.split()
            if words[:1] == ["use"]:
                if len(words) != 2:
                    fail(f"input: unparsed line in {args.used}: {line.strip()}")
                    return 1
                used.append(words[1])
        for name in used:
            if name not in design["components"]:
                fail(f"used: {name} from {args.used} is not in {args.def_file}")
                failures += 1

    # Count the spares by kind
    spares = {master: [] for master in spare_masters}
    used_spares = []
    ties = []
    strays = []
    for name, component in design["components"].items():
        if not name.startswith("spare"):
            continue
        master = component["master"]
        if component["x"] is None:
            fail(f"placed: {name} is not placed")
            failures += 1
            continue
        width, height = cells[master]["size"] if master in cells else (0.0, 0.0)
        centre = (component["x"] / dbu + width / 2, component["y"] / dbu + height / 2)
        if master in spares and name in used:
            used_spares.append((name, master, centre))
        elif master in spares:
            spares[master].append((name, centre))
        elif master == tie_master:
            ties.append(name)
        else:
            strays.append(name)
    for master in spare_masters:
        taken = sum(1 for _, kind, _ in used_spares if kind == master)
        print(f"check_spares: {master:18s} {len(spares[master])} left, {taken} used")
    print(f"check_spares: {tie_master:18s} {len(ties)}")
    for name in strays:
        fail(f"kind: {name} is of no spare kind ({design['components'][name]['master']})")
        failures += 1

    # Find each pin's net
    pin_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    # Only the islands' own ties count, since the logic's ties are split at stitching.
    tie_names = set(ties)
    net_driver = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance in tie_names:
                net_driver[net] = instance

    # Check the inputs and outputs of every spare
    for master, placed in spares.items():
        for name, _ in placed:
            for pin, info in cells[master]["pins"].items():
                if info["use"] != "SIGNAL":
                    continue
                net = pin_net.get((name, pin))
                if info["direction"] == "INPUT" and (net is None or net not in net_driver):
                    fail(f"tie: {name}/{pin} is on {net or 'no net'}, which no {tie_master} drives")
                    failures += 1
                elif info["direction"] == "OUTPUT" and net is not None:
                    fail(f"output: {name}/{pin} drives {net}")
                    failures += 1

    # Check that each used spare drives something, and give its reach
    # The reach is the farthest pin that it joins, signal nets only.
    for name, master, (cx, cy) in used_spares:
        driven = [net for (instance, pin), net in pin_net.items()
                  if instance == name and cells[master]["pins"].get(pin, {}).get("direction") == "OUTPUT"]
        if not driven:
            fail(f"used: {name} drives nothing")
            failures += 1
            continue
        farthest = (0.0, None)
        for (instance, pin), net in pin_net.items():
            if instance != name or net in net_driver:
                continue
            for other, other_pin in design["nets"][net]:
                component = design["components"].get(other)
                if other == name or component is None or component["x"] is None:
                    continue
                size = cells.get(component["master"], {}).get("size") or (0.0, 0.0)
                distance = abs(component["x"] / dbu + size[0] / 2 - cx) + abs(component["y"] / dbu + size[1] / 2 - cy)
                if distance > farthest[0]:
                    farthest = (distance, f"{other}/{other_pin}")
        print(f"check_spares: used {name} ({master}) at ({cx:.2f}, {cy:.2f}), "
              f"farthest pin joined {farthest[0]:.1f} um ({farthest[1]})")

    # Check the tie fanout
    for net, driver in net_driver.items():
        loads = len(design["nets"][net]) - 1
        if loads > tie_fanout:
            fail(f"fanout: {net} from {driver} has {loads} loads, over {tie_fanout}")
            failures += 1

    # Sample every row at its middle on a fine grid
    origin_x = min(row[0] for row in rows) / dbu
    site = cells[tie_master]["size"]
    sample_rows = []
    for row_x, row_y, count, step in rows:
        x0 = row_x / dbu
        x1 = x0 + count * (step / dbu if step else site[0])
        first = origin_x + args.step / 2 + math.ceil((x0 - origin_x - args.step / 2) / args.step) * args.step
        xs = []
        while first <= x1:
            xs.append(first)
            first += args.step
        if xs:
            sample_rows.append((row_y / dbu + site[1] / 2, xs))
    sample_count = sum(len(xs) for _, xs in sample_rows)
    print(f"check_spares: {sample_count} sample points in {len(sample_rows)} rows, {args.step:g} um apart")

    # Find the farthest sample from each kind
    # Along a row, the distance to a cell is |x - cx| + |y - cy|, so a sweep
    # from each side keeps the nearest cell without testing every pair.
    for master, placed in spares.items():
        if not placed:
            fail(f"reach: no {master} spare")
            failures += 1
            continue
        by_x = sorted(placed, key=lambda item: item[1][0])
        worst = (-1.0, None, None)
        beyond = []
        for y, xs in sample_rows:
            nearest = [(float("inf"), None)] * len(xs)
            best = (float("inf"), None)
            k = 0
            for index, x in enumerate(xs):
                while k < len(by_x) and by_x[k][1][0] <= x:
                    name, (cx, cy) = by_x[k]
                    if abs(cy - y) - cx < best[0]:
                        best = (abs(cy - y) - cx, name)
                    k += 1
                nearest[index] = (x + best[0], best[1])
            best = (float("inf"), None)
            k = len(by_x) - 1
            for index in range(len(xs) - 1, -1, -1):
                x = xs[index]
                while k >= 0 and by_x[k][1][0] > x:
                    name, (cx, cy) = by_x[k]
                    if abs(cy - y) + cx < best[0]:
                        best = (abs(cy - y) + cx, name)
                    k -= 1
                if best[0] - x < nearest[index][0]:
                    nearest[index] = (best[0] - x, best[1])
            for x, (distance, name) in zip(xs, nearest):
                if distance > worst[0]:
                    worst = (distance, (x, y), name)
                if distance > args.reach:
                    beyond.append((x, y))
        ok = worst[0] <= args.reach
        point = f"({worst[1][0]:.2f}, {worst[1][1]:.2f})"
        message = f"reach: {master} {worst[0]:.1f} um at {point}, nearest {worst[2]}"
        if ok:
            print(f"check_spares: PASS {message}")
        else:
            box = (min(x for x, y in beyond), min(y for x, y in beyond),
                   max(x for x, y in beyond), max(y for x, y in beyond))
            fail(message + f", over {args.reach:g}; {len(beyond)} of {sample_count} samples over it, "
                 f"within x {box[0]:.0f} to {box[2]:.0f} and y {box[1]:.0f} to {box[3]:.0f}")
            failures += 1

    print(f"check_spares: {sum(len(placed) for placed in spares.values())} spares left, "
          f"{len(used_spares)} used, {len(ties)} ties, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
