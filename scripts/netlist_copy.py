#!/usr/bin/env python3
"""Copy a flat gate-level netlist, with outputs turned into wires or one gate given another cell."""

import argparse
import re
import sys


def drop_outputs(lines, names):
    # Port list: one name a line from the router, several a line from synthesis
    first = next(index for index, line in enumerate(lines) if re.match(r"\s*module\s", line))
    last = first
    while not lines[last].rstrip().endswith(");"):
        last += 1
    header = "".join(lines[first:last + 1])
    opening = header.index("(")
    ports = [port.strip() for port in header[opening + 1:header.rindex(")")].split(",")]
    listed = {port for port in ports if port in names}
    kept = [port for port in ports if port not in names]
    lines[first:last + 1] = [header[:opening + 1] + ",\n    ".join(kept) + ");\n"]

    dropped = set()
    result = []
    for line in lines:
        match = re.match(r"(\s*)output(\s+\[[^]]+\])?\s+(\S+?)\s*;", line)
        if match and match.group(3) in names:
            width = match.group(2) or ""
            result.append(f"{match.group(1)}wire{width} {match.group(3)};\n")
            dropped.add(match.group(3))
            continue
        result.append(line)
    missing = (set(names) - dropped) | (set(names) - listed)
    if missing:
        sys.exit(f"no output {', '.join(sorted(missing))} in the netlist")
    return result


def swap_cell(lines, old, new, near):
    start = re.compile(rf"\s*{re.escape(old)}\s+(\S+)\s*\(")
    index = 0
    while index < len(lines):
        match = start.match(lines[index])
        if match:
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            statement = "".join(lines[index:end + 1])
            if near in statement:
                lines[index] = lines[index].replace(old, new, 1)
                return match.group(1)
            index = end
        index += 1
    sys.exit(f"no {old} touches a net with {near} in its name")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT",
                        help="output port to turn into a plain wire")
    parser.add_argument("--swap", nargs=3, metavar=("OLD", "NEW", "NET"),
                        help="give the first OLD cell with a net named like NET the cell NEW")
    args = parser.parse_args()

    with open(args.source) as netlist:
        lines = netlist.readlines()
    if args.drop_output:
        lines = drop_outputs(lines, set(args.drop_output))
    if args.swap:
        instance = swap_cell(lines, *args.swap)
        print(f"{instance}: {args.swap[0]} -> {args.swap[1]}")
    with open(args.copy, "w") as netlist:
        netlist.writelines(lines)


if __name__ == "__main__":
    main()
