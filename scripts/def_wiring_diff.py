#!/usr/bin/env python3
"""DEF net wiring comparison"""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


def read_sections(path):
    """Split a DEF into its lines and the line ranges of its sections."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    sections = {}
    start = None
    name = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if name is None and len(words) >= 2 and words[0] in ("NETS", "SPECIALNETS", "VIAS", "COMPONENTS", "PINS"):
            name = words[0]
            start = number
        elif name is not None and words[:2] == ["END", name]:
            if name in sections:
                raise DefError(f"{path}: section {name} appears twice")
            sections[name] = (start, number)
            name = None
    if name is not None:
        raise DefError(f"{path}: section {name} has no END line")
    if "NETS" not in sections:
        raise DefError(f"{path}: no NETS section")
    return lines, sections


def read_statements(path, lines, section):
    """Return the statements of a section as name -> list of lines, in order."""
    start, end = section
    statements = {}
    current = None
    for number in range(start + 1, end):
        line = lines[number]
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            match = re.match(r"-\s+(\S+)", stripped)
            if not match:
                raise DefError(f"{path}:{number + 1}: unparsed line: {stripped[:80]}")
            name = match.group(1)
            if name in statements:
                raise DefError(f"{path}:{number + 1}: {name} appears twice")
            current = [line]
            statements[name] = current
        else:
            current.append(line)
        if stripped.endswith(";"):
            current = None
    if current is not None:
        raise DefError(f"{path}: the last statement of line {start + 1}'s section has no ';'")
    return statements


def split_net(statement):
    """Split a net statement into its connections and attributes, and its wiring."""
    text = "\n".join(statement)
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if match:
        head, wiring = text[: match.start()], text[match.start():]
    else:
        head, wiring = text, ""
    head = head.strip().rstrip(";")
    connections = frozenset(CONNECTION.findall(head.split("+", 1)[0]))
    attributes = tuple(word for word in re.findall(r"\+\s+(\w+\s+\S+)", head))
    return connections, attributes, wiring


def read_nets(path):
    lines, sections = read_sections(path)
    return read_statements(path, lines, sections["NETS"])


def compare(start_nets, final_nets):
    """Return (name, reason) for every net that differs between two NETS sections."""
    differing = []
    for name in sorted(set(start_nets) | set(final_nets)):
        if name not in final_nets:
            differing.append((name, "only in the start DEF"))
            continue
        if name not in start_nets:
            differing.append((name, "only in the final DEF"))
            continue
        before = start_nets[name]
        after = final_nets[name]
        if before == after:
            continue
        connections_before, attributes_before, wiring_before = split_net(before)
        connections_after, attributes_after, wiring_after = split_net(after)
        reasons = []
        if connections_before != connections_after:
            reasons.append("connections")
        if attributes_before != attributes_after:
            reasons.append("attributes")
        if wiring_before != wiring_after:
            reasons.append("wiring")
        if not reasons:
            reasons.append("text")
        verb = "differs" if len(reasons) == 1 else "differ"
        differing.append((name, f"{' and '.join(reasons)} {verb}"))
    return differing


def read_net_list(path):
    try:
        names = [line.strip() for line in open(path)]
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    names = [name for name in names if name and not name.startswith("#")]
    if not names:
        raise DefError(f"{path}: no net names")
    return names


def main():
    parser = argparse.ArgumentParser(description="Compare the NETS wiring of two DEFs")
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--expect", help="file with the nets that may differ, one a line")
    args = parser.parse_args()

    try:
        expected = set(read_net_list(args.expect)) if args.expect else None
        print(f"def_wiring_diff: reading {args.start}", flush=True)
        start_nets = read_nets(args.start)
        print(f"def_wiring_diff: reading {args.final}", flush=True)
        final_nets = read_nets(args.final)
    except DefError as error:
        print(f"def_wiring_diff: FAIL, {error}", file=sys.stderr)
        return 1

    differing = compare(start_nets, final_nets)
    for name, reason in differing:
        print(f"{name}: {reason}")
    print(f"def_wiring_diff: {len(differing)} of {len(set(start_nets) | set(final_nets))} nets differ")

    if expected is None:
        return 0
    found = {name for name, reason in differing}
    unexpected = sorted(found - expected)
    unchanged = sorted(expected - found)
    for name in unexpected:
        print(f"def_wiring_diff: FAIL, {name} differs but is not listed")
    for name in unchanged:
        print(f"def_wiring_diff: FAIL, {name} is listed but does not differ")
    if unexpected or unchanged:
        return 1
    print(f"def_wiring_diff: PASS, exactly the {len(expected)} listed nets differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
