#!/usr/bin/env python3
"""Chain and group description of the hand-off views, checked against the routed netlist."""

import argparse
import csv
import json
import re
import sys


# Group g's shift clock is generated from tck with -edges {a*g+b a*g+c a*g+d},
# edge n of tck falling at (n - 1) half periods.
def shift_edges(sdc_text):
    period = re.search(r"create_clock\s+-name\s+tck\s+-period\s+([\d.]+)", sdc_text)
    edges = re.findall(r"\[expr\s*\{\s*(\d+)\s*\*\s*\$group\s*\+\s*(\d+)\s*\}\]", sdc_text)
    name = re.search(r"create_generated_clock\s+-name\s+(\w+)\$group", sdc_text)
    if not period or len(edges) != 3 or not name:
        return None
    half_ns = float(period.group(1)) / 2 / 1000.0
    return name.group(1), half_ns, [(int(a), int(b)) for a, b in edges]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="scan_chains.json of the results folder")
    parser.add_argument("unscanned", help="scan_unscanned.tsv of the results folder")
    parser.add_argument("shift_sdc", help="shift mode SDC")
    parser.add_argument("trace", help="chains traced in the routed database")
    parser.add_argument("output", help="description with the groups' shift edges")
    args = parser.parse_args()

    with open(args.chains) as handle:
        description = json.load(handle)
    with open(args.unscanned) as handle:
        unscanned = list(csv.DictReader(handle, delimiter="\t"))
    with open(args.trace) as handle:
        trace = list(csv.DictReader(handle, delimiter="\t"))
    with open(args.shift_sdc) as handle:
        edges = shift_edges(handle.read())

    errors = []
    if edges is None:
        errors.append(f"no tck period or group edges found in {args.shift_sdc}")

    # Shift edges
    if edges:
        clock, half_ns, ((a1, b1), (a2, b2), (a3, b3)) = edges
        for group in description["groups"]:
            g = group["group"]
            rise = (a1 * g + b1 - 1) * half_ns
            group["shift_clock"] = f"{clock}{g}"
            group["shift_edge"] = "rise"
            group["shift_edge_ns"] = round(rise, 3)
            group["shift_fall_ns"] = round((a2 * g + b2 - 1) * half_ns, 3)
            group["frame_ns"] = round((a3 * g + b3 - a1 * g - b1) * half_ns, 3)

    # Routed chains
    routed = {}
    broken = {}
    for row in trace:
        chain = int(row["chain"])
        if row["kind"] == "broken":
            broken[chain] = row["instance"]
        else:
            routed.setdefault(chain, []).append((row["instance"], row["clock_gate"]))
    gates = {group["group"]: group.get("clock_gate") for group in description["groups"]}

    required = ("group", "length", "scan_in", "scan_out", "flops")
    for chain in description["chains"]:
        number = chain.get("chain")
        missing = [key for key in required if key not in chain]
        if missing:
            errors.append(f"chain {number} has no {', '.join(missing)}")
            continue
        if number in broken:
            errors.append(f"chain {number} in the routed netlist: {broken[number]}")
        names = [flop[0] for flop in chain["flops"]]
        wired = [name for name, _ in routed.get(number, [])]
        if names != wired:
            first = next((i for i, (x, y) in enumerate(zip(names, wired)) if x != y), min(len(names), len(wired)))
            errors.append(f"chain {number}: described {len(names)} flops, routed {len(wired)}, first difference at {first}")
        gate = gates.get(chain["group"])
        if not gate:
            errors.append(f"group {chain['group']} of chain {number} has no clock gate")
            continue
        strays = [name for name, found in routed.get(number, []) if found != gate]
        if strays:
            errors.append(f"chain {number}: {len(strays)} flops not clocked by {gate}, first {strays[0]}")

    listed = {entry["instance"] for entry in description.get("unscanned", [])}
    tabled = {row["instance"].replace("\\", "") for row in unscanned}
    if listed != tabled:
        errors.append(f"unscanned: {len(listed)} in the description, {len(tabled)} in {args.unscanned}, "
                      f"{len(listed ^ tabled)} differ")

    for error in errors:
        print(f"scan views: {error}")
    if errors:
        print(f"scan views: FAIL, {len(errors)} errors")
        return 1

    description = {"generated": "by scripts/scan_views.py (make views) from the final layout's chain "
                                "description, traced through the routed netlist; do not edit",
                   **description}
    with open(args.output, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    flops = sum(len(names) for names in routed.values())
    print(f"scan views: PASS, {len(description['chains'])} chains and {flops} flops as routed, "
          f"{len(gates)} group gates, {len(listed)} unscanned")
    for group in description["groups"]:
        print(f"scan views: group {group['group']} gate {group['clock_gate']} shift {group.get('shift_clock')} "
              f"rises at {group.get('shift_edge_ns')} ns of a {group.get('frame_ns')} ns frame")
    return 0


if __name__ == "__main__":
    sys.exit(main())
