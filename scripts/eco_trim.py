#!/usr/bin/env python3
"""Stub trim of nets that lose pins"""

import argparse
import os
import re
import sys

from defread import KIT_LEFS, read_sizes, unescape

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")


def fail(message):
    print(f"eco_trim: FAIL {message}")
    return 1


def read_pins(paths):
    """Metal1 rectangles of every cell pin, in um, by master and pin."""
    pins = {}
    master = pin = layer = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["LAYER"] and pin:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin and layer == "Metal1":
                pins.setdefault((master, pin), []).append(tuple(float(word) for word in words[1:5]))
            elif words[:1] == ["END"] and len(words) > 1:
                if words[1] == pin:
                    pin = layer = None
                elif words[1] == master:
                    master = None
    return pins


def via_layers(layer):
    index = LAYERS.index(layer)
    return [layer, LAYERS[index + 1]]


def parse_element(text, layer):
    """One routing element as (kind, layer, points, via), points in dbu."""
    points = []
    last = None
    for match in POINT.finditer(text):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        points.append((x, y))
        last = (x, y)
    tail = POINT.sub("", text).split()
    for keyword in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
        while keyword in tail:
            index = tail.index(keyword)
            del tail[index:index + 2]
    tail = [word for word in tail if word not in ("TAPER", "VIRTUAL")]
    if "RECT" in tail:
        return ("rect", layer, points[:1], None)
    via = tail[-1] if tail else None
    if len(points) == 1 and via:
        return ("via", layer, points, via)
    if len(points) == 2:
        return ("segment", layer, points, via)
    raise ValueError(f"unparsed routing element: {text.strip()}")


def element_nodes(element):
    kind, layer, points, via = element
    nodes = [(x, y, layer) for x, y in points]
    if via:
        x, y = points[-1]
        nodes.append((x, y, via_layers(layer)[1]))
    return nodes


def touches(element, node):
    kind, layer, points, via = element
    x, y, node_layer = node
    if via and (x, y) == points[-1] and node_layer in via_layers(layer):
        return True
    if node_layer != layer:
        return False
    if kind == "segment":
        (x0, y0), (x1, y1) = points
        return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1)
    return (x, y) == points[0]


