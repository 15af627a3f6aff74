#!/usr/bin/env python3
"""Wrapper for the timing models, and every boundary arc of the models against the block's own timing."""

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


# Port classes, and whether the block must time every port of one
CLASSES = [
    ("covariance link", r"cov_", True),
    ("tap link", r"tap_", True),
    ("ring", r"ring_(in|out)_", True),
    ("TAP", r"jtag_(tms|tdi|tdo|tdo_en|trst_n)$", True),
    ("resets and strap", r"(rst_n|ring_rst_n|ring_block_id\[\d+\])$", True),
    ("scan", r"scan_", False),
    ("clocks", r"(clk|ring_clk|jtag_tck)$", False),
]
KINDS = ["setup", "hold", "late", "early", "insertion_min", "insertion_max"]
TOLERANCE = 1.0


def port_class(port):
    for name, pattern, _ in CLASSES:
        if re.match(pattern, port):
            return name
    return None


def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def optimism(kind, difference):
    """How far the model lets the top pass what the block fails, in ps."""
    if kind == "early":
        return difference
    if kind in ("setup", "hold", "late"):
        return -difference
    return abs(difference)


def insertion_figures(path):
    from view_models import INSERTION, TRANSITION, parse_group
    with open(path) as handle:
        lines = handle.read().split("\n")
    figures = {}
    pin = None
    for position, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\) \{$', line)
        if match:
            pin = match.group(1)
        if line.strip() != "timing() {":
            continue
        end, depth = position, 0
        while True:
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
            end += 1
        attributes, tables = parse_group(lines[position:end + 1])
        kind = INSERTION.get(attributes.get("timing_type"))
        if not kind:
            continue
        negative = attributes.get("timing_sense") == "negative_unate"
        for table in tables:
            register_edge = TRANSITION[table["name"]]
            clock_edge = {"rise": "fall", "fall": "rise"}[register_edge] if negative else register_edge
            figures[(pin, kind, clock_edge, register_edge)] = float(table["values"])
    return figures


def compare(view_dir, corners):
    lines = ["corner\tclass\tport\tkind\tclock\tedge\ttransition\tblock_ps\tmodel_ps\tmodel_minus_block_ps\tverdict"]
    summary = {}
    failures = []
    for corner in corners:
        block = {}
        ports = set()
        for row in read_rows(f"{view_dir}/models/figures_{corner}.tsv"):
            block[(row["port"], row["kind"], row["clock"], row["edge"], row["transition"])] = row["ps"]
            ports.add(row["port"])
        model = {(row["port"], row["kind"], row["clock"], row["edge"], row["transition"]): row["ps"]
                 for row in read_rows(f"{view_dir}/arcs_{corner}_model.tsv")}
        with open(f"{view_dir}/ports.tsv") as handle:
            every_port = [row["port"] for row in csv.DictReader(handle, delimiter="\t") if row["port"] not in ("VDD", "VSS")]
        for port in every_port:
            name = port_class(port)
            if name is None:
                failures.append(f"{corner}: port {port} is in no class")
            elif dict((entry[0], entry[2]) for entry in CLASSES)[name] and port not in ports:
                failures.append(f"{corner}: {port} ({name}) has no figure in the block")
        unclocked = {key[:3] for key, value in block.items() if value == "unclocked"}

        def record(key, block_value, model_value, verdict, difference=None):
            port, kind = key[0], key[1]
            name = port_class(port) or "-"
            lines.append("\t".join([corner, name, *key, block_value, model_value,
                                    "-" if difference is None else f"{difference:.3f}", verdict]))
            entry = summary.setdefault((name, kind, corner), {"arcs": 0, "differences": [], "unclocked": 0})
            if verdict == "unclocked":
                entry["unclocked"] += 1
            else:
                entry["arcs"] += 1
            if difference is not None:
                entry["differences"].append(difference)

        for key in sorted(set(block) | set(model)):
            block_value, model_value = block.get(key), model.get(key)
            if block_value == "unclocked":
                if any(other[:3] == key[:3] for other in model):
                    failures.append(f"{corner}: {' '.join(key)} is bounded without a clock edge in the block "
                                    "but has an arc in the model")
                record(key, "unclocked", "-", "unclocked")
                continue
            if block_value is None and key[:3] in unclocked:
                failures.append(f"{corner}: {' '.join(key)} has an arc in the model only")
                record(key, "-", model_value, "model only")
                continue
            if block_value is None or model_value is None:
                where = "the model" if model_value is None else "the block"
                failures.append(f"{corner}: {' '.join(key)} has no figure in {where}")
                record(key, block_value or "-", model_value or "-", "missing")
                continue
            difference = float(model_value) - float(block_value)
            verdict = "optimistic" if optimism(key[1], difference) > TOLERANCE else "ok"
            if verdict != "ok":
                failures.append(f"{corner}: {' '.join(key)} optimistic by {optimism(key[1], difference):.3f} ps "
                                f"(block {block_value}, model {model_value})")
            record(key, block_value, model_value, verdict, difference)

        block_insertion = {(row["port"], row["kind"], row["clock_edge"], row["register_edge"]): float(row["ps"])
                           for row in read_rows(f"{view_dir}/models/insertion_{corner}.tsv")}
        for suffix in ("", "_early"):
            liberty = insertion_figures(f"{view_dir}/ce_solver_{corner}{suffix}.lib")
            for key in sorted(set(block_insertion) | set(liberty)):
                if key not in block_insertion or key not in liberty:
                    failures.append(f"{corner}: insertion {' '.join(key)} only in "
                                    f"{'the model' if key in liberty else 'the block'} ({suffix or '_late'})")
                    continue
                difference = liberty[key] - block_insertion[key]
                verdict = "ok" if abs(difference) <= TOLERANCE else "differs"
                if verdict != "ok":
                    failures.append(f"{corner}: insertion {' '.join(key)} differs by {difference:.3f} ps")
                if suffix == "":
                    record((key[0], key[1], key[0], key[2], key[3]), f"{block_insertion[key]:.3f}",
                           f"{liberty[key]:.3f}", verdict, difference)

    with open(f"{view_dir}/arcs.tsv", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    table = ["class\tkind\tcorner\tarcs\tunclocked\tlowest_ps\thighest_ps\tmost_optimistic_ps"]
    for name, _, _ in CLASSES:
        if not any(key[0] == name for key in summary):
            table.extend(f"{name}\t-\t{corner}\t0\t0\t-\t-\t-" for corner in corners)
            continue
        for kind in KINDS:
            for corner in corners:
                entry = summary.get((name, kind, corner))
                if not entry:
                    continue
                values = entry["differences"]
                if values:
                    worst = max(optimism(kind, value) for value in values)
                    figures = [f"{min(values) + 0.0:.3f}", f"{max(values) + 0.0:.3f}", f"{worst + 0.0:.3f}"]
                else:
                    figures = ["-", "-", "-"]
                table.append("\t".join([name, kind, corner, str(entry["arcs"]), str(entry["unclocked"]), *figures]))
    with open(f"{view_dir}/arc_classes.tsv", "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))
    for failure in failures[:40]:
        print(f"arcs: {failure}")
    if len(failures) > 40:
        print(f"arcs: {len(failures) - 40} more")
    print(f"arcs: {'FAIL, ' + str(len(failures)) + ' errors' if failures else 'PASS'} "
          f"(model minus block, {TOLERANCE:.0f} ps allowed toward optimism)")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper")
    make.add_argument("netlist")
    make.add_argument("output")
    check = commands.add_parser("compare")
    check.add_argument("view_dir")
    check.add_argument("corners", nargs="+")
    args = parser.parse_args()
    if args.command == "wrapper":
        return wrapper(args.netlist, args.output)
    return compare(args.view_dir, args.corners)


if __name__ == "__main__":
    sys.exit(main())
