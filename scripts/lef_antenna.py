#!/usr/bin/env python3
"""Antenna figures of the abstract"""

import argparse
import os
import re
import sys


class ParseError(Exception):
    pass


# LEF reading

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "NETEXPR", "MUSTJOIN", "TAPERRULE",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
ANTENNA_STATEMENTS = {"ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                      "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                      "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
                      "ANTENNAMAXCUTCAR"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY",
                    "SOURCE", "EEQ", "LEQ", "FIXEDMASK"}
SHAPE_STATEMENTS = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "CLASS", "WIDTH",
                    "DESIGNRULEWIDTH"}
TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                  "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE",
                  "NOWIREEXTENSIONATPIN", "FIXEDMASK"}
TOP_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE"}


def lef_tokens(path):
    tokens = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            for match in re.finditer(r'"[^"]*"|#.*|[^\s"#]+', line):
                text = match.group(0)
                if text.startswith("#"):
                    break
                tokens.append((text, number))
    return tokens


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.position = 0
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ParseError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        if self.position + offset >= len(self.tokens):
            return None
        return self.tokens[self.position + offset][0]

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self):
        words = []
        first = self.tokens[self.position][1] if self.position < len(self.tokens) else 0
        while True:
            text, line = self.take()
            if text == ";":
                return words, first, line
            if text.upper() == "END" and words:
                self.fail(f"statement '{' '.join(words)}' has no ';'", line)
            words.append(text)

    def block_end(self, name):
        return self.peek() is not None and self.peek().upper() == "END" and self.peek(1) == name

    def read(self):
        while self.position < len(self.tokens):
            text, line = self.tokens[self.position]
            keyword = text.upper()
            if keyword in TOP_STATEMENTS:
                self.statement()
            elif keyword in TOP_BLOCKS:
                self.take()
                self.generic_block(keyword)
            elif keyword in NAMED_BLOCKS:
                self.named_block(keyword)
            elif keyword == "MACRO":
                self.macro()
            elif keyword == "END" and self.peek(1) == "LIBRARY":
                self.position += 2
                if self.position < len(self.tokens):
                    self.fail("text after END LIBRARY")
            else:
                self.fail(f"unparsed statement '{text}'", line)
        return self

    def generic_block(self, name):
        while not self.block_end(name):
            if self.peek() is None:
                self.fail(f"{name} has no END")
            self.statement()
        self.position += 2

    def named_block(self, keyword):
        self.take()
        name, line = self.take()
        while self.peek() is not None and self.tokens[self.position][1] == line:
            self.take()
        if keyword == "LAYER":
            layer = self.layers.setdefault(name, {"type": None, "width": None})
        current = None
        shapes = []
        while not self.block_end(name):
            if self.peek() is None:
                self.fail(f"{keyword} {name} has no END")
            words, first, _ = self.statement()
            head = words[0].upper()
            if keyword == "LAYER" and head == "TYPE":
                layer["type"] = words[1].upper()
            elif keyword == "LAYER" and head == "WIDTH" and len(words) == 2:
                layer["width"] = float(words[1])
            elif keyword == "VIA" and head == "LAYER":
                current = words[1]
            elif keyword == "VIA" and head == "RECT":
                if current is None:
                    self.fail(f"RECT before LAYER in via {name}", first)
                shapes.append((current, rect_of(words[1:], self, first)))
        self.position += 2
        if keyword == "VIA":
            self.vias[name] = shapes

    def macro(self):
        self.take()
        name, _ = self.take()
        macro = {"class": "", "pins": {}}
        while not self.block_end(name):
            text, line = self.tokens[self.position] if self.peek() else ("", 0)
            keyword = text.upper()
            if keyword == "PIN":
                self.pin(macro)
            elif keyword == "OBS":
                self.take()
                self.shapes_block("OBS")
            elif keyword in MACRO_STATEMENTS:
                words, _, _ = self.statement()
                if keyword == "CLASS":
                    macro["class"] = " ".join(words[1:]).upper()
            else:
                self.fail(f"unparsed statement '{text}' in macro {name}", line)
        self.position += 2
        self.macros[name] = macro

    def shapes_block(self, owner):
        layer = None
        shapes = []
        while self.peek() is not None and self.peek().upper() != "END":
            text, line = self.tokens[self.position]
            if text.upper() not in SHAPE_STATEMENTS:
                self.fail(f"unparsed statement '{text}' in {owner}", line)
            words, first, _ = self.statement()
            if words[0].upper() == "LAYER":
                layer = words[1]
            elif words[0].upper() == "RECT":
                shapes.append((layer, rect_of(words[1:], self, first)))
        if self.peek() is None:
            self.fail(f"{owner} has no END")
        self.take()
        return shapes

    def pin(self, macro):
        self.take()
        name, line = self.take()
        pin = {"direction": None, "use": None, "antenna": [], "gate": None, "diff": None,
               "port_line": None, "shapes": []}
        model = "OXIDE1"
        while not self.block_end(name):
            text, line = self.tokens[self.position] if self.peek() else ("", 0)
            keyword = text.upper()
            if keyword == "PORT":
                self.take()
                if pin["port_line"] is None:
                    pin["port_line"] = line
                pin["shapes"] += self.shapes_block(f"pin {name}")
            elif keyword in PIN_STATEMENTS:
                words, _, _ = self.statement()
                if keyword == "DIRECTION":
                    pin["direction"] = words[1].upper()
                elif keyword == "USE":
                    pin["use"] = words[1].upper()
            elif keyword in ANTENNA_STATEMENTS:
                words, first, last = self.statement()
                pin["antenna"].append((first, last))
                if keyword == "ANTENNAMODEL":
                    model = words[1].upper()
                    continue
                value = number_of(words[1], self, first)
                layer = words[3] if len(words) >= 4 and words[2].upper() == "LAYER" else None
                if len(words) not in (2, 4) or (len(words) == 4 and layer is None):
                    self.fail(f"unparsed antenna statement '{' '.join(words)}'", first)
                if model == "OXIDE1" and keyword == "ANTENNAGATEAREA":
                    pin.setdefault("gate_entries", []).append((value, layer))
                    pin["gate"] = max(pin["gate"] or 0.0, value)
                elif keyword == "ANTENNADIFFAREA":
                    pin.setdefault("diff_entries", []).append((value, layer))
                    pin["diff"] = max(pin["diff"] or 0.0, value)
            else:
                self.fail(f"unparsed statement '{text}' in pin {name}", line)
        self.position += 2
        macro["pins"][name] = pin


