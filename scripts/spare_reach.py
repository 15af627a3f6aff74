#!/usr/bin/env python3
"""Reach of the spare cells: the Manhattan distance, centre to centre, from
every standard cell and every memory pin to the nearest spare of each kind and
to the nearest grid cluster, read from a dump of scripts/spare_dump.tcl.

Fails (exit 1) when the worst cell is farther than --limit from a grid
cluster or a memory pin farther than --pin-limit from a spare buffer, and
(exit 2) when the dump cannot be read, holds no spares, no grid cluster, no
spare of some kind or no memory pin, or places a cell nowhere."""

import argparse
import csv
import os
import re
import sys

import numpy as np

# Spare kinds by master, in report order. Ties hold the inputs and are no kind.
KINDS = [
    ("inv", "inverter", re.compile(r"^INV")),
    ("buf", "buffer", re.compile(r"^BUF")),
    ("nand2", "NAND2", re.compile(r"^NAND2x")),
    ("nor2", "NOR2", re.compile(r"^NOR2x")),
    ("aoi22_oai22", "AOI22/OAI22", re.compile(r"^(AOI22|OAI22)x")),
    ("xor2_xnor2", "XOR2/XNOR2", re.compile(r"^(XOR2|XNOR2)x")),
    ("flop", "flop", re.compile(r"^(SDF|DFF)")),
]
TIE = re.compile(r"^TIE")
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = "spare_"
# spare_<column>_<row>_<kind>_<n>, spare_pins_<macro>_<kind>_<n> and the ties of each
CLUSTER = re.compile(r"^(spare_.+?)_(tielo_flop|tielo|tiehi|[a-z]+[0-9]*_[0-9]+)$")
GRID_CLUSTER = re.compile(r"^spare_\d+_\d+$")
CLUSTER_TARGET = ("cluster", "grid cluster")


class DumpError(Exception):
    pass


def read_dump(path):
    die, rows, macros, pins, insts = [], [], [], [], []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                try:
                    if kind == "die":
                        values = [float(v) for v in fields[1:]]
                        die = list(zip(values[0::2], values[1::2]))
                    elif kind == "row":
                        rows.append([float(v) for v in fields[1:5]])
                    elif kind == "macro":
                        macros.append((fields[1], fields[2], *[float(v) for v in fields[3:7]]))
                    elif kind == "pin":
                        pins.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5]), fields[6]))
                    elif kind == "inst":
                        insts.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5]),
                                      float(fields[6]), float(fields[7])))
                    else:
                        raise ValueError(f"unknown record {kind!r}")
                except (ValueError, IndexError) as error:
                    raise DumpError(f"{path}:{number}: {error}")
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error}")
    if len(die) < 4:
        raise DumpError(f"{path} has no die outline")
    if not rows:
        raise DumpError(f"{path} has no rows")
    return die, rows, macros, pins, insts


def nearest(points, targets, chunk=4096):
    """Manhattan distance from each point to the nearest target, and its index"""
    distance = np.empty(len(points))
    index = np.empty(len(points), dtype=int)
    for start in range(0, len(points), chunk):
        part = points[start:start + chunk]
        d = np.abs(part[:, None, 0] - targets[None, :, 0]) + np.abs(part[:, None, 1] - targets[None, :, 1])
        best = d.argmin(axis=1)
        index[start:start + chunk] = best
        distance[start:start + chunk] = d[np.arange(len(part)), best]
    return distance, index


def summary_rows(source, names, where, distances, target_names, limits):
    rows = []
    for key, label in [(k, l) for k, l, _ in KINDS] + [CLUSTER_TARGET]:
        distance, index = distances[key]
        worst = int(distance.argmax())
        limit = limits.get(key)
        rows.append({
            "from": source, "to": key, "count": len(distance),
            "worst_um": f"{distance[worst]:.2f}", "p95_um": f"{np.percentile(distance, 95):.2f}",
            "mean_um": f"{distance.mean():.2f}",
            "worst_at": names[worst], "worst_x": f"{where[worst][0]:.2f}", "worst_y": f"{where[worst][1]:.2f}",
            "nearest": target_names[key][index[worst]],
            "limit_um": "-" if limit is None else f"{limit:g}",
            "over": "-" if limit is None else int((distance > limit).sum()),
            "result": "-" if limit is None else ("fail" if distance[worst] > limit else "pass"),
            "label": label,
        })
    return rows


