"""Placed DEF and settings reader"""

import os
import re

KIT_LEFS = [
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
]


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_sizes():
    root = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sizes = {}
    for lef in KIT_LEFS:
        master = None
        for line in open(os.path.join(root, lef)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "tracks": {}}
    section = None
    buffer = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
            design["die"] = numbers[:4]
        elif stripped.startswith("TRACKS "):
            words = stripped.split()
            design["tracks"][(words[8], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
        elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
        elif section in ("COMPONENTS", "PINS", "NETS"):
            buffer += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, buffer.strip())
                buffer = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("-"):
        return
    words = text.split()
    name = unescape(words[1])
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        design["components"][name] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            corners = [int(value) for value in layer.groups()[1:]]
            design["pins"][name]["box"] = (x + corners[0], y + corners[1], x + corners[2], y + corners[3])
    else:
        connections = text.split(" + ")[0]
        pins = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", connections)]
        design["nets"][name] = pins
