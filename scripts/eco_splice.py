#!/usr/bin/env python3
"""ECO wiring splice"""

import argparse
import sys

from def_wiring_diff import DefError, read_net_list, read_sections, read_statements, split_net


def outside(lines, sections, names):
    """Return the lines of a DEF outside the named sections, with their numbers."""
    skipped = set()
    for name in names:
        if name in sections:
            start, end = sections[name]
            skipped.update(range(start, end + 1))
    return [(number, line) for number, line in enumerate(lines) if number not in skipped]


def splice(patched_path, scratch_path, listed):
    print(f"eco_splice: reading {patched_path}", flush=True)
    patched_lines, patched_sections = read_sections(patched_path)
    print(f"eco_splice: reading {scratch_path}", flush=True)
    scratch_lines, scratch_sections = read_sections(scratch_path)

    # Compare everything outside the nets, components and header included
    patched_rest = outside(patched_lines, patched_sections, ("NETS", "SPECIALNETS"))
    scratch_rest = outside(scratch_lines, scratch_sections, ("NETS", "SPECIALNETS"))
    if len(patched_rest) != len(scratch_rest):
        raise DefError(f"the DEFs differ outside their nets: {len(patched_rest)} against {len(scratch_rest)} lines")
    for (patched_number, patched_line), (scratch_number, scratch_line) in zip(patched_rest, scratch_rest):
        if patched_line != scratch_line:
            raise DefError(
                f"the DEFs differ outside their nets, {patched_path}:{patched_number + 1} "
                f"'{patched_line.strip()[:60]}' against {scratch_path}:{scratch_number + 1} '{scratch_line.strip()[:60]}'")
    print(f"eco_splice: {len(patched_rest)} lines outside the nets are the same, components included")

    patched_nets = read_statements(patched_path, patched_lines, patched_sections["NETS"])
    scratch_nets = read_statements(scratch_path, scratch_lines, scratch_sections["NETS"])
    patched_special = {}
    scratch_special = {}
    if "SPECIALNETS" in patched_sections:
        patched_special = read_statements(patched_path, patched_lines, patched_sections["SPECIALNETS"])
    if "SPECIALNETS" in scratch_sections:
        scratch_special = read_statements(scratch_path, scratch_lines, scratch_sections["SPECIALNETS"])

    # Check the listed nets
    for name in listed:
        if name not in patched_nets:
            raise DefError(f"listed net {name} is not among the nets of {patched_path}")
        if name not in scratch_nets:
            raise DefError(f"listed net {name} is not among the nets of {scratch_path}")
        patched_connections, patched_attributes, patched_wiring = split_net(patched_nets[name])
        scratch_connections, scratch_attributes, scratch_wiring = split_net(scratch_nets[name])
        if patched_connections != scratch_connections:
            raise DefError(f"listed net {name} has other connections in {scratch_path}")
        if patched_attributes != scratch_attributes:
            raise DefError(f"listed net {name} has other attributes in {scratch_path}")
        if patched_wiring:
            raise DefError(f"listed net {name} still has wires in {patched_path}")

    # Check that the special nets of the patched DEF are unchanged
    for name, statement in patched_special.items():
        if scratch_special.get(name) != statement:
            raise DefError(f"special net {name} differs in {scratch_path}")

    # Check every unlisted net, as a regular net or as one held special
    converted = 0
    for name, statement in patched_nets.items():
        if name in listed:
            continue
        if name in scratch_nets:
            if scratch_nets[name] != statement:
                raise DefError(f"unlisted net {name} differs in {scratch_path}")
        elif name in scratch_special:
            if split_net(scratch_special[name])[0] != split_net(statement)[0]:
                raise DefError(f"unlisted net {name} has other connections in {scratch_path}")
            converted += 1
        else:
            raise DefError(f"unlisted net {name} is missing from {scratch_path}")
    for name in scratch_nets:
        if name not in patched_nets:
            raise DefError(f"net {name} of {scratch_path} is not in {patched_path}")
    for name in scratch_special:
        if name not in patched_special and name not in patched_nets:
            raise DefError(f"special net {name} of {scratch_path} is not in {patched_path}")
    print(f"eco_splice: {len(patched_nets) - len(listed)} unlisted nets checked, {converted} of them as special nets")

    # Replace the listed nets' statements
    start, end = patched_sections["NETS"]
    output = patched_lines[: start + 1]
    skipping = False
    for number in range(start + 1, end):
        line = patched_lines[number]
        stripped = line.strip()
        if not skipping:
            words = stripped.split()
            if len(words) >= 2 and words[0] == "-" and words[1] in listed:
                output.extend(scratch_nets[words[1]])
                skipping = True
            else:
                output.append(line)
        if stripped.endswith(";"):
            skipping = False
    output.extend(patched_lines[end:])
    return output


def main():
    parser = argparse.ArgumentParser(description="Splice the routed nets of a scratch DEF into the patched DEF")
    parser.add_argument("--patched", required=True, help="patched DEF")
    parser.add_argument("--scratch", required=True, help="DEF of the ECO routing session")
    parser.add_argument("--nets", required=True, help="file with the changed nets, one a line")
    parser.add_argument("--out", required=True, help="final DEF")
    args = parser.parse_args()

    try:
        listed = set(read_net_list(args.nets))
        output = splice(args.patched, args.scratch, listed)
    except DefError as error:
        print(f"eco_splice: FAIL, {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as channel:
        channel.write("\n".join(output))
    print(f"eco_splice: wrote {args.out} with the routing of {len(listed)} listed nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