def inside(box, node):
    return box[0] <= node[0] <= box[2] and box[1] <= node[1] <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF with the stubs")
    parser.add_argument("--removed", required=True, help="TSV of net, cell and pin taken off each net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the removed pins
    for path in (args.def_file, args.removed):
        if not os.path.isfile(path):
            return fail(f"input: {path} is missing")
    removed = {}
    for line in open(args.removed):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            return fail(f"unparsed line in {args.removed}: {line.strip()}")
        removed.setdefault(fields[0], []).append((unescape(fields[1]), fields[2]))
    if not removed:
        return fail(f"{args.removed} names no net")
    sizes = read_sizes()
    root = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    pin_shapes = read_pins([os.path.join(root, lef) for lef in KIT_LEFS])

    # Read the cells and the nets to trim
    lines = open(args.def_file).read().split("\n")
    dbu = None
    places = {}
    net_lines = {}
    section = None
    current = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(stripped.split()[3])
        elif re.match(r"^(COMPONENTS|NETS|SPECIALNETS) ", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        elif section == "COMPONENTS" and stripped.startswith("- "):
            words = stripped.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
            if place:
                places[unescape(words[1])] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
        elif section == "NETS":
            if stripped.startswith("- "):
                current = stripped.split()[1]
                if current in removed:
                    net_lines[current] = [number]
            elif current in net_lines:
                net_lines[current].append(number)
    if dbu is None:
        return fail(f"{args.def_file} has no units")

    # Metal1 shapes of a placed pin, in dbu
    def pin_boxes(name, pin):
        master, x, y, orient = places[name]
        width, height = sizes[master]
        boxes = []
        for a, b, c, d in pin_shapes.get((master, pin), []):
            if orient == "N":
                box = (a, b, c, d)
            elif orient == "FS":
                box = (a, height - d, c, height - b)
            elif orient == "S":
                box = (width - c, height - d, width - a, height - b)
            elif orient == "FN":
                box = (width - c, b, width - a, d)
            else:
                raise ValueError(f"orientation {orient} of {name}")
            boxes.append((x + round(box[0] * dbu), y + round(box[1] * dbu),
                          x + round(box[2] * dbu), y + round(box[3] * dbu)))
        if not boxes:
            raise ValueError(f"no Metal1 shape for {master}/{pin}")
        return boxes

    trimmed_total = 0
    for net, pins in removed.items():
        if net not in net_lines:
            return fail(f"net {net} is not in {args.def_file}")
        numbers = net_lines[net]
        text = " ".join(lines[number].strip() for number in numbers)
        connections = [(unescape(name), pin) for name, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                       if name != "PIN"]
        for name, pin in pins:
            if (name, pin) in connections:
                return fail(f"{name}/{pin} is still on {net}")

        # Split the wiring into elements, one a DEF line
        elements = {}
        for number in numbers:
            match = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (.*)$", lines[number])
            if not match:
                continue
            element_text = re.sub(r"\s*;\s*$", "", match.group(2))
            try:
                elements[number] = parse_element(element_text, match.group(1))
            except ValueError as error:
                return fail(f"{net}: {error}")
        if not elements:
            return fail(f"{net} has no wiring to trim")

        # Start at the removed pins, away from every pin still on the net
        try:
            keep_boxes = [box for name, pin in connections if name in places for box in pin_boxes(name, pin)]
            dead = [box for name, pin in pins for box in pin_boxes(name, pin)]
        except (KeyError, ValueError) as error:
            return fail(f"{net}: {error}")
        work = []
        for element in elements.values():
            for node in element_nodes(element):
                if node[2] == "Metal1" and any(inside(box, node) for box in dead) \
                        and not any(inside(box, node) for box in keep_boxes):
                    work.append(node)

        # Take away what hangs from a dead end, back to the first branch
        # A patch (RECT) makes no branch, and a node on a pin still on the net
        # is never a dead end.
        removed_numbers = set()
        seen = set()
        while work:
            node = work.pop()
            if node in seen:
                continue
            seen.add(node)
            if node[2] == "Metal1" and any(inside(box, node) for box in keep_boxes):
                continue
            incident = [number for number, element in elements.items()
                        if number not in removed_numbers and touches(element, node)]
            wires = [number for number in incident if elements[number][0] != "rect"]
            on_dead_pin = node[2] == "Metal1" and any(inside(box, node) for box in dead)
            if len(wires) <= 1 or on_dead_pin:
                for number in incident:
                    removed_numbers.add(number)
                    for other in element_nodes(elements[number]):
                        if other != node:
                            seen.discard(other)
                            work.append(other)
        if not removed_numbers:
            return fail(f"{net}: no wire reaches {', '.join(name + '/' + pin for name, pin in pins)}")
        survivors = [number for number in numbers if number in elements and number not in removed_numbers]
        if not survivors:
            return fail(f"{net}: the trim took every wire")

        # Rewrite the net, keeping its ROUTED keyword and closing semicolon
        for number in sorted(removed_numbers):
            print(f"eco_trim: {net}: removed {lines[number].strip()}")
        first = [number for number in numbers if number in elements][0]
        if first in removed_numbers:
            lines[survivors[0]] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", lines[survivors[0]])
        closing = lines[numbers[-1]].rstrip().endswith(";") and numbers[-1] in removed_numbers
        for number in removed_numbers:
            lines[number] = None
        if closing:
            tail = [number for number in numbers if lines[number] is not None][-1]
            lines[tail] = lines[tail].rstrip() + " ;"
        trimmed_total += len(removed_numbers)
        print(f"eco_trim: {net}: {len(removed_numbers)} of {len(elements)} wire elements removed")

    with open(args.out, "w") as out:
        out.write("\n".join(line for line in lines if line is not None))
    print(f"eco_trim: PASS, {len(removed)} nets trimmed, {trimmed_total} wire elements removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
