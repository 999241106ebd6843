#!/usr/bin/env python3
"""Fan-in cone of lane registers"""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")


def read_liberty(paths):
    """Return pin directions and the set of sequential cells, by cell name."""
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in open(path):
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                directions[cell] = {}
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped):
                    sequential.add(cell)
                elif stripped.startswith("clock_gating_integrated_cell"):
                    sequential.add(cell)
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match and pin is not None:
                    directions[cell][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not directions:
        raise ValueError("no cell found in the Liberty files")
    return directions, sequential


def read_netlist(path):
    """Return the instances as {name: (master, {pin: net})}."""
    instances = {}
    current = None
    for number, line in enumerate(open(path), 1):
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                current = (match.group(2).lstrip("\\"), match.group(1), {})
            continue
        if line.strip() == ");":
            instances[current[0]] = (current[1], current[2])
            current = None
            continue
        match = CONNECTION.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line in {current[0]}: {line.strip()}")
        current[2][match.group(1)] = match.group(2).strip().lstrip("\\").strip()
    if current is not None:
        raise ValueError(f"{path}: instance {current[0]} is not closed")
    if not instances:
        raise ValueError(f"{path}: no instance found")
    return instances


def cone(instances, directions, sequential, endpoints, data_pins):
    """Collect the combinational cells behind the data pins of the endpoints."""
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise ValueError(f"{name}: master {master} is in no Liberty file")
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                driver[net] = name
    found = set()
    stack = []
    for name in endpoints:
        master, pins = instances[name]
        for pin in data_pins:
            if pin in pins:
                stack.append(pins[pin])
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        name = driver.get(net)
        if name is None or name in found:
            continue
        master, pins = instances[name]
        if master in sequential or master.startswith("RM_"):
            continue
        found.add(name)
        for pin, input_net in pins.items():
            if directions[master].get(pin) == "input":
                stack.append(input_net)
    return found


def scope_signature(instances, scope):
    """Cells under a scope with their masters and nets, nets outside it named alike."""
    prefix = re.compile(r"^" + re.escape(scope) + r"[./]")
    signature = set()
    for name, (master, pins) in instances.items():
        if not prefix.match(name):
            continue
        local = prefix.sub("", name)
        connections = tuple(sorted(
            (pin, prefix.sub("", net) if prefix.match(net) else "<outside>")
            for pin, net in pins.items()))
        signature.add((local, master, connections))
    return signature


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--registers", required=True, help="regular expression of the endpoint registers")
    parser.add_argument("--data-pins", default="D")
    parser.add_argument("--scope", action="append", default=[], help="instance path whose cells are compared between two netlists")
    args = parser.parse_args()

    try:
        print(f"lane_cone: reading {len(args.liberty)} Liberty files")
        directions, sequential = read_liberty(args.liberty)
        pattern = re.compile(args.registers)
        designs = []
        for path in args.netlist:
            print(f"lane_cone: reading {path}")
            instances = read_netlist(path)
            endpoints = sorted(name for name, (master, _) in instances.items()
                               if master in sequential and pattern.search(name))
            if not endpoints:
                raise ValueError(f"{path}: no register matches {args.registers}")
            found = cone(instances, directions, sequential, endpoints, args.data_pins.split(","))
            masters = Counter(instances[name][0] for name in found)
            inverters = sum(count for master, count in masters.items() if re.match(r"sg13g2_inv_", master))
            a21oi = sum(count for master, count in masters.items() if re.match(r"sg13g2_a21oi_", master))
            print(f"lane_cone: {path}: {len(endpoints)} registers, cone of {len(found)} cells, "
                  f"{inverters} inverters ({masters['sg13g2_inv_1']} inv_1), "
                  f"{a21oi} a21oi ({masters['sg13g2_a21oi_1']} a21oi_1)")
            designs.append((path, instances))
    except (OSError, ValueError) as error:
        print(f"lane_cone: FAIL, {error}")
        return 1

    # Compare the cells of each scope between the first two netlists
    failures = 0
    if args.scope and len(designs) != 2:
        print("lane_cone: FAIL, --scope needs exactly two netlists")
        return 1
    for scope in args.scope:
        first = scope_signature(designs[0][1], scope)
        second = scope_signature(designs[1][1], scope)
        if not first or not second:
            print(f"lane_cone: FAIL, no cell under {scope} in one of the netlists")
            failures += 1
            continue
        differ = len(first ^ second)
        same = "the same" if differ == 0 else "different"
        print(f"lane_cone: {scope}: {len(first)} and {len(second)} cells, {len(first & second)} alike, {same}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
