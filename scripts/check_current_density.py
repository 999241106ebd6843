#!/usr/bin/env python3
"""Supply grid current density check"""

import argparse
import csv
import math
import os
import re
import sys

TOLERANCE = 0.0015
VIA_REACH = 5.0
BIN_SIZE = 10.0
CSV_COLUMNS = [
    "Node0 Layer", "Node0 X location", "Node0 Y location",
    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current",
]
PIN_GROUP = "cell and macro pins"
LOOSE_VIA_GROUP = "vias outside the DEF grid"


class CheckError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def number(token, where):
    try:
        value = float(token)
    except ValueError:
        raise CheckError(f"{where}: '{token}' is not a number")
    if not math.isfinite(value):
        raise CheckError(f"{where}: '{token}' is not a finite number")
    return value


def numbers_until_semicolon(tokens, position, where):
    values = []
    while position < len(tokens) and tokens[position] != ";":
        values.append(number(tokens[position], where))
        position += 1
    if position == len(tokens):
        raise CheckError(f"{where}: statement has no closing ';'")
    return values, position + 1


def parse_current_rule(tokens, position, where):
    """Read DCCURRENTDENSITY AVERAGE as one value or as a table over wire width"""
    if tokens[position:position + 1] != ["AVERAGE"]:
        raise CheckError(f"{where}: DCCURRENTDENSITY without AVERAGE is not understood")
    position += 1
    if tokens[position] == "WIDTH":
        widths, position = numbers_until_semicolon(tokens, position + 1, where)
        if tokens[position] != "TABLEENTRIES":
            raise CheckError(f"{where}: WIDTH table without TABLEENTRIES")
        values, position = numbers_until_semicolon(tokens, position + 1, where)
        if len(widths) != len(values) or not widths:
            raise CheckError(f"{where}: WIDTH and TABLEENTRIES differ in length")
        return {"widths": widths, "values": values}, position
    if tokens[position] in ("CUTAREA", "FREQUENCY"):
        raise CheckError(f"{where}: DCCURRENTDENSITY {tokens[position]} tables are not understood")
    values, position = numbers_until_semicolon(tokens, position, where)
    if len(values) != 1:
        raise CheckError(f"{where}: DCCURRENTDENSITY AVERAGE needs one value")
    return {"widths": [0.0], "values": values}, position


def read_lef(path):
    if not os.path.isfile(path):
        raise CheckError(f"technology LEF {path} not found")
    text = open(path).read()
    layers = {}
    order = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name = match.group(1)
        tokens = tokens_of(match.group(2))
        layer = {"type": None, "width": None, "rule": None}
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word == "TYPE":
                layer["type"] = tokens[position + 1]
            elif word == "WIDTH" and layer["width"] is None:
                layer["width"] = number(tokens[position + 1], f"LEF layer {name}")
            elif word == "DCCURRENTDENSITY":
                if layer["rule"] is not None:
                    raise CheckError(f"LEF layer {name}: more than one DCCURRENTDENSITY")
                layer["rule"], position = parse_current_rule(tokens, position + 1, f"LEF layer {name}")
                continue
            position += 1
        if layer["type"] == "CUT" and layer["rule"] and len(layer["rule"]["widths"]) > 1:
            raise CheckError(f"LEF layer {name}: a WIDTH table on a cut layer is not understood")
        layers[name] = layer
        if layer["type"] in ("ROUTING", "CUT"):
            order.append(name)

    # Read the fixed vias
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        vias[match.group(1)] = lef_via(match.group(1), match.group(2), layers)
    return layers, order, vias


def lef_via(name, body, layers):
    rects = {}
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            x0, y0, x1, y1 = (number(word, f"LEF via {name}") for word in words[1:5])
            rects.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return via_from_rects(name, rects, layers)


def via_from_rects(name, rects, layers):
    cut_layers = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
    metal_layers = [layer for layer in rects if layer not in cut_layers]
    if len(cut_layers) != 1 or len(metal_layers) != 2:
        raise CheckError(f"via {name}: needs one cut layer and two metal layers")
    cut = cut_layers[0]
    return {
        "cut": cut,
        "cuts": len(rects[cut]),
        "rows": None,
        "columns": None,
        "pads": {layer: bounding_box(rects[layer]) for layer in metal_layers},
    }


def bounding_box(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))


