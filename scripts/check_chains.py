#!/usr/bin/env python3
"""Check a scan chain and group description against the balance and placement rules."""

import argparse
import fnmatch
import json
import re
import sys

CHAINS = 16
GROUPS = 4
TOLERANCE_UM = 0.5
SPARE_PREFIX = "spare_"
# A scan flop instance in a flat Verilog netlist: master, then the name,
# escaped or not
NETLIST_FLOP = re.compile(r"^\s*(SDF\w+)\s+\\?(\S+)\s*\(", re.MULTILINE)


def check(description, first_stage_patterns):
    errors = []
    chains = description["chains"]
    groups = {group["group"]: group for group in description["groups"]}
    total = description["scan_flops"]
    base = total // CHAINS

    if description["chain_length"] != base:
        errors.append(f"chain_length {description['chain_length']} but floor({total}/16) = {base}")
    if sorted(groups) != list(range(GROUPS)):
        errors.append(f"groups {sorted(groups)}, expected 0 to 3")
    if sorted(chain["chain"] for chain in chains) != list(range(CHAINS)):
        errors.append(f"chains {sorted(chain['chain'] for chain in chains)}, expected 0 to 15")

    # Every scan flop in exactly one chain
    owner = {}
    for chain in chains:
        for name, _, _ in chain["flops"]:
            if name in owner:
                errors.append(f"{name} is in chain {owner[name]} and chain {chain['chain']}")
            owner[name] = chain["chain"]
    if len(owner) != total:
        errors.append(f"{len(owner)} flops in chains, scan_flops says {total}")

    unscanned = {entry["instance"]: entry["reason"] for entry in description["unscanned"]}
    for name in sorted(set(owner) & set(unscanned)):
        errors.append(f"{name} is in chain {owner[name]} and on the unscanned list")
    first_stages = {name for name, reason in unscanned.items() if reason == "synchronizer first stage"}

    # Chains
    group_count = {group: 0 for group in groups}
    link_moves = {move["flop"]: move["group"] for move in description.get("link_moves", [])}
    traded = 0
    for chain in chains:
        number = chain["chain"]
        length = len(chain["flops"])
        if chain["group"] != number // 4:
            errors.append(f"chain {number} is in group {chain['group']}, expected {number // 4}")
        if chain["length"] != length:
            errors.append(f"chain {number} lists {length} flops but length {chain['length']}")
        if length not in (base, base + 1):
            errors.append(f"chain {number} has {length} flops, expected {base} or {base + 1}")
        if chain["scan_in"] != f"scan_in[{number}]" or chain["scan_out"] != f"scan_out[{number}]":
            errors.append(f"chain {number} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["inversions"] != length or chain["parity"] != length % 2:
            errors.append(f"chain {number} records {chain['inversions']} inversions, parity {chain['parity']}")
        if chain["group"] in group_count:
            group_count[chain["group"]] += length

        # A link register and the flop it traded places with may sit outside
        # their group's region, and only those that the description lists
        region = groups.get(chain["group"], {}).get("region")
        if region:
            x0, y0, x1, y1 = region
            for name, x, y in chain["flops"]:
                if not (x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM):
                    if link_moves.get(name) == chain["group"]:
                        traded += 1
                    else:
                        errors.append(f"chain {number}: {name} at ({x}, {y}) is outside group {chain['group']} {region}")

        if chain["flops"]:
            tail = chain["flops"][-1][0]
            if tail in first_stages or any(fnmatch.fnmatchcase(tail, pattern) for pattern in first_stage_patterns):
                errors.append(f"chain {number} ends on synchronizer first stage {tail}")

    # Groups
    for number, group in sorted(groups.items()):
        count = group_count.get(number, 0)
        if group["flops"] != count:
            errors.append(f"group {number} says {group['flops']} flops, its chains hold {count}")
        if not 4 * base <= count <= 4 * base + 4:
            errors.append(f"group {number} holds {count} flops, expected {4 * base} to {4 * base + 4}")

    return errors


def netlist_flops(description, netlist):
    """Scan flops of a netlist against the description: the spare flops
    (spare_*, flow/ce_solver/spares.tcl) are on no chain by design and are
    counted apart from any other flop off the chains. Nothing here is judged."""
    with open(netlist) as handle:
        found = {name: master for master, name in NETLIST_FLOP.findall(handle.read())}
    chained = {name for chain in description["chains"] for name, _, _ in chain["flops"]}
    unscanned = {entry["instance"] for entry in description["unscanned"]}
    spares = sorted(name for name in found if name.startswith(SPARE_PREFIX))
    off = sorted(name for name in found if name not in chained and not name.startswith(SPARE_PREFIX))
    masters = sorted({found[name] for name in spares})
    print(f"scan: netlist {netlist}: {len(found)} SDF flops, {len(found) - len(spares) - len(off)} of them on the chains")
    print(f"scan: spare flops off the chains: {len(spares)} (spare_*, {', '.join(masters) or 'none'}), not judged")
    if off:
        listed = sum(name in unscanned for name in off)
        print(f"scan: other SDF flops off the chains: {len(off)}, {listed} of them on the unscanned list, first {off[0]}")
    missing = len(chained - set(found))
    if missing:
        print(f"scan: {missing} chain flops of the description are not SDF flops of the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("description", help="scan chain description (JSON)")
    parser.add_argument("--first-stage", action="append", default=[], metavar="PATTERN",
                        help="instance pattern of synchronizer first stages, in addition to the unscanned list")
    parser.add_argument("--table", help="write chain, group, length and parity per line for the shift testbench")
    parser.add_argument("--names", help="write chain, position and flop per line, head first, for the shift testbench")
    parser.add_argument("--netlist", help="flat Verilog netlist of the layout: count its SDF flops off the chains, "
                        "spare flops (spare_*) apart; reported, not judged")
    args = parser.parse_args()

    with open(args.description) as handle:
        description = json.load(handle)

    errors = check(description, args.first_stage)
    for error in errors:
        print(f"scan: {error}")
    if errors:
        print(f"scan: FAIL, {len(errors)} errors in {args.description}")
        return 1

    base = description["chain_length"]
    lengths = sorted({len(chain["flops"]) for chain in description["chains"]})
    print(f"scan: PASS, {description['scan_flops']} flops, c = {base}, chain lengths {lengths}, "
          f"groups {[group['flops'] for group in sorted(description['groups'], key=lambda g: g['group'])]}")

    if args.netlist:
        try:
            netlist_flops(description, args.netlist)
        except OSError as error:
            print(f"scan: FAIL, cannot read the netlist: {error}")
            return 1

    if args.table:
        with open(args.table, "w") as table:
            for chain in sorted(description["chains"], key=lambda c: c["chain"]):
                table.write(f"{chain['chain']} {chain['group']} {chain['length']} {chain['parity']}\n")
    if args.names:
        with open(args.names, "w") as names:
            for chain in sorted(description["chains"], key=lambda c: c["chain"]):
                for position, (name, _, _) in enumerate(chain["flops"]):
                    names.write(f"{chain['chain']} {position} {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
