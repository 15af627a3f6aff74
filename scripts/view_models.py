#!/usr/bin/env python3
"""Late and early Liberty timing models of one corner, from write_timing_model's
structure and the block's own figures with the derates."""

import argparse
import csv
import re
import sys

CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
DELAYS = {"rising_edge": "rise", "falling_edge": "fall"}
INSERTION = {"min_clock_tree_path": "insertion_min", "max_clock_tree_path": "insertion_max"}
TRANSITION = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


class ModelError(Exception):
    pass


def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def load_figures(model_dir, corner):
    figures = {}
    for row in read_rows(f"{model_dir}/figures_{corner}.tsv"):
        figures[(row["port"], row["kind"], row["clock"], row["edge"], row["transition"])] = row["ps"]
    tables = {}
    for row in read_rows(f"{model_dir}/tables_{corner}.tsv"):
        key = (row["port"], row["kind"], row["clock"], row["edge"], row["transition"])
        tables.setdefault(key, {})[float(row["load_ff"])] = row["ps"]
    insertion = {}
    for row in read_rows(f"{model_dir}/insertion_{corner}.tsv"):
        insertion[(row["port"], row["kind"], row["clock_edge"], row["register_edge"])] = float(row["ps"])
    loads = {row["port"]: float(row["load_ff"]) for row in read_rows(f"{model_dir}/loads_{corner}.tsv")}
    return figures, tables, insertion, loads


def parse_group(lines):
    """Attributes and tables of one timing() group as write_timing_model writes it."""
    attributes = {}
    tables = []
    table = None
    for line in lines[1:-1]:
        text = line.strip()
        match = re.match(r"(\w+)\((\w+)\) \{$", text)
        if match:
            table = {"name": match.group(1), "template": match.group(2), "index": None, "values": None}
            tables.append(table)
            continue
        if text == "}":
            table = None
            continue
        match = re.match(r'(index_1|values)\("([^"]*)"\);$', text)
        if match and table is not None:
            table["index" if match.group(1) == "index_1" else "values"] = match.group(2)
            continue
        match = re.match(r'(\w+) : "?([^";]+)"?;$', text)
        if match and table is None:
            attributes[match.group(1)] = match.group(2)
            continue
        raise ModelError(f"unread line in a timing group: {text}")
    return attributes, tables


def group_text(indent, attributes, tables):
    unknown = set(attributes) - {"related_pin", "timing_sense", "timing_type"}
    if unknown:
        raise ModelError(f"timing group attributes {sorted(unknown)} are not carried over")
    inner = indent + "  "
    lines = [f"{indent}timing() {{"]
    for name in ("related_pin", "timing_sense", "timing_type"):
        if name in attributes:
            value = f'"{attributes[name]}"' if name == "related_pin" else attributes[name]
            lines.append(f"{inner}{name} : {value};")
    for table in tables:
        lines.append(f"{inner}{table['name']}({table['template']}) {{")
        if table["index"] is not None:
            lines.append(f'{inner}  index_1("{table["index"]}");')
        lines.append(f'{inner}  values("{table["values"]}");')
        lines.append(f"{inner}}}")
    lines.append(f"{indent}}}")
    return lines


def rebuild_group(pin, attributes, tables, figures, delay_tables, insertion, loads, drops):
    """The group as it goes into the late and the early model, or None where it is dropped."""
    kind = attributes.get("timing_type")
    related = attributes.get("related_pin")
    late, early = [], []
    if kind in CHECKS:
        check, edge = CHECKS[kind]
        for table in tables:
            if table["name"] not in TRANSITION:
                raise ModelError(f"{pin} {kind}: unexpected table {table['name']}")
        clocked = {transition: figures[(pin, check, related, edge, transition)] for transition in ("rise", "fall")
                   if (pin, check, related, edge, transition) in figures}
        unclocked = any((pin, check, related, "-", transition) in figures for transition in ("rise", "fall"))
        if not clocked and unclocked:
            drops.append(f"{pin} {kind} {related}: bounded without a clock edge in the block")
            return None
        if not clocked:
            raise ModelError(f"{pin} {kind} {related}: no figure in the block")
        for transition, value in clocked.items():
            table = {"name": f"{transition}_constraint", "template": "scalar", "index": None, "values": f"{float(value):.5f}"}
            late.append(table)
            early.append(table)
        return late, early

    if kind in DELAYS:
        edge = DELAYS[kind]
        slews = {table["name"]: table for table in tables if table["name"].endswith("_transition")}
        pairs = {transition: (delay_tables.get((pin, "late", related, edge, transition)),
                              delay_tables.get((pin, "early", related, edge, transition)))
                 for transition in ("rise", "fall")}
        present = [table for pair in pairs.values() for table in pair if table is not None]
        unclocked = any((pin, side, related, "-", transition) in figures
                        for side in ("late", "early") for transition in ("rise", "fall"))
        if not present and unclocked:
            drops.append(f"{pin} {kind} {related}: bounded without a clock edge in the block")
            return None
        if not present:
            raise ModelError(f"{pin} {kind} {related}: no figure in the block")
        for transition, (late_table, early_table) in pairs.items():
            if late_table is None and early_table is None:
                continue
            if late_table is None or early_table is None:
                raise ModelError(f"{pin} {kind} {related} {transition}: late and early figures do not pair")
            slew = slews.get(f"{transition}_transition")
            if slew is None:
                raise ModelError(f"{pin} {kind} {related}: no {transition} slew table in the raw model")
            for side, table in (("late", late_table), ("early", early_table)):
                own = figures.get((pin, side, related, edge, transition))
                load = loads.get(pin)
                if own is None or load is None or load not in table:
                    raise ModelError(f"{pin} {kind} {related} {transition}: no {side} figure at the port's own load")
                # The sweep reads the output nets' parasitics again after each
                # load, since a load set later is otherwise timed wrongly
                if abs(float(own) - float(table[load])) > 0.01:
                    raise ModelError(f"{pin} {kind} {related} {transition}: {side} delay {table[load]} ps at "
                                     f"{load} fF in the sweep, {own} ps at the constraints' own load")
            index = ", ".join(f"{load:.4f}" for load in sorted(late_table))
            if sorted(late_table) != sorted(early_table):
                raise ModelError(f"{pin} {kind} {related} {transition}: late and early loads differ")
            for target, table in ((late, late_table), (early, early_table)):
                target.append({"name": f"cell_{transition}", "template": slew["template"], "index": index,
                               "values": ",".join(f"{float(table[load]):.5f}" for load in sorted(table))})
                target.append(slew)
        return late, early

    if kind in INSERTION:
        negative = attributes.get("timing_sense") == "negative_unate"
        for table in tables:
            register_edge = TRANSITION[table["name"]]
            clock_edge = {"rise": "fall", "fall": "rise"}[register_edge] if negative else register_edge
            value = insertion.get((pin, INSERTION[kind], clock_edge, register_edge))
            if value is None:
                raise ModelError(f"{pin} {kind}: no {clock_edge} to {register_edge} latency in the block")
            fixed = dict(table, values=f"{value:.5f}")
            late.append(fixed)
            early.append(fixed)
        return late, early

    raise ModelError(f"{pin}: timing type {kind} is not handled")