class RowMask:
    """The rows as a raster of step um over the die's bounding box"""

    def __init__(self, die, rows, step=0.25):
        xs = [p[0] for p in die]
        ys = [p[1] for p in die]
        self.x0, self.x1, self.y0, self.y1 = min(xs), max(xs), min(ys), max(ys)
        self.step = step
        self.gx = np.arange(self.x0 + step / 2, self.x1, step)
        self.gy = np.arange(self.y0 + step / 2, self.y1, step)
        self.inside = np.zeros((len(self.gy), len(self.gx)), dtype=bool)
        for rx0, ry0, rx1, ry1 in rows:
            j0, j1 = np.searchsorted(self.gx, rx0), np.searchsorted(self.gx, rx1)
            i0, i1 = np.searchsorted(self.gy, ry0), np.searchsorted(self.gy, ry1)
            self.inside[i0:i1, j0:j1] = True

    def on_rows(self, points):
        j = np.floor((points[:, 0] - self.x0) / self.step).astype(int)
        i = np.floor((points[:, 1] - self.y0) / self.step).astype(int)
        valid = (i >= 0) & (i < len(self.gy)) & (j >= 0) & (j < len(self.gx))
        found = np.zeros(len(points), dtype=bool)
        found[valid] = self.inside[i[valid], j[valid]]
        return found


