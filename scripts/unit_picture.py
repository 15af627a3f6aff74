# Generates doc/layout_units.png (make layout-units ODB=...): placed cells coloured by unit
import re
import sys
from collections import Counter, defaultdict

# Unit of a hierarchical name: the first pattern that matches wins
UNITS = [
    ("lanes", "lanes", 0x1f77b4, r"u_solver_core\.u_mv_engine\.g_lane\["),
    ("engine", "mv_engine copy, queue, sums", 0x9ecae1, r"u_solver_core\.u_mv_engine\."),
    ("scalar", "scalar and update", 0xd62728, r"u_solver_core\.(u_reduce_scalar|g_update\[)"),
    ("tap_out", "tap output", 0x9467bd, r"u_solver_core\.u_tap_out\."),
    ("sequencer", "sequencer", 0xff7f0e, r"u_solver_core\."),
    ("covariance", "covariance", 0x2ca02c, r"u_cov_(in|assembly)\."),
    ("memory", "memory wrappers", 0x8c564b, r"(g_ws|g_work)\[\d+\]\.|u_(xcorr|kernel)_ram\."),
    ("control", "ring, TAP, MBIST, clocks, scan", 0xe377c2,
     r"u_(ring_if|jtag_tap|mbist|clock_control|core_reset)\.|u_scan_"),
]
OTHER = [("unassigned", "unassigned", 0x808080), ("tapcell", "tap cells", 0xc8c8c8)]

# Nets with more pins than this (clocks, resets, enables, selects) carry no unit
UNIT_FANOUT = 20

# Fill and decap cells cover every free site of a routed block and take no unit
HIDDEN_TYPES = ("CORE_SPACER",)
HIDDEN_MASTERS = re.compile(r"^(FILLER|DECAP)")


def unit_of(name):
    name = name.replace("\\", "")
    for key, _, _, pattern in UNITS:
        if re.match(pattern, name):
            return key
    return None


def microns(value):
    return value / 1000.0


