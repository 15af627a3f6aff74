#!/usr/bin/env python3
"""Check the copied hand-off views and that every view gives the same ports."""

import argparse
import csv
import filecmp
import os
import re
import sys


def bits(declarations):
    names = set()
    for width, name in declarations:
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            names.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            names.add(name)
    return names


def netlist_ports(path):
    declarations = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*(wire|[A-Za-z]\w*_ASAP7_)", line):
                break
            match = re.match(r"\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                declarations.append((match.group(1), match.group(2)))
    return bits(declarations)


def lef_pins(path):
    with open(path) as handle:
        return set(re.findall(r"^  PIN (\S+)$", handle.read(), flags=re.M))


def liberty_pins(path):
    with open(path) as handle:
        text = handle.read()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, flags=re.M)
    return cells, set(re.findall(r"^\s*pin\(\"?([^\")]+)\"?\)", text, flags=re.M))


def first_delays(path):
    """The first cell_rise value of each output pin's first arc."""
    delays = {}
    pin = None
    waiting = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
            if match:
                pin, waiting = match.group(1), False
            elif "cell_rise(" in line and pin not in delays:
                waiting = True
            elif waiting and "values(" in line:
                delays[pin] = float(re.findall(r"-?[\d.]+", line.split("values(")[1])[0])
                waiting = False
    return delays


def gds_summary(path, outline):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.top_cells()[0]
    box = top.dbbox()
    values = [float(value) for value in outline.split()]
    xs, ys = sorted(set(values[0::2])), sorted(set(values[1::2]))
    # Shapes strictly inside the notch, on any layer, flattened
    notch = db.Box(int((xs[1] + 0.01) / layout.dbu), int((ys[1] + 0.01) / layout.dbu),
                   int((xs[2] - 0.01) / layout.dbu), int((ys[2] - 0.01) / layout.dbu))
    in_notch = 0
    for layer in layout.layer_indexes():
        iterator = top.begin_shapes_rec_touching(layer, notch)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_polygon() or shape.is_box() or shape.is_path() or shape.is_simple_polygon():
                region = db.Region(shape.polygon.transformed(iterator.trans()))
                if not (region & db.Region(notch)).is_empty():
                    in_notch += 1
            iterator.next()
    return tops, box, (xs[0], ys[0], xs[2], ys[2]), layout.layers(), in_notch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view_dir")
    parser.add_argument("results")
    parser.add_argument("spef_dir")
    args = parser.parse_args()
    view = args.view_dir
    errors = []
    notes = []

    def same(copy, source):
        if not os.path.isfile(copy) or not filecmp.cmp(copy, source, shallow=False):
            errors.append(f"{copy} differs from {source}")
            return False
        return True

    # Copies
    same(f"{view}/6_final.gds", f"{args.results}/6_final.gds")
    same(f"{view}/6_final.v", f"{args.results}/6_final.v")
    for mode in ("func", "shift", "capture"):
        same(f"{view}/{mode}.sdc", f"constraints/{mode}.sdc")
    for corner in ("SS", "FF", "TT"):
        copy = f"{view}/ce_solver_{corner}.spef"
        if same(copy, f"{args.spef_dir}/{corner}.spef"):
            with open(copy) as handle:
                header = handle.read(4096)
            design = re.search(r'^\*DESIGN "(\S+)"', header, flags=re.M)
            if not design or design.group(1) != "ce_solver":
                errors.append(f"{copy} is not the SPEF of ce_solver")
            nets = sum(1 for line in open(copy) if line.startswith("*D_NET"))
            notes.append(f"SPEF {corner}: {nets} nets, {os.path.getsize(copy) / 1e6:.1f} MB")

    # GDS
    with open(f"{view}/outline.txt") as handle:
        outline = handle.read()
    tops, box, expected, layers, in_notch = gds_summary(f"{view}/6_final.gds", outline)
    if tops != ["ce_solver"]:
        errors.append(f"GDS top cells {tops}")
    corners = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > 0.001 for a, b in zip(corners, expected)):
        errors.append(f"GDS extent {corners}, outline {expected}")
    if in_notch:
        errors.append(f"GDS has {in_notch} shapes inside the notch")
    notes.append(f"GDS: top cell {tops[0]}, {box.width():.3f} x {box.height():.3f} um, "
                 f"{layers} layers, {in_notch} shapes in the notch")

    # Ports of every view
    with open(f"{view}/ports.tsv") as handle:
        routed = {row["port"] for row in csv.DictReader(handle, delimiter="\t")}
    signal = routed - {"VDD", "VSS"}
    views = {"netlist": netlist_ports(f"{view}/6_final.v"), "LEF": lef_pins(f"{view}/ce_solver.lef") - {"VDD", "VSS"}}
    models = [f"{corner}{side}" for corner in ("slow", "fast") for side in ("", "_early")]
    for model in models:
        cells, pins = liberty_pins(f"{view}/ce_solver_{model}.lib")
        if cells != ["ce_solver"]:
            errors.append(f"Liberty {model} has cells {cells}")
        views[f"Liberty {model}"] = pins
    for name, ports in views.items():
        if ports != signal:
            errors.append(f"{name}: {len(ports - signal)} ports not in the database, "
                          f"{len(signal - ports)} database ports missing")
    delays = {model: first_delays(f"{view}/ce_solver_{model}.lib") for model in models}
    for side in ("", "_early"):
        slow, fast = delays[f"slow{side}"], delays[f"fast{side}"]
        slower = [pin for pin in slow if pin in fast and fast[pin] >= slow[pin]]
        if not slow or slower or set(slow) != set(fast):
            errors.append(f"fast{side} model: {len(slower)} of {len(slow)} delay arcs not faster than the slow one's")
        else:
            ratio = sum(fast[pin] / slow[pin] for pin in slow) / len(slow)
            notes.append(f"Liberty {side.strip('_') or 'late'}: {len(slow)} pins with delay arcs, each faster at fast, "
                         f"by a mean ratio of {ratio:.2f}")
    for corner in ("slow", "fast"):
        late, early = delays[corner], delays[f"{corner}_early"]
        later = [pin for pin in late if pin in early and early[pin] > late[pin]]
        if later or set(late) != set(early):
            errors.append(f"{corner}: {len(later)} pins whose early delay exceeds the late one, "
                          f"{len(set(late) ^ set(early))} pins in one model only")
    notes.append(f"ports: {len(signal)} signal ports alike in the database, " + ", ".join(views))

    for note in notes:
        print(f"views: {note}")
    for error in errors:
        print(f"views: {error}")
    print(f"views: {'FAIL, ' + str(len(errors)) + ' errors' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
