# Generates doc/layout.png (make layout-picture ODB=... or DEF=...): the routed block with its
# cells, macros, top mesh and bumps
import re
import sys

# Filler, decap and tap cells cover every free site and would hide the logic
HIDDEN_TYPES = ("CORE_SPACER", "CORE_WELLTAP")
HIDDEN_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTERS = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
# A spare's cluster is its name up to the cell kind: spare_COLUMN_ROW or
# spare_pins_MACRO
SPARE_CLUSTER = re.compile(r"^(spare_\d+_\d+|spare_pins_.+?)_(inv|buf|nand|nor|aoi|oai|xor|xnor|flop|tie)")
MESH_LAYERS = ("M8", "M9")


def microns(value):
    return value / 1000.0


def box_text(box):
    return " ".join(f"{microns(value):.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def read_block(database, lefs):
    import odb

    db = odb.dbDatabase.create()
    if database.endswith(".odb"):
        odb.read_db(db, database)
    else:
        for number, lef in enumerate(lefs):
            odb.read_lef(db, lef)
            if number == 0:
                tech = db.getTech()
        odb.read_def(tech, database)
    return db.getChip().getBlock()


def write_shapes(database, shapes, lefs):
    block = read_block(database, lefs)
    counts = {"logic": 0, "register": 0, "spare": 0}
    clusters = {}
    with open(shapes, "w") as out:
        die = block.getDieAreaPolygon().getPoints()
        out.write("die " + " ".join(f"{microns(point.getX()):.3f} {microns(point.getY()):.3f}" for point in die) + "\n")

        # Macros and the cells that are left once fill is dropped
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                out.write(f"macro {inst.getName().replace(chr(92), '')} {box_text(inst.getBBox())}\n")
                continue
            if master.getType() in HIDDEN_TYPES or HIDDEN_MASTERS.match(master.getName()):
                continue
            cluster = SPARE_CLUSTER.match(inst.getName())
            if cluster:
                kind = "spare"
                box = inst.getBBox()
                edges = clusters.setdefault(cluster.group(1), [box.xMin(), box.yMin(), box.xMax(), box.yMax()])
                edges[:] = [min(edges[0], box.xMin()), min(edges[1], box.yMin()),
                            max(edges[2], box.xMax()), max(edges[3], box.yMax())]
            else:
                kind = "register" if REGISTERS.match(master.getName()) else "logic"
            counts[kind] += 1
            out.write(f"cell {kind} {box_text(inst.getBBox())}\n")

        # Spare clusters, drawn as frames so that they show at page scale
        for edges in clusters.values():
            out.write("cluster " + " ".join(f"{microns(value):.3f}" for value in edges) + "\n")

        # Bump mesh
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.isVia() or wire.getTechLayer().getName() not in MESH_LAYERS:
                        continue
                    layer = wire.getTechLayer().getName()
                    out.write(f"strap {layer} {net.getName()} {box_text(wire)}\n")
    print(f"layout_picture: {counts['logic']} logic cells, {counts['register']} registers, "
          f"{counts['spare']} spare cells in {len(clusters)} clusters from {database}")


def check_bumps(bumps, straps):
    # The flow centres each bump between a VDD strap and the VSS strap east
    # of it on M9, and north of it on M8. A site off that spot means the bump
    # origin given is not the one the database was built with. Pads are wider
    # than the mesh pitch, so a pad over a strap of its net proves nothing.
    missed = []
    for net, x, y in bumps:
        across = {"M9": x, "M8": y}
        along = {"M9": y, "M8": x}
        for layer in ("M9", "M8"):
            centres = []
            for strap_layer, strap_net, x0, y0, x1, y1 in straps:
                low, high = (x0, x1) if layer == "M9" else (y0, y1)
                start, end = (y0, y1) if layer == "M9" else (x0, x1)
                if strap_layer == layer and start <= along[layer] <= end:
                    centres.append(((low + high) / 2 - across[layer], strap_net))
            below = max((centre for centre in centres if centre[0] < 0), default=(None, None))
            above = min((centre for centre in centres if centre[0] > 0), default=(None, None))
            if below[1] != "VDD" or above[1] != "VSS" or abs(above[0] + below[0]) > 0.05:
                missed.append(f"{net} ({x:.2f}, {y:.2f}) on {layer}")
    # klayout -r ends with status 0 after sys.exit, but 1 after an exception
    if missed:
        raise RuntimeError(f"layout_picture: FAIL {len(missed)} bump sites are not centred between a VDD and a VSS strap: "
                 + ", ".join(missed))
    print(f"layout_picture: {len(bumps)} bump sites, each centred between a VDD and a VSS strap on M8 and M9")


def draw(shapes, bumps_file, pad, out, title, caption):
    import pya

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ce_solver")
    logic = layout.layer(1, 0)
    registers = layout.layer(2, 0)
    spares = layout.layer(3, 0)
    cluster_frames = layout.layer(4, 0)
    mesh = {("M8", "VDD"): layout.layer(8, 1), ("M8", "VSS"): layout.layer(8, 2),
            ("M9", "VDD"): layout.layer(9, 1), ("M9", "VSS"): layout.layer(9, 2)}
    macros = layout.layer(20, 0)
    bump_layers = {"VDD": layout.layer(30, 1), "VSS": layout.layer(30, 2)}
    outline = layout.layer(40, 0)
    text_layer = layout.layer(50, 0)

    # Labels as polygons of the scalable font, on a white halo
    font = pya.TextGenerator.default_generator()
    halo = layout.layer(49, 0)

    def label(string, x, y, height, turned=False, halign="centre"):
        glyphs = font.text(string, layout.dbu, height / font.dheight())
        if turned:
            glyphs.transform(pya.Trans.R90)
        box = glyphs.bbox()
        left = x / layout.dbu - (0 if halign == "left" else box.center().x - box.left) - box.left
        glyphs.move(round(left), round(y / layout.dbu - box.center().y))
        top.shapes(text_layer).insert(glyphs)
        top.shapes(halo).insert(glyphs.sized(round(0.25 * height / layout.dbu)))

    straps = []
    with open(shapes) as lines:
        for line in lines:
            kind, *fields = line.split()
            if kind == "cell":
                layer = {"register": registers, "spare": spares}.get(fields[0], logic)
                top.shapes(layer).insert(pya.DBox(*map(float, fields[1:])))
            elif kind == "cluster":
                x0, y0, x1, y1 = map(float, fields)
                top.shapes(cluster_frames).insert(pya.DBox(x0 - 1.0, y0 - 1.0, x1 + 1.0, y1 + 1.0))
            elif kind == "strap":
                layer_name, net = fields[:2]
                x0, y0, x1, y1 = map(float, fields[2:])
                straps.append((layer_name, net, x0, y0, x1, y1))
                top.shapes(mesh[layer_name, net]).insert(pya.DBox(x0, y0, x1, y1))
            elif kind == "die":
                values = list(map(float, fields))
                die = pya.DPolygon([pya.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)])
                top.shapes(outline).insert(die)
            elif kind == "macro":
                x0, y0, x1, y1 = map(float, fields[1:])
                top.shapes(macros).insert(pya.DBox(x0, y0, x1, y1))
                name = fields[0].split(".")[0]
                # Along the long side from its top, or under the macro when too short
                turned = y1 - y0 > x1 - x0
                aspect = len(name) * font.dwidth() / font.dheight()
                height = min(3.5, 0.85 * max(x1 - x0, y1 - y0) / aspect)
                if height < 2.8:
                    label(name, (x0 + x1) / 2, y0 - 2.5, 3.0)
                elif turned:
                    label(name, (x0 + x1) / 2, max(y1 - 2.0 - 0.5 * aspect * height, (y0 + y1) / 2), height, True)
                else:
                    label(name, (x0 + x1) / 2, (y0 + y1) / 2, height)

    # Bump pads, each named by its net
    bumps = []
    with open(bumps_file) as lines:
        for line in lines:
            net, x, y = line.split()
            bumps.append((net, float(x), float(y)))
    check_bumps(bumps, straps)
    for net, x, y in bumps:
        circle = pya.DPolygon(pya.DBox(x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)).round_corners(0, pad / 2, 48)
        top.shapes(bump_layers[net]).insert(circle)
        label(net, x, y, 3.0)

    frame = die.bbox()
    label(title, frame.left, frame.top + 6.0, 4.0, halign="left")
    label(caption, frame.left, frame.bottom - 5.0, 2.6, halign="left")
    label("Logic light green, registers dark green, spare cells magenta in framed clusters.",
          frame.left, frame.bottom - 10.0, 2.6, halign="left")
    label("M8 and M9 straps red for VDD and blue for VSS. Fill, decap and tap cells are not drawn.",
          frame.left, frame.bottom - 15.0, 2.6, halign="left")

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()

    # The last layer of the list is drawn on top. The straps take one pixel in
    # four, so that the cells and macros show through them.
    sparse = view.add_stipple("sparse", ["*...", "..*.", ".*..", "...*"])
    drawn = [(logic, 0xa8d8a8, 0xa8d8a8, 0, 0),
             (registers, 0x2e7d32, 0x2e7d32, 0, 0),
             (spares, 0xc000c0, 0xc000c0, 0, 0),
             (cluster_frames, 0xffffff, 0xc000c0, 1, 2),
             (macros, 0xdcdcdc, 0x000000, 0, 2),
             (mesh["M8", "VSS"], 0x4080e0, 0x4080e0, sparse, 0),
             (mesh["M8", "VDD"], 0xe05050, 0xe05050, sparse, 0),
             (mesh["M9", "VSS"], 0x4080e0, 0x4080e0, sparse, 0),
             (mesh["M9", "VDD"], 0xe05050, 0xe05050, sparse, 0),
             (bump_layers["VSS"], 0x1f77b4, 0x1f77b4, 1, 3),
             (bump_layers["VDD"], 0xd62728, 0xd62728, 1, 3),
             (outline, 0xffffff, 0x000000, 1, 2),
             (halo, 0xffffff, 0xffffff, 0, 0),
             (text_layer, 0x000000, 0x000000, 0, 0)]
    for layer, fill, border, dither, width in drawn:
        info = layout.get_info(layer)
        props = pya.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = fill
        props.frame_color = border
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(pya.DBox(frame.left - 4.0, frame.bottom - 17.0, frame.right + 4.0, frame.top + 12.0))
    width = 1200
    view.save_image(out, width, round(width * (frame.height() + 29.0) / (frame.width() + 8.0)))


# openroad -python lists the shapes (DATABASE SHAPES [LEF ...]), klayout -rd shapes= bumps= pad= out=
# title= caption= draws them
if "shapes" in globals():
    draw(shapes, bumps, float(pad), out, globals().get("title", ""), globals().get("caption", ""))
else:
    write_shapes(sys.argv[1], sys.argv[2], sys.argv[3:])
