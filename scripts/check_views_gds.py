#!/usr/bin/env python3
"""Hand-off layout view check"""

import argparse
import os
import re
import sys

import klayout.db as db

NUMBER = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"

# Skip statements that carry nothing the check needs
SKIPPED = re.compile(
    r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|CLASS|SYMMETRY|SITE|DIRECTION|USE|SHAPE|ANTENNA[A-Z]*"
    r"|PROPERTY|SOURCE|EEQ|MUSTJOIN|NETEXPR)\b.*;$"
)


class LefError(Exception):
    pass


def read_lef(path):
    """Macro outline and pin rectangles, in microns, from an abstract LEF."""
    macros = {}
    macro = None
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue

            unparsed = LefError(f"unparsed LEF line {number}: {raw.strip()}")
            words = line.replace(";", " ;").split()
            key = words[0]

            # Follow the units, macro, pin, port and obstruction blocks
            if key == "UNITS" and len(words) == 1 and section is None:
                section = "units"
            elif section == "units":
                if key == "DATABASE" and words[1:2] == ["MICRONS"] and words[-1] == ";":
                    continue
                if words == ["END", "UNITS"]:
                    section = None
                    continue
                raise unparsed
            elif key == "MACRO" and len(words) == 2 and macro is None:
                macro = {"name": words[1], "origin": (0.0, 0.0), "foreign": (0.0, 0.0), "size": None, "pins": {}}
            elif key == "END" and len(words) == 2 and macro and pin is None and section is None and words[1] == macro["name"]:
                macros[macro["name"]] = macro
                macro = None
            elif key == "END" and words == ["END", "LIBRARY"] and macro is None:
                break
            elif key == "PIN" and len(words) == 2 and macro and pin is None and section is None:
                pin = {"name": words[1], "rects": []}
            elif key == "END" and len(words) == 2 and pin and section is None and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
            elif key in ("PORT", "OBS") and len(words) == 1 and macro and section is None:
                if (key == "PORT") != (pin is not None):
                    raise unparsed
                section = key.lower()
                layer = None
            elif key == "END" and len(words) == 1 and section in ("port", "obs"):
                section = None

            # Keep the pin rectangles
            elif key == "LAYER" and section in ("port", "obs") and words[-1] == ";":
                layer = words[1]
            elif key == "RECT" and section in ("port", "obs") and layer:
                values = words[1:-1]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if words[-1] != ";" or len(values) != 4 or not all(re.fullmatch(NUMBER, v) for v in values):
                    raise unparsed
                if section == "port":
                    x1, y1, x2, y2 = (float(v) for v in values)
                    pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key in ("POLYGON", "VIA", "WIDTH", "SPACING", "DESIGNRULEWIDTH") and section == "obs":
                continue

            # Read the outline and the GDS offset
            elif key == "SIZE" and macro and pin is None and section is None:
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise unparsed
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN" and macro and pin is None and section is None:
                if len(words) != 4 or words[3] != ";":
                    raise unparsed
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "FOREIGN" and macro and pin is None and section is None:
                if len(words) == 3:
                    continue
                if len(words) not in (5, 6) or words[-1] != ";" or (len(words) == 6 and words[4] != "N"):
                    raise unparsed
                macro["foreign"] = (float(words[2]), float(words[3]))
            elif SKIPPED.match(line):
                continue
            else:
                raise unparsed
    if macro or pin or section:
        raise LefError("LEF ends inside a block")
    return macros


