#!/usr/bin/env python3
"""Wrapper for the timing model, and the table of boundary arcs, block against model."""

import argparse
import csv
import re
import sys


def wrapper(netlist, output):
    ports = []
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"\s*(wire|[A-Za-z]\w*_ASAP7_)", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        print(f"arcs: no ports in {netlist}")
        return 1
    with open(output, "w") as handle:
        handle.write(f"module view_top ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
        handle.write(f"  ce_solver u_block (\n    {connections});\nendmodule\n")
    return 0


def table(files, output):
    figures = {}
    order = []
    corners = []
    for path in files:
        corner, side = re.search(r"arcs_(\w+)_(block|model)\.tsv$", path).groups()
        if corner not in corners:
            corners.append(corner)
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                key = (row["port"], row["arc"])
                if key not in order:
                    order.append(key)
                figures[(corner, side) + key] = row["ps"]
    lines = ["corner\tport\tarc\tblock_ps\tmodel_ps\tmodel_minus_block_ps"]
    missing = 0
    for corner in corners:
        for port, arc in order:
            block = figures.get((corner, "block", port, arc), "-")
            model = figures.get((corner, "model", port, arc), "-")
            if "-" in (block, model):
                difference = "-"
                missing += 1
            else:
                difference = f"{float(model) - float(block):.2f}"
            lines.append(f"{corner}\t{port}\t{arc}\t{block}\t{model}\t{difference}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing:
        print(f"arcs: {missing} arcs without a figure on one side")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper")
    make.add_argument("netlist")
    make.add_argument("output")
    merge = commands.add_parser("table")
    merge.add_argument("output")
    merge.add_argument("files", nargs="+")
    args = parser.parse_args()
    if args.command == "wrapper":
        return wrapper(args.netlist, args.output)
    return table(args.files, args.output)


if __name__ == "__main__":
    sys.exit(main())
