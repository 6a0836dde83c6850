#!/usr/bin/env python3
"""Copy a flat gate-level netlist, with outputs turned into wires or one gate given another cell."""

import argparse
import re
import sys


def drop_outputs(lines, names):
    listed = set()
    dropped = set()
    header = True
    result = []
    for line in lines:
        stripped = line.strip()
        if header:
            port = stripped.rstrip(",);")
            if port in names and stripped != port:
                listed.add(port)
                # A port list that ends on a dropped name keeps its closing bracket.
                if stripped.endswith(");"):
                    if result and result[-1].rstrip().endswith(","):
                        result[-1] = result[-1].rstrip()[:-1] + "\n"
                    result.append(");\n")
                continue
            if stripped.endswith(");"):
                header = False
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