def covered(figures, kept):
    """Clocked figures of the block that no group of the model carries."""
    missing = []
    for (port, kind, clock, edge, transition), value in figures.items():
        if edge == "-":
            continue
        if (port, kind, clock, edge) not in kept:
            missing.append(f"{port} {kind} {clock} {edge} {transition}")
    return missing


def write(raw, model_dir, corner, late_path, early_path):
    figures, tables, insertion, loads = load_figures(model_dir, corner)
    with open(raw) as handle:
        lines = handle.read().split("\n")

    late, early = [], []
    drops = []
    kept = set()
    pin = None
    output = False
    position = 0
    while position < len(lines):
        line = lines[position]
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\) \{$', text)
        if match:
            pin, output = match.group(1), False
        if text.startswith("direction :"):
            output = text == "direction : output;"
        if output and re.match(r"capacitance : [\d.]+;$", text):
            # The tables count the port's own wiring already, so a pin
            # capacitance here would load it twice at the top
            line = re.sub(r"[\d.]+;", "0.0000;", line)
        if text == "timing() {":
            depth, end = 0, position
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
                end += 1
            attributes, group_tables = parse_group(lines[position:end + 1])
            indent = line[:len(line) - len(line.lstrip())]
            groups = rebuild_group(pin, attributes, group_tables, figures, tables, insertion, loads, drops)
            if groups:
                kind = attributes.get("timing_type")
                if kind in CHECKS:
                    kept.add((pin, CHECKS[kind][0], attributes["related_pin"], CHECKS[kind][1]))
                elif kind in DELAYS:
                    for side in ("late", "early"):
                        kept.add((pin, side, attributes["related_pin"], DELAYS[kind]))
                late.extend(group_text(indent, attributes, groups[0]))
                early.extend(group_text(indent, attributes, groups[1]))
            position = end + 1
            continue
        late.append(line)
        early.append(line)
        position += 1

    missing = covered(figures, kept)
    if missing:
        raise ModelError(f"{len(missing)} clocked figures of the block have no group in the model, "
                         f"such as {', '.join(missing[:5])}")
    for path, side, other in ((late_path, "late", "early"), (early_path, "early", "late")):
        text = "\n".join(late if side == "late" else early)
        name = f"ce_solver_{corner}" + ("" if side == "late" else "_early")
        text, count = re.subn(r"^library \(\w+\) \{", f"library ({name}) {{", text, count=1, flags=re.M)
        note = (f"Generated by flow/ce_solver/views.tcl and scripts/view_models.py (make views) from the final "
                f"layout at the {corner} corner in functional mode. {side.capitalize()} delays with the "
                f"constraints' derates, read with read_liberty -{'max' if side == 'late' else 'min'} beside the "
                f"{other} model. Do not edit.")
        text, found = re.subn(r'comment\s*: "[^"]*";', f'comment                        : "{note}";', text, count=1)
        if not count or not found:
            raise ModelError(f"no library or comment line in {raw}")
        with open(path, "w") as handle:
            handle.write(text)
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model_dir")
    parser.add_argument("corner")
    parser.add_argument("late")
    parser.add_argument("early")
    args = parser.parse_args()
    try:
        drops = write(f"{args.model_dir}/raw_{args.corner}.lib", args.model_dir, args.corner, args.late, args.early)
    except (ModelError, OSError, KeyError, ValueError) as error:
        print(f"models: {args.corner}: {error}")
        return 1
    for drop in drops:
        print(f"models: {args.corner}: dropped {drop}")
    print(f"models: {args.corner}: wrote {args.late} and {args.early}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