def number_of(text, reader, line):
    try:
        return float(text)
    except ValueError:
        reader.fail(f"'{text}' is not a number", line)


def rect_of(words, reader, line):
    if words and words[0].upper() == "MASK":
        words = words[2:]
    if len(words) != 4:
        reader.fail(f"unparsed RECT '{' '.join(words)}'", line)
    return tuple(number_of(word, reader, line) for word in words)


# DEF reading

DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "TECHNOLOGY", "NAMESCASESENSITIVE", "HISTORY"}
DEF_SKIPPED = {"BLOCKAGES", "SPECIALNETS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS",
               "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES"}
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "XTALK": 1,
               "ESTCAP": 1, "FREQUENCY": 1, "ORIGINAL": 1, "PATTERN": 1, "FIXEDBUMP": 0}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


class DefReader:
    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        self.dbu = None
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.nets = {}

    def fail(self, message, line):
        raise ParseError(f"{self.path}:{line}: {message}")

    def statements(self, source, section, first_line):
        text = []
        start = None
        for number, line in source:
            stripped = line.strip()
            if not text and stripped.startswith("END ") and stripped.split()[1:] == [section]:
                return
            if not stripped:
                continue
            if not text:
                start = number
                if not stripped.startswith("-"):
                    self.fail(f"unparsed line in {section}: {stripped[:60]}", number)
            text.append(stripped)
            if stripped.endswith(";"):
                yield start, " ".join(text)[:-1].split()
                text = []
        self.fail(f"{section} has no END", first_line)

    def read(self):
        with open(self.path) as handle:
            source = enumerate(handle, 1)
            for number, line in source:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if keyword in DEF_HEADER:
                    if words[-1] != ";":
                        self.fail(f"unparsed line: {line.strip()[:60]}", number)
                    if keyword == "UNITS":
                        self.dbu = int(words[3])
                elif keyword == "VIAS":
                    for start, statement in self.statements(source, "VIAS", number):
                        self.def_via(start, statement)
                elif keyword == "NONDEFAULTRULES":
                    for start, statement in self.statements(source, "NONDEFAULTRULES", number):
                        self.rule(start, statement)
                elif keyword == "COMPONENTS":
                    for start, statement in self.statements(source, "COMPONENTS", number):
                        self.components[statement[1]] = statement[2]
                elif keyword == "PINS":
                    for start, statement in self.statements(source, "PINS", number):
                        self.pin(start, statement)
                elif keyword == "NETS":
                    for start, statement in self.statements(source, "NETS", number):
                        self.net(start, statement)
                elif keyword in DEF_SKIPPED:
                    for _ in self.statements(source, keyword, number):
                        pass
                elif words == ["END", "DESIGN"]:
                    return self
                else:
                    self.fail(f"unparsed line: {line.strip()[:60]}", number)
        self.fail("no END DESIGN", 0)

    def options(self, words, line):
        """Split '+ KEY values' groups of a statement."""
        groups = []
        for word in words:
            if word == "+":
                groups.append([])
            elif groups:
                groups[-1].append(word)
            else:
                self.fail("option outside a '+' group", line)
        return groups

    def def_via(self, line, words):
        name = words[1]
        settings = {group[0]: group[1:] for group in self.options(words[2:], line)}
        if "RECT" in settings or "POLYGON" in settings:
            self.fail(f"via {name}: only generated vias are read", line)
        try:
            cut_x, cut_y = (int(v) for v in settings["CUTSIZE"])
            bottom, cut, top = settings["LAYERS"]
            space_x, space_y = (int(v) for v in settings["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in settings["ENCLOSURE"])
            rows, columns = (int(v) for v in settings.get("ROWCOL", ["1", "1"]))
        except (KeyError, ValueError):
            self.fail(f"via {name}: unparsed rule", line)
        if set(settings) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}:
            self.fail(f"via {name}: unparsed option", line)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = [
            (bottom, (-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y)),
            (top, (-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y)),
        ]
        for row in range(rows):
            for column in range(columns):
                x = -width / 2 + column * (cut_x + space_x)
                y = -height / 2 + row * (cut_y + space_y)
                shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
        self.vias[name] = [(layer, tuple(v / self.dbu for v in rect)) for layer, rect in shapes]

    def rule(self, line, words):
        widths = {}
        for group in self.options(words[2:], line):
            if group[0] == "LAYER":
                if len(group) < 4 or group[2] != "WIDTH":
                    self.fail(f"rule {words[1]}: unparsed layer", line)
                widths[group[1]] = int(group[3]) / self.dbu
        self.rules[words[1]] = widths

    def pin(self, line, words):
        pin = {"name": words[1], "net": None, "direction": None, "use": "SIGNAL",
               "layers": [], "place": None, "orient": "N"}
        for group in self.options(words[2:], line):
            key = group[0]
            if key == "NET":
                pin["net"] = group[1]
            elif key == "DIRECTION":
                pin["direction"] = group[1]
            elif key == "USE":
                pin["use"] = group[1]
            elif key == "LAYER":
                numbers = [w for w in group[2:] if w not in ("(", ")")]
                if len(numbers) != 4:
                    self.fail(f"pin {words[1]}: unparsed LAYER", line)
                pin["layers"].append((group[1], tuple(int(n) for n in numbers)))
            elif key in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(group[2]), int(group[3]))
                pin["orient"] = group[5]
            elif key not in ("SPECIAL", "PORT"):
                self.fail(f"pin {words[1]}: unparsed option {key}", line)
        if pin["net"] is None:
            self.fail(f"pin {words[1]} has no NET", line)
        if pin["orient"] not in ORIENTATIONS:
            self.fail(f"pin {words[1]}: unknown orientation {pin['orient']}", line)
        self.pins[pin["name"]] = pin

    def net(self, line, words):
        name = words[1]
        connections = []
        position = 2
        while position < len(words) and words[position] == "(":
            if position + 3 >= len(words) or words[position + 3] != ")":
                self.fail(f"net {name}: unparsed connection", line)
            connections.append((words[position + 1], words[position + 2]))
            position += 4
        net = {"name": name, "line": line, "connections": connections, "rule": None, "routing": []}
        groups = self.options(words[position:], line)
        for group in groups:
            key = group[0]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                net["routing"].append(group[1:])
            elif key in NET_OPTIONS and len(group) == NET_OPTIONS[key] + 1:
                if key == "NONDEFAULTRULE":
                    net["rule"] = group[1]
            else:
                self.fail(f"net {name}: unparsed option {key}", line)
        if any(instance == "PIN" for instance, _ in connections):
            net["shapes"] = self.route_shapes(net)
        self.nets[name] = net

    def route_shapes(self, net):
        """Rectangles in microns, by layer, of a net's wires and vias."""
        shapes = []
        widths = self.rules.get(net["rule"], {}) if net["rule"] else {}
        if net["rule"] and net["rule"] not in self.rules:
            self.fail(f"net {net['name']}: unknown rule {net['rule']}", net["line"])
        for words in net["routing"]:
            position = 0
            layer = None
            taper = False
            point = None
            while position < len(words):
                word = words[position]
                if word == "NEW" or layer is None:
                    if word == "NEW":
                        position += 1
                    layer = words[position]
                    if layer not in self.technology.layers:
                        self.fail(f"net {net['name']}: unknown layer {layer}", net["line"])
                    taper = False
                    point = None
                    position += 1
                elif word == "TAPER":
                    taper = True
                    position += 1
                elif word in ("STYLE", "MASK", "TAPERRULE"):
                    self.fail(f"net {net['name']}: {word} is not read", net["line"])
                elif word == "(":
                    end = words.index(")", position)
                    values = words[position + 1:end]
                    if len(values) not in (2, 3):
                        self.fail(f"net {net['name']}: unparsed point", net["line"])
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else None
                    width = self.width(layer, widths, taper, net)
                    if point is not None:
                        shapes.append((layer, self.segment(point, (x, y), width, extension)))
                    point = (x, y)
                    position = end + 1
                elif word == "RECT":
                    values = [int(v) for v in words[position + 2:position + 6]]
                    if words[position + 1] != "(" or words[position + 6] != ")" or point is None:
                        self.fail(f"net {net['name']}: unparsed RECT", net["line"])
                    shapes.append((layer, tuple(v / self.dbu for v in (
                        point[0] + values[0], point[1] + values[1],
                        point[0] + values[2], point[1] + values[3]))))
                    position += 7
                elif word == "VIRTUAL":
                    self.fail(f"net {net['name']}: VIRTUAL is not read", net["line"])
                else:
                    via = self.vias.get(word) or self.technology.vias.get(word)
                    if via is None or point is None:
                        self.fail(f"net {net['name']}: unparsed word {word}", net["line"])
                    x, y = point[0] / self.dbu, point[1] / self.dbu
                    for via_layer, rect in via:
                        shapes.append((via_layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
                    metals = [l for l, _ in via if self.technology.layers.get(l, {}).get("type") == "ROUTING"]
                    others = [l for l in dict.fromkeys(metals) if l != layer]
                    if len(others) == 1:
                        layer = others[0]
                    position += 1
        return shapes

    def width(self, layer, widths, taper, net):
        if not taper and layer in widths:
            return widths[layer]
        width = self.technology.layers[layer].get("width")
        if width is None:
            self.fail(f"net {net['name']}: layer {layer} has no width", net["line"])
        return width

    def segment(self, start, end, width, extension):
        half = width / 2
        reach = extension / self.dbu if extension is not None else half
        x1, x2 = sorted((start[0] / self.dbu, end[0] / self.dbu))
        y1, y2 = sorted((start[1] / self.dbu, end[1] / self.dbu))
        if y1 == y2:
            return (x1 - reach, y1 - half, x2 + reach, y2 + half)
        return (x1 - half, y1 - reach, x2 + half, y2 + reach)

    def pin_shapes(self, pin):
        shapes = []
        turn = ORIENTATIONS[pin["orient"]]
        for layer, (x1, y1, x2, y2) in pin["layers"]:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = sorted(c[0] + pin["place"][0] for c in corners)
            ys = sorted(c[1] + pin["place"][1] for c in corners)
            shapes.append((layer, (xs[0] / self.dbu, ys[0] / self.dbu, xs[1] / self.dbu, ys[1] / self.dbu)))
        return shapes


def union_area(rects):
    """Area of the union of rectangles, by a sweep over x."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# Figures of one pin

def bus_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def figures(pin, design, technology, cells):
    """Gate and diffusion area, loads and drivers, and wire area by layer, of the net behind a pin."""
    net = design.nets.get(pin["net"])
    result = {"gate": 0.0, "diff": 0.0, "loads": [], "drivers": [], "diodes": [],
              "missing": [], "metal": {}, "cut": {}, "connected": False, "routed": False}
    if net is None:
        return result
    for instance, terminal in net["connections"]:
        if instance == "PIN":
            continue
        result["connected"] = True
        master = design.components.get(instance)
        if master is None:
            raise ParseError(f"{design.path}:{net['line']}: net {net['name']} names unknown component {instance}")
        macro = cells.get(master)
        if macro is None:
            result["missing"].append(f"{instance} ({master}) has no LEF")
            continue
        cell_pin = macro["pins"].get(terminal)
        if cell_pin is None:
            result["missing"].append(f"{instance} ({master}) has no pin {terminal}")
            continue
        label = f"{instance}/{terminal} ({master})"
        if "ANTENNACELL" in macro["class"]:
            kind = "diode"
        elif cell_pin["direction"] in ("OUTPUT", "INOUT") or (cell_pin["direction"] is None and cell_pin["diff"]):
            kind = "driver"
        else:
            kind = "load"
        if kind == "load":
            if cell_pin["gate"] is None:
                result["missing"].append(f"{label} has no ANTENNAGATEAREA")
            else:
                result["gate"] += cell_pin["gate"]
            result["loads"].append((instance, master))
        else:
            if cell_pin["diff"] is None:
                result["missing"].append(f"{label} has no ANTENNADIFFAREA")
            else:
                result["diff"] += cell_pin["diff"]
            result["drivers" if kind == "driver" else "diodes"].append((instance, master))
    shapes = net.get("shapes", []) + design.pin_shapes(pin)
    result["routed"] = bool(net.get("shapes"))
    by_layer = {}
    for layer, rect in shapes:
        by_layer.setdefault(layer, []).append(rect)
    for layer, rects in by_layer.items():
        kind = technology.layers.get(layer, {}).get("type")
        target = {"ROUTING": "metal", "CUT": "cut"}.get(kind)
        if target is None:
            raise ParseError(f"{design.path}:{net['line']}: net {net['name']} has a shape on {layer}")
        result[target][layer] = union_area(rects)
    return result


def layer_order(technology, names):
    order = list(technology.layers)
    return sorted(names, key=order.index)


def new_statements(pin_layer, found, technology):
    lines = []
    for layer in layer_order(technology, found["metal"]):
        lines.append(f"    ANTENNAPARTIALMETALAREA {found['metal'][layer]:.6f} LAYER {layer} ;")
    for layer in layer_order(technology, found["cut"]):
        lines.append(f"    ANTENNAPARTIALCUTAREA {found['cut'][layer]:.6f} LAYER {layer} ;")
    if found["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {found['diff']:.6f} LAYER {pin_layer} ;")
    if found["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"    ANTENNAGATEAREA {found['gate']:.6f} LAYER {pin_layer} ;")
    return lines


def close(a, b):
    return abs(a - b) <= 0.0005 + 0.001 * max(abs(a), abs(b))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="abstract LEF as the layout tool wrote it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="figures of every pin, tab-separated")
    args = parser.parse_args()

    failures = []
    try:
        for path in [args.abstract, args.def_file, args.tech_lef, args.cell_lef] + args.macro_lef:
            if not os.path.isfile(path):
                raise ParseError(f"{path}: missing file")
        print(f"lef_antenna: reading {args.tech_lef}")
        technology = LefReader(args.tech_lef).read()
        cells = {}
        for path in [args.cell_lef] + args.macro_lef:
            print(f"lef_antenna: reading {path}")
            cells.update(LefReader(path).read().macros)
        print(f"lef_antenna: reading {args.abstract}")
        abstract = LefReader(args.abstract).read()
        print(f"lef_antenna: reading {args.def_file}")
        design = DefReader(args.def_file, technology).read()
    except (ParseError, OSError) as error:
        print(f"lef_antenna: FAIL {error}")
        return 1

    if len(abstract.macros) != 1:
        print(f"lef_antenna: FAIL the abstract holds {len(abstract.macros)} macros, not one")
        return 1
    block_name, block = next(iter(abstract.macros.items()))
    signal_pins = {n: p for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND")}

    # Match the pins of the abstract and the DEF
    for name, pin in block["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in signal_pins:
            failures.append(f"pin {name} of the abstract is missing in the DEF")
        elif pin["direction"] != signal_pins[name]["direction"]:
            failures.append(f"pin {name} is {pin['direction']} in the abstract and {signal_pins[name]['direction']} in the DEF")
    for name in signal_pins:
        if name not in block["pins"]:
            failures.append(f"DEF pin {name} is missing in the abstract")

    # Work out each pin's figures
    inserts = {}
    rows = []
    unloaded = []
    unbuffered = []
    kept = written = 0
    for name, pin in block["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or name not in signal_pins:
            continue
        try:
            found = figures(signal_pins[name], design, technology, cells)
        except ParseError as error:
            failures.append(str(error))
            continue
        for message in found["missing"]:
            failures.append(f"pin {name}: {message}")
        direction = pin["direction"]
        if direction == "INPUT":
            if not found["connected"] and not found["routed"]:
                unloaded.append(name)
            elif found["gate"] <= 0:
                failures.append(f"input {name} reaches no gate with an ANTENNAGATEAREA")
            elif len(found["loads"]) != 1 or not re.search(r"_(buf|dlygate)", found["loads"][0][1]):
                unbuffered.append(name)
        elif direction == "OUTPUT":
            if not found["drivers"] or found["diff"] <= 0:
                failures.append(f"output {name} has no driver with an ANTENNADIFFAREA")
        else:
            failures.append(f"pin {name} has direction {direction}, which is not read")

        # Check the layout tool's own figures, or write ours
        layers = [layer for layer, _ in pin["shapes"]]
        pin_layer = layers[0] if layers else None
        if pin_layer is None:
            failures.append(f"pin {name} of the abstract has no port shape")
            continue
        # A net that climbs through several layers gets one figure a layer,
        # each counting the area joined up to that layer, so the largest is
        # the whole net's.
        tool_gate = max((v for v, _ in pin.get("gate_entries", [])), default=0.0)
        tool_diff = max((v for v, _ in pin.get("diff_entries", [])), default=0.0)
        source = "none"
        if pin["antenna"]:
            source = "kept"
            if not close(tool_gate, found["gate"]) or not close(tool_diff, found["diff"]):
                failures.append(
                    f"pin {name}: the abstract gives gate {tool_gate:.4f} and diffusion {tool_diff:.4f} um2, "
                    f"the layout {found['gate']:.4f} and {found['diff']:.4f} um2")
            kept += 1
        elif found["gate"] > 0 or found["diff"] > 0:
            source = "written"
            inserts[pin["port_line"]] = new_statements(pin_layer, found, technology)
            written += 1
        metal = sum(found["metal"].values())
        rows.append((name, direction, pin_layer, found["gate"], found["diff"], metal, source,
                     " ".join(f"{m}" for _, m in found["loads"] + found["drivers"] + found["diodes"])))

    # Summarize by pin group
    print("lef_antenna: figures by pin group (um2)")
    print(f"{'group':<16} {'dir':<6} {'pins':>4} {'gate min':>9} {'gate max':>9} {'diff min':>9} {'diff max':>9} {'wire max':>9}")
    groups = {}
    for row in rows:
        groups.setdefault((bus_group(row[0]), row[1]), []).append(row)
    for (group, direction), members in sorted(groups.items()):
        gates = [r[3] for r in members]
        diffs = [r[4] for r in members]
        print(f"{group:<16} {direction.lower():<6} {len(members):>4} {min(gates):>9.4f} {max(gates):>9.4f} "
              f"{min(diffs):>9.4f} {max(diffs):>9.4f} {max(r[5] for r in members):>9.2f}")
    if rows:
        largest = max(rows, key=lambda r: r[3])
        print(f"lef_antenna: largest gate area {largest[3]:.4f} um2 behind {largest[0]} ({largest[7]})")
    print(f"lef_antenna: {len(unloaded)} inputs reach no cell in the block and get no figure: {' '.join(unloaded) or '-'}")
    print(f"lef_antenna: {len(unbuffered)} inputs reach a gate other than one buffer or delay cell: {' '.join(unbuffered) or '-'}")
    print(f"lef_antenna: {kept} pins keep the layout tool's figures, {written} get figures from the DEF")

    if args.table:
        with open(args.table, "w") as table:
            table.write("pin\tdirection\tlayer\tgate_um2\tdiff_um2\twire_um2\tsource\tcells\n")
            for row in rows:
                table.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]:.4f}\t{row[4]:.4f}\t{row[5]:.3f}\t{row[6]}\t{row[7]}\n")

    if failures:
        for message in failures:
            print(f"lef_antenna: FAIL {message}")
        print(f"lef_antenna: {len(failures)} failures, {args.out} not written")
        return 1

    # Write the abstract with the new statements ahead of each pin's first PORT
    with open(args.abstract) as source:
        lines = source.read().split("\n")
    output = ["# antenna figures checked against the routed DEF by scripts/lef_antenna.py"]
    for number, line in enumerate(lines, 1):
        if number in inserts:
            output.extend(inserts[number])
        output.append(line)
    temporary = args.out + ".tmp"
    with open(temporary, "w") as target:
        target.write("\n".join(output))
    os.replace(temporary, args.out)
    print(f"lef_antenna: wrote {args.out} for {block_name}, {len(rows)} signal pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