def def_statements(path, section):
    """Yield the statements of one DEF section, each joined onto one line"""
    inside = False
    buffer = []
    for line in open(path):
        stripped = line.strip()
        if not inside:
            if re.match(rf"^{section}\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped.startswith(f"END {section}"):
            return
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if not inside:
        raise CheckError(f"{path}: no {section} section")
    raise CheckError(f"{path}: {section} section has no END")


def def_units(path):
    for line in open(path):
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            return int(match.group(1))
        if line.startswith("COMPONENTS"):
            break
    raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")


def def_via(text, dbu, layers):
    words = text.replace(";", " ").split()
    name = words[1]
    where = f"DEF via {name}"
    fields = {}
    rects = {}
    position = 2
    while position < len(words):
        if words[position] != "+":
            raise CheckError(f"{where}: unexpected '{words[position]}'")
        key = words[position + 1]
        position += 2
        if key == "RECT":
            layer = words[position]
            values = [number(w, where) / dbu for w in words[position + 1:position + 9] if w not in ("(", ")")]
            rects.setdefault(layer, []).append((min(values[0], values[2]), min(values[1], values[3]),
                                                max(values[0], values[2]), max(values[1], values[3])))
            position += 9
            continue
        if key == "POLYGON" or key == "PATTERN":
            raise CheckError(f"{where}: + {key} is not understood")
        end = position
        while end < len(words) and words[end] != "+":
            end += 1
        fields[key] = words[position:end]
        position = end
    if rects:
        return via_from_rects(name, rects, layers)

    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in fields:
            raise CheckError(f"{where}: no + {key}")
    cut_width, cut_height = (number(w, where) / dbu for w in fields["CUTSIZE"])
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = (number(w, where) / dbu for w in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (number(w, where) / dbu for w in fields["ENCLOSURE"])
    rows, columns = (int(w) for w in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (number(w, where) / dbu for w in fields.get("ORIGIN", ["0", "0"]))
    if "OFFSET" in fields:
        raise CheckError(f"{where}: + OFFSET is not understood")
    array_width = columns * cut_width + (columns - 1) * space_x
    array_height = rows * cut_height + (rows - 1) * space_y
    left = origin_x - array_width / 2
    lower = origin_y - array_height / 2
    return {
        "cut": cut,
        "cuts": rows * columns,
        "rows": rows,
        "columns": columns,
        "pads": {
            bottom: (left - bottom_x, lower - bottom_y, left + array_width + bottom_x, lower + array_height + bottom_y),
            top: (left - top_x, lower - top_y, left + array_width + top_x, lower + array_height + top_y),
        },
    }


def wire_group(layer, shape, width):
    kinds = {"FOLLOWPIN": "rails", "STRIPE": "straps", "DRCFILL": "via stack fill"}
    return f"{kinds.get(shape, shape.lower())} {width:g} um"


def via_group(via):
    pads = list(via["pads"].values())
    width = max(pad[2] - pad[0] for pad in pads)
    height = max(pad[3] - pad[1] for pad in pads)
    array = f"{via['rows']}x{via['columns']}" if via["rows"] else f"{via['cuts']} cuts"
    return f"{array} array, {width:.2f} x {height:.2f} um"


def read_grid(path, nets, layers, lef_vias):
    """Collect the wires and via arrays of each supply net in the DEF"""
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    dbu = def_units(path)
    # Read the generated via arrays
    vias = dict(lef_vias)
    for text in def_statements(path, "VIAS"):
        if text.startswith("-"):
            via = def_via(text, dbu, layers)
            vias[text.split()[1]] = via
    # Read the wires and vias of each supply net
    grid = {net: {"wires": [], "arrays": []} for net in nets}
    for text in def_statements(path, "SPECIALNETS"):
        words = text.replace(";", " ").split()
        if words[:1] != ["-"] or words[1] not in grid:
            continue
        read_special_net(words, grid[words[1]], vias, dbu, layers)
    for net in nets:
        if not grid[net]["wires"]:
            raise CheckError(f"DEF {path}: special net {net} has no wires")
    return grid


def read_special_net(words, grid, vias, dbu, layers):
    net = words[1]
    where = f"DEF special net {net}"
    layer = None
    width = 0.0
    shape = "STRIPE"
    point = None
    position = 2
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[position + 1]
            if layer not in layers:
                raise CheckError(f"{where}: layer {layer} is not in the technology LEF")
            width = number(words[position + 2], where) / dbu
            shape = "STRIPE"
            point = None
            position += 3
        elif word == "+" and words[position + 1] == "SHAPE":
            shape = words[position + 2]
            position += 3
        elif word == "+" and words[position + 1] in ("RECT", "POLYGON", "VIA"):
            raise CheckError(f"{where}: + {words[position + 1]} is not understood")
        elif word == "+" and words[position + 1] in ("USE", "SOURCE", "WEIGHT", "STYLE", "MASK", "VOLTAGE"):
            position += 3
        elif word == "(":
            if layer is None:
                position = words.index(")", position) + 1
                continue
            x_word, y_word = words[position + 1], words[position + 2]
            if words[position + 3] != ")":
                raise CheckError(f"{where}: point with an extension value is not understood")
            x = point[0] if x_word == "*" else number(x_word, where) / dbu
            y = point[1] if y_word == "*" else number(y_word, where) / dbu
            if point is not None and width > 0:
                add_wire(grid, layer, point, (x, y), width, shape, where)
            point = (x, y)
            position += 4
        elif word in vias and point is not None:
            via = vias[word]
            pads = {pad_layer: (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1])
                    for pad_layer, box in via["pads"].items()}
            grid["arrays"].append({"cut": via["cut"], "cuts": via["cuts"], "pads": pads,
                                   "group": via_group(via), "center": point})
            for pad_layer, box in pads.items():
                grid["wires"].append({"layer": pad_layer, "box": box, "group": "via pads"})
            position += 1
        elif word == "DO":
            raise CheckError(f"{where}: via arrays with DO ... BY are not understood")
        elif point is not None and re.match(r"^[A-Za-z_]", word) and word != "+":
            raise CheckError(f"{where}: via {word} is defined neither in the DEF nor in the LEF")
        else:
            position += 1


def add_wire(grid, layer, start, end, width, shape, where):
    half = width / 2
    if start[1] == end[1]:
        box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
    elif start[0] == end[0]:
        box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    else:
        raise CheckError(f"{where}: diagonal wire on {layer}")
    grid["wires"].append({"layer": layer, "box": box, "group": wire_group(layer, shape, width)})


class BoxIndex:
    def __init__(self, items, key):
        self.items = items
        self.bins = {}
        for index, item in enumerate(items):
            for layer, box in key(item):
                for bin_x in range(int(box[0] // BIN_SIZE), int(box[2] // BIN_SIZE) + 1):
                    for bin_y in range(int(box[1] // BIN_SIZE), int(box[3] // BIN_SIZE) + 1):
                        self.bins.setdefault((layer, bin_x, bin_y), []).append((index, box))

    def nearest(self, layer, point, reach):
        """Index of the box closest to a point, if one lies within reach"""
        best = None
        best_distance = reach
        span = int(math.ceil(reach / BIN_SIZE))
        center_x, center_y = int(point[0] // BIN_SIZE), int(point[1] // BIN_SIZE)
        for bin_x in range(center_x - span, center_x + span + 1):
            for bin_y in range(center_y - span, center_y + span + 1):
                for index, box in self.bins.get((layer, bin_x, bin_y), []):
                    distance = math.hypot(max(box[0] - point[0], 0.0, point[0] - box[2]),
                                          max(box[1] - point[1], 0.0, point[1] - box[3]))
                    if distance < best_distance or (best is None and distance == reach):
                        best, best_distance = index, distance
        return best

    def containing(self, layer, point):
        found = []
        for index, box in self.bins.get((layer, int(point[0] // BIN_SIZE), int(point[1] // BIN_SIZE)), []):
            if inside(box, point):
                found.append(index)
        return found


def inside(box, point):
    return (box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE
            and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE)


def allowed_per_um(rule, width):
    """Current density in mA/um at a width, taking the lower neighbour entry where a table is stepped"""
    widths, values = rule["widths"], rule["values"]
    below = [v for w, v in zip(widths, values) if w <= width + 1e-9]
    above = [v for w, v in zip(widths, values) if w > width + 1e-9]
    choices = below[-1:] + above[:1]
    return min(choices) if choices else values[0]


def read_currents(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path}: empty file")
        header = [column.strip() for column in header]
        missing = [column for column in CSV_COLUMNS if column not in header]
        if missing:
            raise CheckError(f"{path}: no column {', '.join(repr(c) for c in missing)}")
        columns = [header.index(column) for column in CSV_COLUMNS]
        rows = []
        for line_number, row in enumerate(reader, start=2):
            if not row:
                continue
            where = f"{path} line {line_number}"
            if len(row) != len(header):
                raise CheckError(f"{where}: {len(row)} fields, header has {len(header)}")
            fields = [row[c].strip() for c in columns]
            if not fields[0] or not fields[3]:
                raise CheckError(f"{where}: empty layer name")
            rows.append((fields[0], (number(fields[1], where), number(fields[2], where)),
                         fields[3], (number(fields[4], where), number(fields[5], where)),
                         abs(number(fields[6], where))))
    if not rows:
        raise CheckError(f"{path}: no current rows")
    return rows


def check_net(net, rows, grid, layers, order):
    """Worst ratio of current to allowed current for every group of wires and via arrays"""
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    rank = {name: index for index, name in enumerate(order)}
    cut_between = {}
    for index, name in enumerate(order[:-2]):
        if layers[name]["type"] == "ROUTING" and layers[order[index + 1]]["type"] == "CUT":
            cut_between[frozenset((name, order[index + 2]))] = order[index + 1]

    wires = grid["wires"]
    wire_index = BoxIndex(wires, lambda wire: [(wire["layer"], wire["box"])])
    arrays = grid["arrays"]
    array_index = BoxIndex(arrays, lambda array: [(array["cut"], array["pads"][lower_of(array, rank)])])
    array_current = [0.0] * len(arrays)
    single_cut = {}
    array_rows = [0] * len(arrays)
    top_layer = max({row[0] for row in rows} | {row[2] for row in rows}, key=lambda name: rank.get(name, -1))
    collected = {}
    results = {}

    # Keep the worst ratio of each layer and group
    def record(layer, group, current, allowed, where):
        entry = results.setdefault((layer, group), {"count": 0, "ratio": -1.0})
        entry["count"] += 1
        ratio = current / allowed
        if ratio > entry["ratio"]:
            entry.update(ratio=ratio, current=current, allowed=allowed, where=where)

    for layer_a, point_a, layer_b, point_b, current in rows:
        for layer in (layer_a, layer_b):
            if layer not in layers:
                raise CheckError(f"{net}: layer {layer} of the current table is not in the technology LEF")
            if layers[layer]["rule"] is None:
                raise CheckError(f"{net}: layer {layer} has no DCCURRENTDENSITY rule in the technology LEF")
        current_ma = current * 1000.0

        # Judge a segment by the widest supply wire that holds both its ends, else as a pin of minimum width
        if layer_a == layer_b:
            if layer_a not in routing:
                raise CheckError(f"{net}: segment on {layer_a}, which is not a routing layer")
            width = None
            group = PIN_GROUP
            horizontal = abs(point_a[1] - point_b[1]) < TOLERANCE
            vertical = abs(point_a[0] - point_b[0]) < TOLERANCE
            for index in wire_index.containing(layer_a, point_a):
                box = wires[index]["box"]
                if not inside(box, point_b):
                    continue
                across = box[3] - box[1] if horizontal else box[2] - box[0] if vertical else \
                    min(box[3] - box[1], box[2] - box[0])
                if width is None or across > width:
                    width, group = across, wires[index]["group"]
            if width is None:
                if layers[layer_a]["width"] is None:
                    raise CheckError(f"{net}: layer {layer_a} has no minimum WIDTH for its pin segments")
                width = layers[layer_a]["width"]
            allowed = allowed_per_um(layers[layer_a]["rule"], width) * width
            record(layer_a, group, current_ma, allowed, point_a)
            continue

        # Find the cut layer of a via row
        cut = cut_between.get(frozenset((layer_a, layer_b)))
        if cut is None:
            raise CheckError(f"{net}: via row from {layer_a} to {layer_b}, which are not adjacent layers")
        # Give the row to the nearest array of its cut layer, judged by the lower node only
        # The solver joins an array to the nearest node of each layer, and on the upper layer that node
        # can lie several microns away on a strap that crosses another array.
        lower_point = point_a if rank[layer_a] < rank[layer_b] else point_b
        nearest = array_index.nearest(cut, lower_point, VIA_REACH)
        if nearest is not None:
            array_current[nearest] += current_ma
            array_rows[nearest] += 1
        else:
            record(cut, LOOSE_VIA_GROUP, current_ma, layers[cut]["rule"]["values"][0], lower_point)

        # Add the current that each top-layer wire delivers
        upper_layer, upper_point = (layer_b, point_b) if rank[layer_a] < rank[layer_b] else (layer_a, point_a)
        if upper_layer == top_layer:
            holders = wire_index.containing(upper_layer, upper_point)
            if holders:
                holder = max(holders, key=lambda index: box_area(wires[index]["box"]))
                collected[holder] = collected.get(holder, 0.0) + current_ma

    # Share each array's current evenly over its cuts
    for index, array in enumerate(arrays):
        if array_rows[index] == 0:
            continue
        per_cut = layers[array["cut"]]["rule"]["values"][0]
        record(array["cut"], array["group"], array_current[index], per_cut * array["cuts"], array["center"])
        single_cut[array["cut"]] = max(single_cut.get(array["cut"], 0.0), array_current[index] / per_cut)

    # Bound every top-layer wire by all the current it delivers
    # The drop analysis feeds the pin layer along its whole length, so its own segments carry almost
    # nothing. Wherever the chip feeds a strap, no cross-section of it carries more than this sum.
    for index, current_ma in collected.items():
        wire = wires[index]
        box = wire["box"]
        width = min(box[2] - box[0], box[3] - box[1])
        allowed = allowed_per_um(layers[top_layer]["rule"], width) * width
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        record(top_layer, f"{wire['group']}, all it delivers", current_ma, allowed, center)

    # Refuse a grid whose wires or arrays the analysis never saw
    seen = set(results)
    unseen = sorted({(wire["layer"], wire["group"]) for wire in wires if wire["group"] != "via pads"} - seen)
    unseen += sorted({(array["cut"], array["group"]) for array in arrays} - seen)
    silent_arrays = sum(1 for count in array_rows if count == 0)
    return results, unseen, silent_arrays, len(arrays), single_cut


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def lower_of(array, rank):
    return min(array["pads"], key=lambda layer: rank[layer])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder holding ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    # Read the rules, the grid and both current tables
    failures = []
    try:
        print(f"check_current_density: reading {args.lef}")
        layers, order, lef_vias = read_lef(args.lef)
        print(f"check_current_density: reading the supply wiring of {args.def_file}")
        grid = read_grid(args.def_file, args.nets, layers, lef_vias)
        tables = {}
        for net in args.nets:
            path = os.path.join(args.run, "ir", f"{net}.current.csv")
            print(f"check_current_density: reading {path}")
            rows = read_currents(path)
            print(f"check_current_density: {net}: {len(rows)} rows, "
                  f"{len(grid[net]['wires'])} wires and {len(grid[net]['arrays'])} via arrays in the DEF")
            tables[net] = check_net(net, rows, grid[net], layers, order)
    except CheckError as error:
        print(f"check_current_density: FAIL {error}")
        return 1

    # Print the worst ratio per net, layer and group
    print()
    print(f"{'net':4} {'layer':10} {'group':38} {'count':>7} {'worst mA':>10} {'allowed mA':>11} {'ratio':>7}  location um")
    rank = {name: index for index, name in enumerate(order)}
    summary = {}
    for net, (results, unseen, silent_arrays, array_count, single_cut) in tables.items():
        for (layer, group), entry in sorted(results.items(), key=lambda item: (rank[item[0][0]], item[0][1])):
            where = f"({entry['where'][0]:.2f}, {entry['where'][1]:.2f})"
            print(f"{net:4} {layer:10} {group:38} {entry['count']:7d} {entry['current']:10.4f} "
                  f"{entry['allowed']:11.3f} {entry['ratio']:7.3f}  {where}")
            key = (net, layer)
            summary[key] = max(summary.get(key, 0.0), entry["ratio"])
            if entry["ratio"] > 1.0:
                failures.append(f"{net} {layer} {group}: {entry['current']:.4f} mA over {entry['allowed']:.3f} mA "
                                f"at {where}, ratio {entry['ratio']:.3f}")
        for layer, group in unseen:
            failures.append(f"{net}: the current table has no row on the DEF's {layer} {group}")
        if silent_arrays:
            failures.append(f"{net}: {silent_arrays} of {array_count} via arrays in the DEF have no row in the current table")

    # Print the worst ratio per net and layer
    print()
    print("worst ratio per layer")
    print(f"{'layer':10} " + " ".join(f"{net:>7}" for net in args.nets))
    for layer in order:
        if any((net, layer) in summary for net in args.nets):
            cells = [f"{summary[(net, layer)]:7.3f}" if (net, layer) in summary else f"{'-':>7}" for net in args.nets]
            print(f"{layer:10} " + " ".join(cells))

    # Print the bound for an array whose whole current crowds into one cut
    print()
    print("worst array current over a single cut's limit")
    print(f"{'cut':10} " + " ".join(f"{net:>7}" for net in args.nets))
    for layer in order:
        if any(layer in tables[net][4] for net in args.nets):
            cells = [f"{tables[net][4][layer]:7.3f}" if layer in tables[net][4] else f"{'-':>7}" for net in args.nets]
            print(f"{layer:10} " + " ".join(cells))

    print()
    for failure in failures:
        print(f"check_current_density: FAIL {failure}")
    if failures:
        return 1
    print(f"check_current_density: PASS, worst ratio {max(summary.values()):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
