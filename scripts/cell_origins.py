#!/usr/bin/env python3
"""Origins of the layout's cells"""

import argparse
import re
import sys

from defread import read_sizes

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

# Names of the cells that the layout steps add
# The stitch step builds the scan enable tree and the constant ties, one tie
# for every SRAM pin and one for up to eight cell pins. Tie cells under
# other names are split off a shared tie by repair.
ORIGINS = [
    ("scan enable tree", re.compile(r"^scan_en_buffer_(\d+_\d+|root)$")),
    ("constant ties", re.compile(r"^tie_(high|low)_\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|sram_clock_buffer)")),
    ("hold delay cells", re.compile(r"^hold\d+$")),
    ("timing repair buffers", re.compile(r"^(rebuffer|split)\d+$")),
    ("timing repair gate remaps", re.compile(r"^remap\d+$")),
    ("electrical repair buffers", re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d+$")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|port_buffer\d+|scan_out_\d+_buffer)$")),
    ("scan lockup latches and ties", re.compile(r"^scan_lockup_\d+(_tie)?$")),
    ("antenna diodes", re.compile(r"^ANTENNA")),
    ("spare cells", re.compile(r"^spare_\d+_\d+_(nand2|nor2|xor2|mux2|sdfrbpq|buf|tie[01])$")),
]
CATEGORIES = """origins:
  synthesis                      cells of the synthesized netlist, under their own names
  scan enable tree               buffers of scan_en, built by location at stitching
  constant ties                  tie cells built at stitching, one for each SRAM pin
                                 held constant and one for up to eight cell pins
  tie cells split by repair      tie cells that repair splits off a shared tie
  clock tree                     clock buffers and the SRAM clock buffers
  hold delay cells               delay cells of hold repair
  timing repair buffers          buffers of setup repair and timing-driven placement
  timing repair gate remaps      gates rebuilt by setup repair
  electrical repair buffers      buffers for slew, capacitance, fanout and wire length
  port buffers                   buffers on the ports, scan outputs included
  scan lockup latches and ties   lockup latches between clock domains on a chain
  antenna diodes                 diodes of antenna repair
"""
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate|inv)_")
HOLD_CLASSES = ["station BIST ports", "flops into the station SRAMs", "road table BIST ports",
                "flops into the road table", "other ports into flops", "elsewhere"]


