#!/usr/bin/env python3
"""Release 3.0 pin plan"""

import argparse
import math
import re
import sys

from defread import read_def, read_settings, read_sizes


def fail(message):
    sys.exit(f"pin-plan: {message}")


def bit_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


class Ports:
    def __init__(self, pins):
        self.left = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def take(self, pattern):
        names = sorted((name for name in self.left if re.match(pattern, name)), key=bit_order)
        if not names:
            fail(f"no port matches {pattern}")
        self.left.difference_update(names)
        return names


def edge_tracks(design, layers, axis):
    tracks = {design["tracks"].get((layer, axis)) for layer in layers}
    if None in tracks or len(tracks) != 1:
        fail(f"layers {' '.join(layers)} have no common {axis} tracks in the DEF")
    return tracks.pop()


def slots(tracks, low, high, step):
    """Track coordinates from low to high, every step tracks"""
    origin, count, pitch = tracks
    first = max(0, math.ceil((low - origin) / pitch))
    last = min(count - 1, math.floor((high - origin) / pitch))
    return [origin + index * pitch for index in range(first, last + 1, step)]


def spread(groups, places):
    """Lay groups out in order, ends flush, with the spare places shared out as gaps between them"""
    total = sum(len(group) for group in groups)
    free = len(places) - total
    if free < 0:
        fail(f"{total} pins for {len(places)} places")
    gaps = len(groups) - 1
    result = []
    index = 0
    for number, group in enumerate(groups):
        for name in group:
            result.append((name, places[index]))
            index += 1
        if number < gaps:
            index += free // gaps + (1 if number < free % gaps else 0)
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of the release 3.0 floorplan from a DEF with the macros placed.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    sizes = read_sizes()
    dbu = design["dbu"]
    um = lambda value: round(float(value) * dbu)
    die = design["die"]
    core_x = die[0] + um(settings["core_margin_x"])
    core_y = die[1] + um(settings["core_margin_y"])
    halo = um(settings["macro_halo"])

    # Find the macros by master
    macros = {}
    for name, component in design["components"].items():
        if component["master"] in (settings["station_master"], settings["road_master"]):
            if component["x"] is None:
                fail(f"macro {name} is not placed")
            width, height = (um(size) for size in sizes[component["master"]])
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    stations = sorted((name for name in macros if design["components"][name]["master"] == settings["station_master"]),
                      key=lambda name: -macros[name][1])
    if len(stations) != 4 or len(macros) != 5:
        fail(f"found {len(stations)} station memories and {len(macros) - len(stations)} road tables")
    print("pin-plan: stations north to south " + " ".join(stations))

    ports = Ports(design["pins"])
    placed = []
    segments = []

    # Record one edge segment and its pins
    def add_segment(label, axis_origin, low, high, places, pins, layers, box):
        segments.append((label, (low - axis_origin) / dbu, (high - axis_origin) / dbu,
                         (places[1] - places[0]) / dbu if len(places) > 1 else 0.0, len(places), len(pins)))
        for number, (name, position) in enumerate(pins):
            placed.append((name, layers[number % 2], box(position)))

    width = um(settings["pin_width"])
    depth = um(settings["pin_depth"])
    vertical = settings["pin_layers_vertical"]
    horizontal = settings["pin_layers_horizontal"]
    x_tracks = edge_tracks(design, vertical, "X")
    y_tracks = edge_tracks(design, horizontal, "Y")
    west_box = lambda y: (die[0], y - width // 2, die[0] + depth, y + width // 2)
    east_box = lambda y: (die[2] - depth, y - width // 2, die[2], y + width // 2)
    north_box = lambda x: (x - width // 2, die[3] - depth, x + width // 2, die[3])

    # Hit links in the channels, each beside its station
    # A link's pins face its own station's pins, so the link of the lower
    # station comes first going north.
    link_of = {}
    for name in stations:
        match = re.search(r"gen_station\[(\d+)\]", name)
        if not match:
            fail(f"station {name} has no index in its name")
        link_of[name] = int(match.group(1))
    west_step = int(settings["pin_step_west"])
    inset = um(settings["pin_channel_inset"])
    for label, upper, lower in (("west, channel A", stations[0], stations[1]), ("west, channel B", stations[2], stations[3])):
        low = macros[lower][3] + halo + inset
        high = macros[upper][1] - halo - inset
        places = slots(y_tracks, low, high, west_step)
        groups = []
        for station in (lower, upper):
            link = link_of[station]
            groups.append(ports.take(rf"^hit{link}_valid$") + ports.take(rf"^hit{link}_data\["))
        add_segment(label, core_y, low, high, places, spread(groups, places), horizontal, west_box)

    # Candidates and results at the middle of the east edge
    east_step = int(settings["pin_step_east"])
    low = core_y
    high = die[3] - um(settings["core_margin_y"])
    places = slots(y_tracks, low, high, east_step)
    groups = [ports.take(r"^cand_valid$") + ports.take(r"^cand_data\[") + ports.take(r"^cand_ready$"),
              ports.take(r"^res_valid$") + ports.take(r"^res_data\[")]
    gap = math.ceil(um(settings["pin_group_gap"]) / (places[1] - places[0]))
    needed = sum(len(group) for group in groups) + gap
    start = (len(places) - needed) // 2
    add_segment("east", core_y, low, high, places, spread(groups, places[start:start + needed]), horizontal, east_box)

    # North edge east of the macro column, BIST at the west end
    north_step = int(settings["pin_step_north"])
    low = max(box[2] for box in macros.values()) + halo + um(settings["pin_macro_clearance"])
    high = die[2] - um(settings["pin_corner_clearance"])
    places = slots(x_tracks, low, high, north_step)
    groups = [
        ports.take(r"^bist_en$") + ports.take(r"^bist_st_"),
        ports.take(r"^bist_rt_"),
        ports.take(r"^apb_") + ports.take(r"^pclk$") + ports.take(r"^presetn$"),
        ports.take(r"^scan_en$") + ports.take(r"^test_mode$") + ports.take(r"^scan_in\[") + ports.take(r"^scan_out\["),
        ports.take(r"^clk_core$") + ports.take(r"^rst_core_n$"),
    ]
    north = spread(groups, places)
    add_segment("north", core_x, low, high, places, north, vertical, north_box)
    for group in groups:
        where = dict(north)
        print(f"pin-plan: north group {group[0]} to {group[-1]}: {len(group)} pins, "
              f"core x {(where[group[0]] - core_x) / dbu:.2f} to {(where[group[-1]] - core_x) / dbu:.2f} um")

    if ports.left:
        fail(f"{len(ports.left)} ports have no place in the plan, first {sorted(ports.left)[0]}")

    # Print the slots of every edge segment
    print(f"pin-plan: {'segment':<16} {'from (um)':>10} {'to (um)':>10} {'step (um)':>10} {'slots':>6} {'pins':>5} {'used':>5}")
    for label, start, end, step, count, pins in segments:
        print(f"pin-plan: {label:<16} {start:>10.2f} {end:>10.2f} {step:>10.2f} {count:>6} {pins:>5} {100 * pins / count:>4.0f}%")

    # Write the table, edge by edge
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/pin_plan.py from the macro placement (make pin-table); do not edit\n")
        out.write("# name\tdirection\tlayer\txmin\tymin\txmax\tymax (DEF units)\n")
        for name, layer, box in placed:
            out.write("\t".join([name, design["pins"][name]["direction"], layer] + [str(value) for value in box]) + "\n")
    print(f"pin-plan: {len(placed)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
