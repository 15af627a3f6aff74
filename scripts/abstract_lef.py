#!/usr/bin/env python3
"""Abstract LEF of the L-shaped block from OpenROAD's write_abstract_lef -bloat_occupied_layers."""

import argparse
import csv
import re
import sys


def polygon_rects(points):
    """The L as two rectangles: the full-width lower arm and the west upper arm."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise ValueError(f"outline {points} is not an L without its north-east quarter")
    (x0, x1, x2), (y0, y1, y2) = xs, ys
    return [(x0, y0, x2, y1), (x0, y1, x1, y2)]


def subtract(rect, cut):
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cut
    if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
        return [rect]
    cx0, cy0, cx1, cy1 = max(cx0, x0), max(cy0, y0), min(cx1, x1), min(cy1, y1)
    parts = [(x0, y0, x1, cy0), (x0, cy1, x1, y1), (x0, cy0, cx0, cy1), (cx1, cy0, x1, cy1)]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="LEF from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("supply_pins", help="M9 strap pieces under the used bump sites (TSV)")
    parser.add_argument("outline", help="die polygon as 'x0 y0 x1 y1 ...' in um")
    parser.add_argument("output")
    args = parser.parse_args()

    values = [float(value) for value in args.outline.split()]
    points = list(zip(values[0::2], values[1::2]))
    arms = polygon_rects(points)
    polygon = " ".join(number(value) for value in values)

    with open(args.supply_pins) as handle:
        pieces = list(csv.DictReader(handle, delimiter="\t"))
    if not pieces:
        print(f"abstract: no supply pins in {args.supply_pins}")
        return 1

    with open(args.raw) as handle:
        text = handle.read()

    # Vias served only the grid's supply pins, which are replaced below
    text = re.sub(r"^VIA (\S+)\n.*?^END \1\n\n?", "", text, flags=re.M | re.S)

    # Supply pins: one port a bump site, of the M9 straps under its pad
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        ports = []
        sites = {}
        for piece in pieces:
            if piece["net"] == net:
                sites.setdefault((piece["site_x"], piece["site_y"]), []).append(piece)
        for site in sorted(sites, key=lambda key: (float(key[1]), float(key[0]))):
            rects = "".join(
                f"        RECT {number(float(p['x0']))} {number(float(p['y0']))} "
                f"{number(float(p['x1']))} {number(float(p['y1']))} ;\n" for p in sites[site])
            ports.append(f"    PORT\n      LAYER M9 ;\n{rects}    END\n")
        block = f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n{''.join(ports)}  END {net}\n"
        text, count = re.subn(rf"^  PIN {net}\n.*?^  END {net}\n", lambda _: block, text, flags=re.M | re.S)
        if count != 1:
            print(f"abstract: {count} PIN {net} blocks in {args.raw}")
            return 1

    # Obstructions: the L on every occupied layer, M9 less the supply pins,
    # and nothing on Pad, where the top lands its bumps
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, flags=re.M | re.S)
    if not match:
        print(f"abstract: no OBS in {args.raw}")
        return 1
    layers = re.findall(r"^    LAYER (\S+) ;", match.group(1), flags=re.M)
    body = []
    for layer in layers:
        if layer == "Pad":
            continue
        body.append(f"    LAYER {layer} ;\n")
        if layer == "M9":
            rects = arms
            for piece in pieces:
                cut = tuple(float(piece[key]) for key in ("x0", "y0", "x1", "y1"))
                rects = [part for rect in rects for part in subtract(rect, cut)]
            body.extend(f"      RECT {' '.join(number(value) for value in rect)} ;\n" for rect in rects)
        else:
            body.append(f"      POLYGON {polygon} ;\n")
    text = text[:match.start()] + "  OBS\n" + "".join(body) + "  END\n" + text[match.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    sites = {(p["net"], p["site_x"], p["site_y"]) for p in pieces}
    print(f"abstract: {args.output}, {len(layers) - ('Pad' in layers)} obstructed layers, "
          f"{len(sites)} bump ports from {len(pieces)} M9 strap pieces")
    return 0


if __name__ == "__main__":
    sys.exit(main())