def read_netlist(path):
    """Return {name: (master, {pin: net})}, one statement at a time."""
    cells = {}
    statement = None
    with open(path) as netlist:
        for line in netlist:
            if statement is None:
                match = INSTANCE.match(line)
                if not match:
                    continue
                statement = line
            else:
                statement += line
            if ";" in line:
                match = INSTANCE.match(statement.replace("\n", " "))
                if not match:
                    raise SystemExit(f"cell_origins: FAIL, unparsed statement: {statement[:80]}")
                pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
                cells[match.group(2).replace("\\", "").strip()] = (match.group(1), pins)
                statement = None
    if not cells:
        raise SystemExit(f"cell_origins: FAIL, no cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(
        description="Sort the cells of a layout netlist by the step that made them.",
        epilog=CATEGORIES, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    print(f"cell_origins: reading {args.synth}")
    synth = read_netlist(args.synth)
    print(f"cell_origins: reading {args.final}")
    final = read_netlist(args.final)

    # Sort every cell by origin
    counts = {}
    added = {}
    for name, (master, _) in final.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "RM_IHPSG13")):
            continue
        if name in synth:
            origin = "synthesis"
        else:
            origin = next((label for label, pattern in ORIGINS if pattern.match(name)), None)
            if origin is None and master.startswith("sg13g2_tie"):
                origin = "tie cells split by repair"
            if origin is None:
                print(f"cell_origins: FAIL, no origin for {name} ({master})")
                return 1
        counts[origin] = counts.get(origin, 0) + 1
        if origin != "synthesis":
            added[name] = origin
    removed = sum(1 for name in synth if name not in final)

    # Trace each added buffer back to the net that it serves
    driver_of = {}
    for name, (master, pins) in final.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "L_HI", "L_LO"):
                driver_of[net] = name

    def root(name):
        while name in added and BUFFERS.match(final[name][0]):
            source = final[name][1].get("A")
            if source not in driver_of:
                return f"port {source}"
            name = driver_of[source]
        master = final[name][0]
        if master.startswith("sg13g2_tie"):
            return "constant"
        if name in added:
            return "logic added in layout"
        if name.startswith("_"):
            return "combinational logic"
        return "register " + re.sub(r"(\[\d+\])+$", "", name.split("$")[0])

    # Sort hold delay cells by the pin that they delay
    load_pins = {}
    for name, (master, pins) in final.items():
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "L_HI", "L_LO"):
                load_pins.setdefault(net, []).append(pin)
    hold_kinds = {}
    for name, origin in added.items():
        if origin == "hold delay cells":
            pins = load_pins.get(final[name][1].get("X"), [])
            kind = "scan data input" if "SCD" in pins else "data input" if "D" in pins else "further delay cells or logic"
            hold_kinds[kind] = hold_kinds.get(kind, 0) + 1

    # Sort hold delay cells by the plan's classes
    # Each cell is traced forward through the logic to the pins that it
    # delays, and back through the logic to the ports or cells that launch
    # its data. Macro pins take buses, which are split here.
    def elements(value):
        if value.startswith("{"):
            return [element.strip() for element in value.strip("{}").split(",")]
        return [value]

    loads_of = {}
    sources = {}
    for name, (master, pins) in final.items():
        for pin, value in pins.items():
            for net in elements(value):
                if pin in ("X", "Y", "Q", "L_HI", "L_LO") or pin.endswith("DOUT"):
                    sources[net] = name
                else:
                    loads_of.setdefault(net, []).append((name, pin))

    def sequential(master):
        return master.startswith(("RM_IHPSG13", "sg13g2_sdf", "sg13g2_df", "sg13g2_dl", "sg13g2_tie"))

    def endpoints(name):
        found, stack, seen = set(), [name], set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for pin, net in final[cell][1].items():
                if pin not in ("X", "Y"):
                    continue
                for load, load_pin in loads_of.get(net, []):
                    master = final[load][0]
                    if master.startswith("RM_IHPSG13_2P"):
                        found.add("station")
                    elif master.startswith("RM_IHPSG13_1P"):
                        found.add("road table")
                    elif sequential(master):
                        found.add("flop")
                    else:
                        stack.append(load)
        return found

    def launched_by_port(name):
        stack, seen = [final[name][1].get("A")], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in sources:
                return True
            driver = sources[net]
            if sequential(final[driver][0]):
                continue
            stack.extend(net for pin, net in final[driver][1].items() if pin not in ("X", "Y"))
        return False

    sizes = read_sizes()
    hold_classes = {}
    for name, origin in added.items():
        if origin != "hold delay cells":
            continue
        found = endpoints(name)
        port = launched_by_port(name)
        if "station" in found:
            label = "station BIST ports" if port else "flops into the station SRAMs"
        elif "road table" in found:
            label = "road table BIST ports" if port else "flops into the road table"
        elif port and "flop" in found:
            label = "other ports into flops"
        else:
            label = "elsewhere"
        width, height = sizes[final[name][0]]
        area = width * height
        count, total = hold_classes.get(label, (0, 0.0))
        hold_classes[label] = (count + 1, total + area)

    served = {}
    for name, origin in added.items():
        if origin in ("clock tree", "port buffers", "scan enable tree") or not BUFFERS.match(final[name][0]):
            continue
        key = (origin, root(name))
        served[key] = served.get(key, 0) + 1

    total = sum(counts.values())
    print(f"{'origin':<42} {'cells':>7}")
    for origin, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{origin:<42} {count:>7}")
    print(f"{'placed cells (no fill)':<42} {total:>7}")
    print(f"{'synthesized cells':<42} {len(synth):>7}")
    print(f"{'synthesized cells removed in layout':<42} {removed:>7}")
    print(f"{'cells added in layout':<42} {total - counts.get('synthesis', 0):>7}")
    print("hold delay cells by the pin that they drive:")
    for kind, count in sorted(hold_kinds.items(), key=lambda item: -item[1]):
        print(f"  {kind:<40} {count:>7}")
    print("hold delay cells by class (cells, um2):")
    for label in HOLD_CLASSES:
        count, total = hold_classes.get(label, (0, 0.0))
        print(f"  {label:<40} {count:>7} {total:>9.0f}")
    print("added buffers by the net that they serve (the ten largest a kind):")
    for origin in sorted({key[0] for key in served}):
        rows = sorted(((count, key[1]) for key, count in served.items() if key[0] == origin), reverse=True)
        for count, net in rows[:10]:
            print(f"  {origin:<28} {count:>6}  {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