def read_map(path):
    """GDS layer of each LEF layer's pin labels, and of the outline."""
    labels = {}
    outline = None
    with open(path) as map_file:
        for raw in map_file:
            words = raw.split("#", 1)[0].split()
            if len(words) != 4:
                continue
            name, purposes, layer, datatype = words
            if name == "NAME" and purposes.endswith("/PIN"):
                labels[purposes[:-4]] = (int(layer), int(datatype))
            elif name == "DIEAREA":
                outline = (int(layer), int(datatype))
    return labels, outline


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--map", dest="map_file", required=True)
    parser.add_argument("--top", default="fedaia_tof")
    args = parser.parse_args()

    for path in (args.gds, args.lef, args.map_file):
        if not os.path.isfile(path):
            print(f"layout views: FAIL missing file {path}")
            return 1

    # Read the abstract
    print(f"layout views: reading {args.lef}")
    try:
        macros = read_lef(args.lef)
    except (LefError, ValueError) as error:
        print(f"layout views: FAIL {error}")
        return 1
    if args.top not in macros or macros[args.top]["size"] is None:
        print(f"layout views: FAIL {args.lef} has no macro {args.top} with a SIZE")
        return 1
    macro = macros[args.top]
    label_layers, outline_layer = read_map(args.map_file)
    if not label_layers:
        print(f"layout views: FAIL {args.map_file} gives no pin label layer")
        return 1

    # Read the layout
    print(f"layout views: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"layout views: FAIL {args.gds} has no cell {args.top}")
        return 1
    dbu = layout.dbu

    def to_dbu(x, y):
        return round((x - macro["foreign"][0]) / dbu), round((y - macro["foreign"][1]) / dbu)

    def microns(box):
        return f"({box.left * dbu:g}, {box.bottom * dbu:g}) to ({box.right * dbu:g}, {box.top * dbu:g})"

    failures = 0

    # Compare the outline with the abstract's size at its origin
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    expected = db.Box(*to_dbu(-origin_x, -origin_y), *to_dbu(width - origin_x, height - origin_y))
    boundary = layout.find_layer(*outline_layer) if outline_layer else None
    if boundary is not None and not top.shapes(boundary).is_empty():
        outline = top.bbox_per_layer(boundary)
        source = "boundary layer %d/%d" % outline_layer
    else:
        outline = top.bbox()
        source = "bounding box"
    if outline == expected:
        print(f"layout views: PASS outline: {source} {microns(outline)} equals the LEF size")
    else:
        failures += 1
        print(f"layout views: FAIL outline: {source} {microns(outline)}, LEF size at its origin {microns(expected)}")

    # Collect the labels of every pin layer
    labels = {}
    for lef_layer, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, []).append((lef_layer, shape.text_pos))

    # Find each pin's label inside one of its rectangles
    checked = 0
    for name, pin in sorted(macro["pins"].items()):
        if not pin["rects"]:
            failures += 1
            print(f"layout views: FAIL pin {name}: no rectangle in the LEF")
            continue
        rects = []
        for lef_layer, x1, y1, x2, y2 in pin["rects"]:
            if lef_layer not in label_layers:
                failures += 1
                print(f"layout views: FAIL pin {name}: layer {lef_layer} has no label layer in {args.map_file}")
                continue
            rects.append((lef_layer, db.Box(*to_dbu(x1, y1), *to_dbu(x2, y2))))
        found = labels.get(name, [])
        if any(layer == label_layer and box.contains(point) for layer, box in rects for label_layer, point in found):
            checked += 1
            continue
        failures += 1
        if not found:
            print(f"layout views: FAIL pin {name}: no label in the GDS")
        else:
            label_layer, point = found[0]
            where = ", ".join(f"{layer} {microns(box)}" for layer, box in rects)
            print(
                f"layout views: FAIL pin {name}: label on {label_layer} at ({point.x * dbu:g}, {point.y * dbu:g})"
                f" lies outside the LEF pin, {where}"
            )

    # Refuse labels that name no pin
    for name in sorted(set(labels) - set(macro["pins"])):
        failures += 1
        print(f"layout views: FAIL label {name} on {labels[name][0][0]} names no LEF pin")

    print(f"layout views: {checked} of {len(macro['pins'])} pins labelled inside their LEF rectangles")
    if failures:
        print(f"layout views: FAIL {failures} faults")
        return 1
    print("layout views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
