# Worst current per um of supply strap width, from a sign-off run's IR current files
import csv
import hashlib
import os
import re
import sys
import tomllib
from collections import defaultdict

import numpy as np

NETS = ("VDD", "VSS")
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Coordinates in the current files have four decimals, so a node on a shape's
# edge can read up to 0.05 nm outside it
EDGE_UM = 0.0005
BIN_UM = 5.0

# Less than half the bump pitch, more than a pad's width
BUMP_REACH_UM = 20.0
KINDS = {"FOLLOWPIN": "rail", "STRIPE": "strap", "MACROPIN": "macro pin", "DRCFILL": "via pad"}


def fail(message):
    print(f"em_density: {message}", file=sys.stderr)
    sys.stderr.flush()
    sys.stdout.flush()
    os._exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


class Shapes:
    """The supply net's rectangles on each layer, binned for lookup."""

    def __init__(self):
        self.boxes = []
        self.bins = defaultdict(list)

    def add(self, layer, kind, x0, y0, x1, y1):
        index = len(self.boxes)
        self.boxes.append((layer, kind, x0, y0, x1, y1))
        for i in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for j in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                self.bins[layer, i, j].append(index)

    def width(self, index):
        _, _, x0, y0, x1, y1 = self.boxes[index]
        return min(x1 - x0, y1 - y0)

    def along_x(self, index):
        _, _, x0, y0, x1, y1 = self.boxes[index]
        return x1 - x0 >= y1 - y0

    def find(self, layer, xa, ya, xb, yb):
        # The shape holding both ends, preferring one that runs the segment's
        # way, then the narrower, which gives the higher density
        key = (layer, int((xa + xb) / 2 // BIN_UM), int((ya + yb) / 2 // BIN_UM))
        best = None
        for index in self.bins.get(key, ()):
            _, _, x0, y0, x1, y1 = self.boxes[index]
            if not (x0 - EDGE_UM <= min(xa, xb) and max(xa, xb) <= x1 + EDGE_UM
                    and y0 - EDGE_UM <= min(ya, yb) and max(ya, yb) <= y1 + EDGE_UM):
                continue
            runs_along = self.along_x(index) == (abs(xb - xa) >= abs(yb - ya))
            rank = (not runs_along, self.width(index))
            if best is None or rank < best[0]:
                best = (rank, index)
        return None if best is None else best[1]


def read_shapes(database):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    shapes = {}
    for name in NETS:
        net = block.findNet(name)
        if net is None:
            fail(f"{database} has no net {name}")
        found = Shapes()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                found.add(box.getTechLayer().getName(), box.getWireShapeType(),
                          box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)

        # Macro supply pins are M4 bars that the solver takes as wires
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.getMaster().isBlock():
                continue
            transform = inst.getTransform()
            for pin in iterm.getMTerm().getMPins():
                for geometry in pin.getGeometry():
                    if geometry.getTechLayer() is None:
                        continue
                    corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = sorted(corner.x() / scale for corner in corners)
                    ys = sorted(corner.y() / scale for corner in corners)
                    found.add(geometry.getTechLayer().getName(), "MACROPIN", xs[0], ys[0], xs[1], ys[1])
        shapes[name] = found
    layers = [layer.getName() for layer in db.getTech().getLayers()]
    return shapes, layers


def read_currents(path, layers):
    with open(path, newline="") as data:
        rows = csv.reader(data)
        header = next(rows, None)
        if header != CURRENT_HEADER:
            fail(f"{path}: unknown format, header {header}, expected {CURRENT_HEADER}")
        names = []
        values = []
        for number, row in enumerate(rows, start=2):
            if len(row) != 7 or row[0] not in layers or row[3] not in layers:
                fail(f"{path} line {number}: cannot read {row}")
            try:
                values.append([float(row[i]) for i in (1, 2, 4, 5, 6)])
            except ValueError:
                fail(f"{path} line {number}: cannot read {row}")
            names.append((row[0], row[3]))
    if not values:
        fail(f"{path}: no segments")
    values = np.array(values)
    if (values[:, 4] < 0).any() or not np.isfinite(values).all():
        fail(f"{path}: negative or non-finite current")
    return names, values


def read_log(path):
    # PSM's report gives the net's power and the supply, so the feed points
    # can be checked against the total current
    figures = {}
    with open(path) as log:
        for line in log:
            found = re.match(r"\s*(Total power|Supply voltage)\s*:\s*(\S+)\s*(W|V)\s*$", line)
            if found:
                figures[found.group(1)] = float(found.group(2))
    if set(figures) != {"Total power", "Supply voltage"}:
        fail(f"{path}: no total power or supply voltage")
    return figures


def strap_density(names, values, shapes):
    """Worst current across a strap's section, per layer and width."""
    rect = np.full(len(values), -1)
    missed = []
    for i, (layer0, layer1) in enumerate(names):
        if layer0 != layer1:
            continue
        found = shapes.find(layer0, *values[i, :4])
        if found is None:
            missed.append(i)
        else:
            rect[i] = found
    if missed:
        examples = "; ".join(f"{names[i][0]} {values[i, :4]}" for i in missed[:5])
        fail(f"{len(missed)} wire segments lie in no shape of the net, such as {examples}")

    # Sweep each shape along its length. Parallel node chains share a shape,
    # so the section current is the sum over every segment that spans the
    # cut. The files give magnitudes only, so the sum is an upper bound.
    wires = np.nonzero(rect >= 0)[0]
    along_x = np.array([shapes.along_x(index) for index in range(len(shapes.boxes))], dtype=bool)
    across = np.where(along_x[rect[wires]], 0, 1)
    start = np.minimum(values[wires, across], values[wires, across + 2])
    end = np.maximum(values[wires, across], values[wires, across + 2])
    keep = end - start > 1e-6
    wires, start, end = wires[keep], start[keep], end[keep]
    owner = np.concatenate([rect[wires], rect[wires]])
    place = np.concatenate([start, end])
    step = np.concatenate([values[wires, 4], -values[wires, 4]])
    order = np.lexsort((place, owner))
    owner, place, step = owner[order], place[order], step[order]
    last = np.ones(len(owner), dtype=bool)
    last[:-1] = (owner[1:] != owner[:-1]) | (place[1:] != place[:-1])
    running = np.cumsum(step)
    first = np.ones(len(owner), dtype=bool)
    first[1:] = owner[1:] != owner[:-1]
    base = np.maximum.accumulate(np.where(first, np.arange(len(owner)), 0))
    section = running - np.where(base > 0, running[base - 1], 0.0)
    following = np.append(place[1:], place[-1])

    # The highest section of each shape, then of each layer and width
    sections = np.nonzero(last & ~np.append(first[1:], True))[0]
    sections = sections[np.lexsort((-section[sections], owner[sections]))]
    highest = sections[np.append(True, owner[sections][1:] != owner[sections][:-1])]
    worst = {}
    for k in highest:
        index = owner[k]
        layer, kind = shapes.boxes[index][:2]
        width = round(shapes.width(index), 4)
        _, _, x0, y0, x1, y1 = shapes.boxes[index]
        middle = (place[k] + following[k]) / 2
        spot = (middle, (y0 + y1) / 2) if along_x[index] else ((x0 + x1) / 2, middle)
        key = (layer, width, kind)
        if key not in worst or section[k] > worst[key][0]:
            worst[key] = (section[k], spot)
    return worst


def feed_points(names, values, sources, shapes, layer_width):
    """Current delivered at each bump feed point, with the point's strap width."""
    # A point's nodes are those on its layer within a square of the strap's
    # width around it. The caller checks the sum against the log's total,
    # which a wrong choice of nodes would miss.
    source_layers = {layer for layer, _, _ in sources}
    near = [i for i, pair in enumerate(names) if pair[0] in source_layers or pair[1] in source_layers]
    points = []
    binned = defaultdict(list)
    for number, (layer, x, y) in enumerate(sources):
        width = layer_width.get(layer)
        if width is None or shapes.find(layer, x, y, x, y) is None:
            fail(f"feed point {layer} ({x}, {y}) lies on no strap of the net")
        points.append((layer, x, y, width))
        binned[layer, int(x // BIN_UM), int(y // BIN_UM)].append(number)
    nodes = {}
    for i in near:
        for end in (0, 1):
            layer, xn, yn = names[i][end], values[i, 2 * end], values[i, 2 * end + 1]
            for di in (-1, 0, 1):
                for dj in (-1, 0, 1):
                    for number in binned.get((layer, int(xn // BIN_UM) + di, int(yn // BIN_UM) + dj), ()):
                        _, x, y, width = points[number]
                        if abs(xn - x) <= width / 2 + EDGE_UM and abs(yn - y) <= width / 2 + EDGE_UM:
                            nodes[layer, round(xn, 4), round(yn, 4)] = number

    # Every source node is held at the supply, so all of a node's current
    # leaves it, and segments between two source nodes carry none
    current = np.zeros(len(sources))
    for i in near:
        layer0, layer1 = names[i]
        first = nodes.get((layer0, round(values[i, 0], 4), round(values[i, 1], 4)))
        second = nodes.get((layer1, round(values[i, 2], 4), round(values[i, 3], 4)))
        if (first is None) == (second is None):
            continue
        current[first if second is None else second] += values[i, 4]
    return points, current


def bump_groups(points, reach):
    # Points closer than reach to a group's first point belong to its bump
    groups = []
    for number, (_, x, y, _) in enumerate(points):
        for group in groups:
            if abs(group["x"] - x) <= reach and abs(group["y"] - y) <= reach:
                group["members"].append(number)
                break
        else:
            groups.append({"x": x, "y": y, "members": [number]})
    if len({len(group["members"]) for group in groups}) != 1:
        fail(f"feed points fall into bumps of {sorted(len(group['members']) for group in groups)} points")
    for group in groups:
        group["x"] = np.mean([points[n][1] for n in group["members"]])
        group["y"] = np.mean([points[n][2] for n in group["members"]])
    return groups


def main(arguments):
    if len(arguments) < 4 or any("=" not in item for item in arguments[3:]):
        fail("usage: openroad -python scripts/em_density.py DATABASE CONFIG OUT MODE=IR_FOLDER...")
    database, config, out = arguments[:3]
    runs = [item.split("=", 1) for item in arguments[3:]]
    needed = [database, config] + [os.path.join(folder, f"{name}.{kind}") for _, folder in runs
                                   for name in NETS for kind in ("log", "current.csv")]
    for path in needed:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    with open(config, "rb") as data:
        power = tomllib.load(data).get("power", {})
    sources = power.get("sources", {})
    if set(sources) != set(NETS):
        fail(f"{config}: power.sources names {sorted(sources)}, expected {list(NETS)}")

    shapes, layers = read_shapes(database)
    strap_layers = {name: sorted({box[0] for box in shapes[name].boxes if box[1] in ("STRIPE", "FOLLOWPIN")})
                    for name in NETS}
    layer_width = {name: {layer: min((shapes[name].width(i) for i, box in enumerate(shapes[name].boxes)
                                      if box[0] == layer and box[1] == "STRIPE"), default=None)
                          for layer in {source[0] for source in sources[name]}}
                   for name in NETS}

    os.makedirs(out, exist_ok=True)
    table = os.path.join(out, "em_density.txt")
    if os.path.exists(table):
        os.remove(table)

    rows = []
    feeds = []
    inputs = [("database", database, sha256(database), "")]
    for mode, folder in runs:
        logs = {name: read_log(os.path.join(folder, f"{name}.log")) for name in NETS}
        supply = max(figures["Supply voltage"] for figures in logs.values())
        for name in NETS:
            path = os.path.join(folder, f"{name}.current.csv")
            names, values = read_currents(path, layers)
            vias = sum(layer0 != layer1 for layer0, layer1 in names)
            inputs.append((f"{mode} {name}", path, sha256(path), f"{len(names) - vias} wire and {vias} via segments"))

            worst = strap_density(names, values, shapes[name])
            missing = set(strap_layers[name]) - {key[0] for key in worst}
            if missing:
                fail(f"{path}: no current on the strap layers {sorted(missing)}")
            for (layer, width, kind), (amps, (x, y)) in worst.items():
                rows.append((mode, name, layer, width, KINDS.get(kind, kind), amps, x, y))

            points, current = feed_points(names, values, [tuple(s) for s in sources[name]],
                                          shapes[name], layer_width[name])
            total = logs[name]["Total power"] / supply
            if abs(current.sum() - total) > 0.01 * total:
                fail(f"{path}: the feed points deliver {current.sum() * 1e3:.2f} mA, "
                     f"the log's power gives {total * 1e3:.2f} mA")
            groups = bump_groups(points, BUMP_REACH_UM)
            worst_point = int(np.argmax(current))
            bump = max(groups, key=lambda group: current[group["members"]].sum())
            feeds.append((mode, name, logs[name]["Total power"], current.sum(), len(points), points[worst_point],
                          current[worst_point], groups, bump, current[bump["members"]].sum()))

    # Tables
    order = {layer: rank for rank, layer in enumerate(layers)}
    modes = {mode: rank for rank, (mode, _) in enumerate(runs)}
    lines = ["Worst current per um of supply strap width (make em-density)",
             "No current-density limit is checked, because the kit gives none.", ""]
    lines += [f"{label:<10} {path}  sha256 {digest[:8]}  {note}".rstrip() for label, path, digest, note in inputs]

    lines += ["", "Straps: the worst current across a section of one shape, and over its width (vias left out)", "",
              f"{'mode':<6} {'net':<4} {'layer':<6} {'kind':<10} {'width um':>9} {'mA':>8} {'mA/um':>8}   at x, y um"]
    for mode, name, layer, width, kind, amps, x, y in sorted(
            rows, key=lambda row: (modes[row[0]], row[1], order[row[2]], row[3])):
        lines.append(f"{mode:<6} {name:<4} {layer:<6} {kind:<10} {width:9.3f} {amps * 1e3:8.3f} "
                     f"{amps * 1e3 / width:8.2f}   {x:.2f}, {y:.2f}")

    lines += ["", "Bump feed points (power.sources): current delivered at each point, and over the strap width there", "",
              f"{'mode':<6} {'net':<4} {'power mW':>9} {'fed mA':>8} {'points':>6} {'worst mA':>9} {'mA/um':>7}   "
              f"{'at layer x, y um':<23} {'bumps':>5} {'worst bump mA':>13}   points centred at x, y um"]
    for mode, name, watts, fed, count, point, amps, groups, bump, bump_amps in feeds:
        layer, x, y, width = point
        lines.append(f"{mode:<6} {name:<4} {watts * 1e3:9.2f} {fed * 1e3:8.2f} {count:6d} {amps * 1e3:9.3f} "
                     f"{amps * 1e3 / width:7.3f}   {layer + f' {x:.4f}, {y:.3f}':<23} {len(groups):5d} "
                     f"{bump_amps * 1e3:13.2f}   {bump['x']:.2f}, {bump['y']:.2f}")

    with open(table, "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1:])
