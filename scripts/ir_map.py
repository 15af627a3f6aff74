#!/usr/bin/env python3
"""Static IR drop map of one rail from an analyze_power_grid voltage file."""
import argparse
import csv
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv (Instance,Terminal,Layer,X,Y,Voltage)")
parser.add_argument("out", help="PNG to write")
parser.add_argument("--supply", type=float, required=True, help="nominal supply in V")
parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is V - 0")
parser.add_argument("--title", default="")
parser.add_argument("--width", type=float, required=True, help="outline width in um")
parser.add_argument("--height", type=float, required=True, help="outline height in um")
parser.add_argument("--bin", type=float, default=2.0, help="map tile in um")
args = parser.parse_args()

xs, ys, drops = [], [], []
with open(args.voltages) as stream:
    reader = csv.DictReader(stream)
    for row in reader:
        voltage = float(row["Voltage"])
        xs.append(float(row["X location"]))
        ys.append(float(row["Y location"]))
        drops.append(voltage if args.ground else args.supply - voltage)
if not drops:
    sys.exit(f"{args.voltages}: no voltages")

xs, ys, drops = np.array(xs), np.array(ys), np.array(drops) * 1000.0
columns = int(np.ceil(args.width / args.bin))
rows = int(np.ceil(args.height / args.bin))
grid = np.full((rows, columns), np.nan)
for x, y, drop in zip(xs, ys, drops):
    column = min(columns - 1, max(0, int(x / args.bin)))
    row = min(rows - 1, max(0, int(y / args.bin)))
    if np.isnan(grid[row, column]) or drop > grid[row, column]:
        grid[row, column] = drop

worst = int(np.argmax(drops))
worst_mv = drops[worst]
worst_pct = worst_mv / (args.supply * 1000.0) * 100.0

figure, axes = plt.subplots(figsize=(8.0, 5.8), dpi=110)
image = axes.imshow(grid, origin="lower", extent=(0, columns * args.bin, 0, rows * args.bin),
                    cmap="inferno_r", vmin=0.0, vmax=max(worst_mv, 1e-3), interpolation="nearest")
outline_x = [0, args.width, args.width, args.width / 2, args.width / 2, 0, 0]
outline_y = [0, 0, args.height / 2, args.height / 2, args.height, args.height, 0]
axes.plot(outline_x, outline_y, color="black", linewidth=1.0)
axes.plot(xs[worst], ys[worst], marker="x", color="cyan", markersize=9, markeredgewidth=2)
axes.set_xlim(0, args.width)
axes.set_ylim(0, args.height)
axes.set_aspect("equal")
axes.set_xlabel("x (um)")
axes.set_ylabel("y (um)")
axes.set_title(f"{args.title}  worst {worst_mv:.2f} mV ({worst_pct:.2f}%) at "
               f"({xs[worst]:.1f}, {ys[worst]:.1f}) um", fontsize=9)
bar = figure.colorbar(image, ax=axes, shrink=0.8)
bar.set_label("drop (mV)")
figure.tight_layout()
figure.savefig(args.out)
print(f"{args.out}: worst {worst_mv:.2f} mV ({worst_pct:.2f}%) at ({xs[worst]:.1f}, {ys[worst]:.1f}) um")
