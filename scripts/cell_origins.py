#!/usr/bin/env python3
"""Origins of the layout's cells"""

import argparse
import re
import sys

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
    print("added buffers by the net that they serve (the ten largest a kind):")
    for origin in sorted({key[0] for key in served}):
        rows = sorted(((count, key[1]) for key, count in served.items() if key[0] == origin), reverse=True)
        for count, net in rows[:10]:
            print(f"  {origin:<28} {count:>6}  {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