def box_text(box):
    return " ".join(f"{microns(value):.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def write_cells(database, cells):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    # Units by name: the instance's own, else a driven net's. Synthesis names
    # most combinational cells by number, so those start without a unit.
    instances = []
    units = []
    named = []
    net_members = defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in HIDDEN_TYPES or HIDDEN_MASTERS.match(master.getName()):
            continue
        index = len(instances)
        instances.append(inst)
        unit = "tapcell" if master.getType() == "CORE_WELLTAP" else unit_of(inst.getName())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            net_members[net.getName()].append(index)
            if unit is None and iterm.isOutputSignal():
                unit = unit_of(net.getName())
        units.append(unit)
        named.append(unit is not None)
    nets_of = defaultdict(list)
    for members in net_members.values():
        if len(members) <= UNIT_FANOUT:
            for index in members:
                nets_of[index].append(members)

    # The others take the majority unit of the nearest named cells
    order = {key: rank for rank, (key, *_rest) in enumerate(UNITS)}
    frontier = [index for index, unit in enumerate(units) if unit not in (None, "tapcell")]
    while frontier:
        votes = defaultdict(Counter)
        for index in frontier:
            for members in nets_of[index]:
                for other in members:
                    if units[other] is None:
                        votes[other][units[index]] += 1
        frontier = sorted(votes)
        for index in frontier:
            count = votes[index]
            units[index] = min(count, key=lambda key: (-count[key], order[key]))

    with open(cells, "w") as out:
        die = block.getDieAreaPolygon().getPoints()
        out.write("die " + " ".join(f"{microns(point.getX()):.3f} {microns(point.getY()):.3f}" for point in die) + "\n")
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                name = inst.getName().replace("\\", "")
                out.write(f"macro {name} {box_text(inst.getBBox())}\n")
        for blockage in block.getBlockages():
            if blockage.isSoft():
                out.write(f"blockage {box_text(blockage.getBBox())}\n")
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = bterm.getBBox()
            out.write(f"pin {bterm.getName()} {microns((box.xMin() + box.xMax()) / 2):.3f} "
                      f"{microns((box.yMin() + box.yMax()) / 2):.3f}\n")
        for inst, unit in zip(instances, units):
            out.write(f"cell {unit or 'unassigned'} {box_text(inst.getBBox())}\n")

    area = Counter()
    cells_named = Counter()
    cells_total = Counter()
    for inst, unit, by_name in zip(instances, units, named):
        unit = unit or "unassigned"
        master = inst.getMaster()
        area[unit] += microns(master.getWidth()) * microns(master.getHeight())
        cells_total[unit] += 1
        cells_named[unit] += by_name
    print(f"{'unit':<12} {'cells':>7} {'by name':>7} {'um2':>8}")
    for unit in [key for key, *_rest in UNITS] + [key for key, *_rest in OTHER]:
        print(f"{unit:<12} {cells_total[unit]:7d} {cells_named[unit]:7d} {area[unit]:8.0f}")


def draw(cells, out, title):
    import pya

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    styles = [(key, label, colour) for key, label, colour, _ in UNITS] + OTHER
    layers = {key: layout.layer(number + 1, 0) for number, (key, *_rest) in enumerate(styles)}
    outline = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    blockage_layer = layout.layer(102, 0)
    pin_layer = layout.layer(103, 0)
    text_layer = layout.layer(104, 0)

    area = Counter()
    pins = defaultdict(list)
    with open(cells) as lines:
        for line in lines:
            kind, *fields = line.split()
            if kind == "cell":
                unit = fields[0]
                x0, y0, x1, y1 = map(float, fields[1:])
                top.shapes(layers[unit]).insert(pya.DBox(x0, y0, x1, y1))
                area[unit] += (x1 - x0) * (y1 - y0)
            elif kind == "die":
                values = list(map(float, fields))
                points = [pya.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                top.shapes(outline).insert(pya.DPolygon(points))
                die = pya.DPolygon(points).bbox()
            elif kind == "macro":
                name = fields[0]
                x0, y0, x1, y1 = map(float, fields[1:])
                top.shapes(macro_layer).insert(pya.DBox(x0, y0, x1, y1))
                label = re.sub(r"^(g_\w+)\[(\d+)\]\.u_(\w+)\.u_macro$", r"\3\2", name)
                label = re.sub(r"^u_(\w+)\.u_macro$", r"\1", label)
                centre = pya.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
                turn = pya.DTrans.R90 if y1 - y0 > x1 - x0 else pya.DTrans.R0
                size = max(2.3, min(2.6, 0.9 * max(x1 - x0, y1 - y0) / len(label)))
                text = pya.DText(label, pya.DTrans(turn, centre.to_v()), size, 2)
                text.halign = pya.HAlign.HAlignCenter
                text.valign = pya.VAlign.VAlignCenter
                top.shapes(text_layer).insert(text)
            elif kind == "blockage":
                top.shapes(blockage_layer).insert(pya.DBox(*map(float, fields)))
            elif kind == "pin":
                name = fields[0]
                x, y = map(float, fields[1:])
                top.shapes(pin_layer).insert(pya.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))
                group = ("covariance pins" if name.startswith("cov_") else "tap pins" if name.startswith("tap_")
                         else "clk, rst_n" if name in ("clk", "rst_n") else "ring, JTAG, scan pins")
                pins[group].append((x, y))

    # Pin groups, named outside the edge they sit on
    for group, points in pins.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        if group == "covariance pins":
            spot, turn, valign = pya.DVector(-3.0, sum(ys) / len(ys)), pya.DTrans.R90, pya.VAlign.VAlignBottom
        elif group == "tap pins":
            spot, turn, valign = pya.DVector(die.center().x + 20.0, die.center().y + 25.0), pya.DTrans.R0, pya.VAlign.VAlignCenter
        elif group == "clk, rst_n":
            spot, turn, valign = pya.DVector(sum(xs) / len(xs), -3.0), pya.DTrans.R0, pya.VAlign.VAlignTop
        else:
            spot, turn, valign = pya.DVector((min(xs) + max(xs)) / 2, -3.0), pya.DTrans.R0, pya.VAlign.VAlignTop
        text = pya.DText(group, pya.DTrans(turn, spot), 3.5, 2)
        text.halign = pya.HAlign.HAlignCenter
        text.valign = valign
        top.shapes(text_layer).insert(text)

    # Legend east of the die, with each unit's share of the standard cell area
    total = sum(area.values())
    left = die.right + 10.0
    row = die.top - 6.0
    for key, label, _ in styles:
        top.shapes(layers[key]).insert(pya.DBox(left, row - 2.5, left + 6.0, row + 2.5))
        text = pya.DText(f"{label}  {100.0 * area[key] / total:.0f}%", pya.DTrans(pya.DVector(left + 9.0, row)), 3.2, 2)
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
        row -= 9.0
    for layer, label in ((macro_layer, "macro"), (blockage_layer, "soft blockage")):
        top.shapes(layer).insert(pya.DBox(left, row - 2.5, left + 6.0, row + 2.5))
        text = pya.DText(label, pya.DTrans(pya.DVector(left + 9.0, row)), 3.2, 2)
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
        row -= 9.0

    # Caption, a line for each comma-separated part, so a long path stays in the picture
    for number, line in enumerate(reversed(title.split(", "))):
        caption = pya.DText(line, pya.DTrans(pya.DVector(left, die.bottom + 2.0 + 5.0 * number)), 3.0, 2)
        top.shapes(text_layer).insert(caption)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()
    drawn = [(text_layer, 0x000000, 0x000000, 1, 1), (pin_layer, 0x000000, 0x000000, 0, 1),
             (macro_layer, 0xffffff, 0x000000, 1, 2), (blockage_layer, 0x606060, 0x606060, 5, 1),
             (outline, 0xffffff, 0x000000, 1, 2)]
    drawn += [(layers[key], colour, colour, 0, 1) for key, _, colour in styles]
    for layer, fill, frame, dither, width in drawn:
        info = layout.get_info(layer)
        props = pya.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(pya.DBox(die.left - 8.0, die.bottom - 9.0, left + 100.0, die.top + 3.0))
    view.save_image(out, 1000, 560)


# openroad -python lists the cells (DATABASE CELLS), klayout -rd cells= out= title= draws them
if "cells" in globals():
    draw(cells, out, globals().get("title", ""))
else:
    write_cells(sys.argv[1], sys.argv[2])