def draw_map(path, die, mask, macros, clusters, pin_clusters, limit, worst, title):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle

    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    x0, x1, y0, y1 = mask.x0, mask.x1, mask.y0, mask.y1
    gx, gy, inside = mask.gx, mask.gy, mask.inside
    px, py = np.meshgrid(gx, gy)
    points = np.column_stack([px[inside], py[inside]])
    field = np.full(inside.shape, np.nan)
    distance, _ = nearest(points, clusters)
    field[inside] = distance
    open_worst = float(distance.max()) if len(distance) else float("nan")

    figure, axes = plt.subplots(figsize=(12, 8.5))
    top = max(limit * 1.2, np.nanmax(field))
    image = axes.imshow(np.ma.masked_invalid(field), origin="lower", extent=(x0, x1, y0, y1),
                        cmap="viridis", vmin=0, vmax=top, interpolation="nearest")
    if np.nanmax(field) > limit:
        axes.contour(gx, gy, np.nan_to_num(field, nan=0.0), levels=[limit], colors="red", linewidths=0.8)
    axes.plot(xs + [xs[0]], ys + [ys[0]], color="black", linewidth=1.0)
    for name, _, mx0, my0, mx1, my1 in macros:
        axes.add_patch(Rectangle((mx0, my0), mx1 - mx0, my1 - my0, facecolor="0.75", edgecolor="black", linewidth=0.8))
        short = name.replace(".u_macro", "")
        axes.text((mx0 + mx1) / 2, (my0 + my1) / 2, short, fontsize=6, ha="center", va="center", rotation=90)
    axes.plot(clusters[:, 0], clusters[:, 1], "x", color="white", markersize=5, label="grid cluster")
    if len(pin_clusters):
        axes.plot(pin_clusters[:, 0], pin_clusters[:, 1], "^", color="magenta", markersize=5,
                  label="memory pin cluster")
    name, x, y, d = worst
    axes.plot([x], [y], "o", markerfacecolor="none", markeredgecolor="red", markersize=10,
              label=f"worst cell {d:.1f} um")
    axes.set_xlim(x0 - 2, x1 + 2)
    axes.set_ylim(y0 - 2, y1 + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=9)
    axes.legend(loc="upper right", fontsize=7)
    bar = figure.colorbar(image, ax=axes, shrink=0.7)
    bar.set_label(f"um to the nearest grid cluster (Manhattan); red line at {limit:g} um")
    figure.savefig(path, dpi=130, bbox_inches="tight")
    plt.close(figure)
    return open_worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="dump of scripts/spare_dump.tcl")
    parser.add_argument("--out", required=True, help="folder for the reports and the map")
    parser.add_argument("--limit", type=float, default=25.0, help="worst cell to grid cluster, um")
    parser.add_argument("--pin-limit", type=float, default=25.0, help="worst memory pin to spare buffer, um")
    parser.add_argument("--label", default="", help="what the dump was taken from, for the map's title")
    args = parser.parse_args()

    try:
        die, rows, macros, pins, insts = read_dump(args.dump)
    except DumpError as error:
        print(f"spares: FAIL, {error}")
        return 2

    errors = []
    cells, spares, left_out, unplaced = [], [], {}, []
    for inst in insts:
        name, master, status = inst[0], inst[1], inst[2]
        if LEFT_OUT.match(master):
            family = LEFT_OUT.match(master).group(1)
            left_out[family] = left_out.get(family, 0) + 1
            continue
        if status in ("NONE", "UNPLACED"):
            unplaced.append(name)
            continue
        (spares if name.startswith(SPARE) else cells).append(inst)
    if unplaced:
        errors.append(f"{len(unplaced)} cells are not placed, first {unplaced[0]}")
    if not spares:
        errors.append("no spare cells (spare_*) in the database")
    if not cells:
        errors.append("no standard cells other than spares in the database")
    if not pins:
        errors.append("no memory pins in the database")

    # Spares by kind and by cluster
    targets = {key: [] for key, _, _ in KINDS}
    kind_of = {}
    others = []
    members = {}
    for name, master, _, x, y, w, h in spares:
        kind = next((key for key, _, pattern in KINDS if pattern.match(master)), None)
        if kind:
            targets[kind].append((name, x, y))
        elif not TIE.match(master):
            others.append(f"{name} ({master})")
        kind_of[name] = kind or "tie"
        match = CLUSTER.match(name)
        members.setdefault(match.group(1) if match else None, []).append((x - w / 2, y - h / 2, x + w / 2, y + h / 2))
    loose = len(members.pop(None, []))
    centres = {}
    for cluster, boxes in members.items():
        box = np.array(boxes)
        centres[cluster] = ((box[:, 0].min() + box[:, 2].max()) / 2, (box[:, 1].min() + box[:, 3].max()) / 2)
    grid = {name: xy for name, xy in centres.items() if GRID_CLUSTER.match(name)}
    pin_side = {name: xy for name, xy in centres.items() if name.startswith(SPARE + "pins_")}
    targets["cluster"] = [(name, x, y) for name, (x, y) in sorted(grid.items())]
    for key, label in [(k, l) for k, l, _ in KINDS] + [CLUSTER_TARGET]:
        if spares and not targets[key]:
            errors.append(f"no spare {label} in the database")
    if errors:
        for error in errors:
            print(f"spares: FAIL, {error}")
        return 2

    # Distances
    target_names = {key: [t[0] for t in found] for key, found in targets.items()}
    target_xy = {key: np.array([(t[1], t[2]) for t in found]) for key, found in targets.items()}
    cell_names = [c[0] for c in cells]
    cell_xy = np.array([(c[3], c[4]) for c in cells])
    pin_names = [f"{p[0]}/{p[1]}" for p in pins]
    pin_xy = np.array([(p[3], p[4]) for p in pins])
    cell_d = {key: nearest(cell_xy, xy) for key, xy in target_xy.items()}
    mask = RowMask(die, rows)
    off_rows = ~mask.on_rows(cell_xy)
    pin_d = {key: nearest(pin_xy, xy) for key, xy in target_xy.items()}

    summary = summary_rows("cell", cell_names, cell_xy, cell_d, target_names, {"cluster": args.limit})
    summary += summary_rows("memory_pin", pin_names, pin_xy, pin_d, target_names, {"buf": args.pin_limit})

    os.makedirs(args.out, exist_ok=True)
    columns = ["from", "to", "count", "worst_um", "p95_um", "mean_um", "worst_at", "worst_x", "worst_y",
               "nearest", "limit_um", "over", "result"]
    keys = [k for k, _, _ in KINDS] + ["cluster"]
    try:
        with open(os.path.join(args.out, "reach.tsv"), "w", newline="") as handle:
            writer = csv.DictWriter(handle, columns, delimiter="\t", extrasaction="ignore")
            writer.writeheader()
            writer.writerows(summary)
        with open(os.path.join(args.out, "reach_cells.tsv"), "w") as handle:
            handle.write("\t".join(["instance", "master", "x", "y"] + [f"{k}_um" for k in keys]) + "\n")
            for i, cell in enumerate(cells):
                handle.write("\t".join([cell[0], cell[1], f"{cell[3]:.3f}", f"{cell[4]:.3f}"]
                                       + [f"{cell_d[k][0][i]:.2f}" for k in keys]) + "\n")
        with open(os.path.join(args.out, "reach_pins.tsv"), "w") as handle:
            handle.write("\t".join(["macro", "pin", "sigtype", "net", "x", "y"] + [f"{k}_um" for k in keys]
                                   + ["nearest_buf"]) + "\n")
            for i, pin in enumerate(pins):
                handle.write("\t".join([pin[0], pin[1], pin[2], pin[5], f"{pin[3]:.3f}", f"{pin[4]:.3f}"]
                                       + [f"{pin_d[k][0][i]:.2f}" for k in keys]
                                       + [target_names["buf"][pin_d["buf"][1][i]]]) + "\n")
        worst_cell = int(cell_d["cluster"][0].argmax())
        cluster_rows = [r for r in summary if r["from"] == "cell" and r["to"] == "cluster"][0]
        pin_rows = [r for r in summary if r["from"] == "memory_pin" and r["to"] == "buf"][0]
        title = (f"{args.label}\nnearest grid cluster: worst cell {cluster_rows['worst_um']} um, "
                 f"95% {cluster_rows['p95_um']} um (limit {args.limit:g}); memory pin to spare buffer: "
                 f"worst {pin_rows['worst_um']} um (limit {args.pin_limit:g})")
        open_worst = draw_map(os.path.join(args.out, "reach_map.png"), die, mask, macros, target_xy["cluster"],
                              np.array(list(pin_side.values())), args.limit,
                              (cell_names[worst_cell], *cell_xy[worst_cell], cell_d["cluster"][0][worst_cell]), title)
    except (OSError, ImportError) as error:
        print(f"spares: FAIL, cannot write the reports or the map: {error}")
        return 2

    # Summary
    kinds = {}
    for kind in kind_of.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"spares: {len(spares)} spare cells, {len(grid)} grid clusters, {len(pin_side)} memory pin clusters, "
          f"{len(centres) - len(grid) - len(pin_side)} other clusters, {loose} spares in no cluster; "
          + ", ".join(f"{kinds.get(k, 0)} {label}" for k, label, _ in KINDS) + f", {kinds.get('tie', 0)} ties")
    if others:
        print(f"spares: {len(others)} spares of no kind, first {others[0]}")
    print(f"spares: {len(cells)} standard cells judged ("
          + ", ".join(f"{count} {family}* left out" for family, count in sorted(left_out.items()))
          + f"), {len(pins)} pins of {len(macros)} memories")
    if off_rows.any():
        far = off_rows & (cell_d["cluster"][0] > args.limit)
        print(f"spares: {int(off_rows.sum())} cells lie off the rows (not legalized, or in the notch or a halo), "
              f"{int(far.sum())} of them over {args.limit:g} um from a grid cluster; they are judged where they are")
    print(f"spares: {'from':<10} {'to nearest':<12} {'worst um':>9} {'95% um':>8}  worst at")
    for row in summary:
        judged = f"  limit {row['limit_um']} um: {row['result']}" if row["result"] != "-" else ""
        print(f"spares: {row['from']:<10} {row['label']:<12} {row['worst_um']:>9} {row['p95_um']:>8}  "
              f"{row['worst_at']} ({row['worst_x']}, {row['worst_y']}) near {row['nearest']}{judged}")
    print(f"spares: worst point of the open rows {open_worst:.2f} um from a grid cluster (not judged)")
    print(f"spares: report {os.path.join(args.out, 'reach.tsv')}, map {os.path.join(args.out, 'reach_map.png')}")

    failed = [r for r in summary if r["result"] == "fail"]
    for row in failed:
        limit_name = "SPARE_REACH_LIMIT_UM" if row["to"] == "cluster" else "SPARE_PIN_LIMIT_UM"
        print(f"spares: FAIL, worst {row['from']} to {row['label']} {row['worst_um']} um "
              f"({row['worst_at']}) is over {limit_name} = {row['limit_um']} um; {row['over']} of {row['count']} over")
    if failed:
        return 1
    print("spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
