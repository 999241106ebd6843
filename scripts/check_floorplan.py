#!/usr/bin/env python3
"""Floorplan and scan checks of the placed design"""

import argparse
import re
import sys
import tomllib

from defread import read_def, read_settings, read_sizes

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NORTH_PORTS = r"^(apb_|bist_|scan_|test_mode|clk_core|rst_core_n|pclk|presetn)"


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, ok, detail):
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def boxes(design, sizes, settings):
    dbu = design["dbu"]
    result = {}
    for name, component in design["components"].items():
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if component["x"] is None:
            continue
        x = component["x"] / dbu
        y = component["y"] / dbu
        result[name] = (x, y, x + width, y + height)
    return result


def die_area_limit(path):
    """The specification's die area in um2, or None if the limits file cannot give it"""
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError):
        return None
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2" and "max" in goal:
            return float(goal["max"])
    return None


def bit_of(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (None, None)


def trace_chain(design, index):
    """Follow scan_in[index] through buffers, delay cells, inverters, SCD pins and lockup latches to a scan output"""
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    master = lambda instance: design["components"].get(instance, {}).get("master", "")
    net = net_of.get(("PIN", f"scan_in[{index}]"))
    flops = []
    inverted = 0
    visited = set()
    while net is not None and net not in visited:
        reach = [(net, 0)]
        following = None
        while reach and following is None:
            current, parity = reach.pop()
            visited.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN" and pin == f"scan_out[{index}]":
                    return flops, True, inverted + parity
                if pin == "SCD" or (pin == "D" and master(instance).startswith("sg13g2_dll")):
                    following = instance
                    inverted += parity
                    if pin == "SCD":
                        flops.append(instance)
                    break
                if pin != "A":
                    continue
                if master(instance).startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    passed = (net_of.get((instance, "X")), parity)
                elif master(instance).startswith("sg13g2_inv"):
                    passed = (net_of.get((instance, "Y")), 1 - parity)
                else:
                    continue
                if passed[0] is not None and passed[0] not in visited:
                    reach.append(passed)
        if following is None:
            return flops, False, inverted
        net = net_of.get((following, "Q"))
    return flops, False, inverted


def clock_source(design, instance, pin):
    """Follow a clock pin back through buffers and inverters to a port, or to the first other cell"""
    net_of = {}
    driver_of = {}
    for net, pins in design["nets"].items():
        for owner, name in pins:
            net_of[(owner, name)] = net
            if owner != "PIN" and name in ("X", "Y", "Q", "GCLK"):
                driver_of[net] = (owner, name)
            elif owner == "PIN":
                driver_of.setdefault(net, (owner, name))
    master = lambda owner: design["components"].get(owner, {}).get("master", "")
    net = net_of.get((instance, pin))
    for _ in range(64):
        if net not in driver_of:
            return None
        owner, name = driver_of[net]
        if owner == "PIN":
            return name
        if not master(owner).startswith(("sg13g2_buf", "sg13g2_inv")):
            return master(owner)
        net = net_of.get((owner, "A"))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="largest difference between clk_core chain lengths")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    sizes = read_sizes()
    dbu = design["dbu"]
    checker = Checker()
    placed = boxes(design, sizes, settings)

    # Utilization and aspect
    die = [value / dbu for value in design["die"]]
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    stations = [n for n, c in design["components"].items() if c["master"] == settings["station_master"]]
    roads = [n for n, c in design["components"].items() if c["master"] == settings["road_master"]]
    macros = stations + roads
    area = 0.0
    for name, component in design["components"].items():
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            area += width * height
    utilization = area / (core_width * core_height)
    target = float(settings["core_utilization"])
    checker.check("utilization", target - 0.02 <= utilization <= target + 0.05,
                  f"{100 * utilization:.1f}% against {100 * target:.0f}% (+5% for repair and clock tree)")
    aspect = max(core_width / core_height, core_height / core_width)
    checker.check("aspect", aspect <= float(settings["aspect_limit"]),
                  f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")

    # Slot width and die area
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    slot_width = float(settings["slot_width"])
    checker.check("slot width", die_width <= slot_width + 0.001,
                  f"die {die_width:.2f} um wide, slot {slot_width:.2f} um")
    limit = die_area_limit(settings["limits_file"])
    if limit is None:
        checker.check("die area", False, f"no die_area_um2 limit could be read from {settings['limits_file']}")
    else:
        checker.check("die area", die_width * die_height <= limit,
                      f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2, limit {limit:.0f} um2")

    # Macros and their orientation
    checker.check("macro count", len(stations) == 4 and len(roads) == 1,
                  f"{len(stations)} station memories, {len(roads)} road tables")
    column = sorted(stations, key=lambda name: -placed[name][1])
    orients = [design["components"][name]["orient"] for name in column]
    checker.check("station orientation", orients == ["N", "FS", "N", "FS"],
                  f"north to south {' '.join(orients)}, expected N FS N FS")
    legal = all(design["components"][n]["status"] in ("FIXED", "FIRM") for n in macros)
    inside = all(core[0] - 0.01 <= placed[n][0] and placed[n][2] <= core[2] + 0.01
                 and core[1] - 0.01 <= placed[n][1] and placed[n][3] <= core[3] + 0.01 for n in macros)
    grid = all(design["components"][n]["x"] % round(float(settings["x_pitch"]) * dbu) == 0 for n in macros)
    checker.check("macros fixed, inside the core, on the track grid", legal and inside and grid,
                  f"fixed {legal}, inside {inside}, on grid {grid}")
    row_height = float(settings["row_height"])
    if roads:
        road = placed[roads[0]]
        orient = design["components"][roads[0]]["orient"]
        west_gap = road[0] - core[0]
        top_gap = core[3] - road[3]
        checker.check("road table", orient == "N" and abs(west_gap) < 0.01 and -0.01 < top_gap < row_height,
                      f"orientation {orient}, west edge {west_gap:.2f} um and top {top_gap:.2f} um inside the core's north-west corner")
    channels = []
    if len(column) == 4:
        channels = [(placed[column[1]][3], placed[column[0]][1]), (placed[column[3]][3], placed[column[2]][1])]
        width = [high - low for low, high in channels]
        wanted = float(settings["pin_channel"])
        checker.check("pin channels", all(abs(value - wanted) < row_height for value in width),
                      f"channel A {width[0]:.1f} um, channel B {width[1]:.1f} um, planned {wanted:.0f} um")
    if roads and column:
        channel = placed[roads[0]][1] - placed[column[0]][3]
        wanted = float(settings["road_channel"])
        checker.check("road channel", abs(channel - wanted) < row_height,
                      f"channel C {channel:.1f} um between the road table and {column[0]}, planned {wanted:.0f} um")

    # Macro clocks from the free-running clk_core tree
    wrong_clock = []
    for name in macros:
        for pin in ("A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"):
            if name in stations or pin.startswith("A_"):
                source = clock_source(design, name, pin)
                if source != "clk_core":
                    wrong_clock.append(f"{name}/{pin} from {source}")
    checker.check("macro clocks", not wrong_clock,
                  f"{len(wrong_clock)} macro clock pins not reached from clk_core through buffers alone"
                  + (f", first {wrong_clock[0]}" if wrong_clock else ""))

    # Keep-outs around the macros
    halo = float(settings["macro_halo"]) - 0.01
    intruders = []
    for name, box in placed.items():
        if name in macros:
            continue
        for macro in macros:
            keep = placed[macro]
            if box[0] < keep[2] + halo and box[2] > keep[0] - halo and box[1] < keep[3] + halo and box[3] > keep[1] - halo:
                intruders.append(name)
                break
    checker.check("keep-outs", not intruders,
                  f"{len(intruders)} cells within {halo + 0.01:.1f} um of a macro" + (f", first {intruders[0]}" if intruders else ""))

    # Pin sides and layers
    wrong_side = []
    wrong_layer = []
    for port, pin in design["pins"].items():
        if port in ("VDD", "VSS"):
            continue
        x = pin["x"] / dbu
        y = pin["y"] / dbu
        if re.match(r"^hit[0-3]_", port):
            link = int(port[3])
            low, high = channels[link // 2] if channels else (0.0, die[3])
            ok = x < margin_x and low <= y <= high
        elif re.match(r"^(cand_|res_)", port):
            ok = x > die[2] - margin_x
        elif re.match(NORTH_PORTS, port):
            ok = y > die[3] - margin_y
        else:
            ok = False
        if not ok:
            wrong_side.append(port)
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong_layer.append(port)
    checker.check("pin sides", not wrong_side,
                  f"{len(design['pins'])} pins, {len(wrong_side)} on the wrong side" + (f", first {wrong_side[0]}" if wrong_side else ""))
    checker.check("pin layers", not wrong_layer,
                  f"{len(wrong_layer)} signal pins off Metal1 to Metal5" + (f", first {wrong_layer[0]}" if wrong_layer else ""))

    # Pins clear of the macros and their halos
    # A north pin over a macro would need a vertical route across it, and a
    # west pin beside a macro at the west edge a route around it.
    halo = float(settings["macro_halo"])
    signal_pins = {port: pin for port, pin in design["pins"].items() if port not in ("VDD", "VSS") and "box" in pin}
    edge_of = {}
    for port, pin in signal_pins.items():
        x0, y0, x1, y1 = (value / dbu for value in pin["box"])
        if x0 < die[0] + margin_x:
            edge_of[port] = "west"
        elif x1 > die[2] - margin_x:
            edge_of[port] = "east"
        elif y1 > die[3] - margin_y:
            edge_of[port] = "north"
        else:
            edge_of[port] = "south"
    over_macro = []
    beside_macro = []
    for port, pin in signal_pins.items():
        x0, y0, x1, y1 = (value / dbu for value in pin["box"])
        for macro in macros:
            keep = placed[macro]
            if edge_of[port] == "north" and x0 < keep[2] + halo and x1 > keep[0] - halo:
                over_macro.append(f"{port} over {macro}")
                break
            if edge_of[port] == "west" and keep[0] - halo <= core[0] and y0 < keep[3] + halo and y1 > keep[1] - halo:
                beside_macro.append(f"{port} beside {macro}")
                break
    checker.check("north pins clear of macros", not over_macro,
                  f"{len(over_macro)} north pins over a macro or its {halo:.0f} um halo" + (f", first {over_macro[0]}" if over_macro else ""))
    checker.check("west pins clear of macros", not beside_macro,
                  f"{len(beside_macro)} west pins beside a macro or its {halo:.0f} um halo" + (f", first {beside_macro[0]}" if beside_macro else ""))

    # Bus bits in order along their edge
    # Bits rise west to east on the north edge and south to north on the others.
    buses = {}
    for port, pin in signal_pins.items():
        base, bit = bit_of(port)
        if base is not None:
            buses.setdefault(base, []).append((bit, pin["x"] if edge_of[port] in ("north", "south") else pin["y"]))
    out_of_order = []
    for base, bits in sorted(buses.items()):
        places = [place for _bit, place in sorted(bits)]
        if any(later <= earlier for earlier, later in zip(places, places[1:])):
            out_of_order.append(base)
    checker.check("bus order", not out_of_order,
                  f"{len(buses)} buses, {len(out_of_order)} out of bit order along their edge"
                  + (f", first {out_of_order[0]}" if out_of_order else ""))

    # Routing layers of the flow
    flow_layers = settings.get("signal_layers", []) + settings.get("pin_layers_horizontal", []) + settings.get("pin_layers_vertical", [])
    checker.check("routing layers", bool(flow_layers) and all(layer in SIGNAL_LAYERS for layer in flow_layers),
                  f"signal and pin layers {' '.join(sorted(set(flow_layers)))}")

    # Scan chains
    scan_masters = set(settings["scan_twins"][1::2])
    plain_masters = set(settings["scan_twins"][0::2])
    plain = [n for n, c in design["components"].items() if c["master"] in plain_masters]
    checker.check("scan flops", not plain, f"{len(plain)} flops without scan")
    lengths = []
    on_chain = set()
    complete = True
    chain_count = int(settings["core_chain_count"]) + 1
    inversions = 0
    for index in range(chain_count):
        flops, reached, inverted = trace_chain(design, index)
        complete = complete and reached
        inversions += inverted
        lengths.append(len(flops))
        on_chain.update(flops)
    # Spare flops stay off the chains until a change uses them
    # A spare flop is in use once its clock pin leaves the island's tie net.
    clock_net = {instance: net for net, pins in design["nets"].items()
                 for instance, pin in pins if pin == "CLK"}
    scan_flops = [n for n, c in design["components"].items()
                  if c["master"] in scan_masters
                  and not (n.startswith("spare_") and re.match(r"spare_.*_low", clock_net.get(n, "spare_low")))]
    core_lengths = lengths[:int(settings["core_chain_count"])]
    balanced = bool(core_lengths) and max(core_lengths) - min(core_lengths) <= args.chain_spread
    checker.check("scan chains", complete and balanced and len(on_chain) == len(scan_flops),
                  f"lengths {lengths}, {len(on_chain)} of {len(scan_flops)} scan flops on chains, "
                  f"all reach scan_out {complete}, clk_core chains within {args.chain_spread} flops {balanced}, {inversions} inverting hops")

    print(f"check_floorplan: {checker.passes} passed, {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
