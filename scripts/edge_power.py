#!/usr/bin/env python3
"""Charge per core period after each clock edge, in shift and in func, from the edge power bins."""
import argparse
import csv
import json
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np

CORE_NS = 1.111
SUPPLY_V = 0.7
GROUPS = 4
BINS_PER_TCK = 9
FALLING_STEP = 4
MACRO_MASTERS = ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64")


def fail(message):
    sys.exit(f"edge_power: FAIL {message}")


def read_tsv(path):
    try:
        with open(path) as stream:
            return list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def macro_mw(variant_toml, instances):
    """Power that the variant adds to each macro, summed over the macros of the table."""
    try:
        text = open(variant_toml).read()
    except OSError as error:
        fail(f"cannot read {variant_toml}: {error.strerror}")
    adders = {name: float(value) for name, value in re.findall(r"^macro_mw\.(\w+)\s*=\s*([\d.]+)", text, re.M)}
    counts = {}
    for row in read_tsv(instances):
        if row["cell"] in MACRO_MASTERS:
            counts[row["cell"]] = counts.get(row["cell"], 0) + 1
    if sum(counts.values()) != 10:
        fail(f"{instances} holds {sum(counts.values())} macros, not 10")
    return sum(adders.get(name, 0.0) * count for name, count in counts.items())


def read_power(path):
    rows = read_tsv(path)
    if len(rows) != 1:
        fail(f"{path} does not hold one power line")
    return {key: float(value) for key, value in rows[0].items()}


def read_bins(path, per_anchor, window=None):
    """Energy per bin: (anchor times, energy [anchor, step], shared [anchor, step], energy before the first anchor).

    Bins of anchors before the window hold nothing and are left out; their
    energy, if any, counts as before the first anchor."""
    rows = read_tsv(path)
    if not rows or rows[0]["anchor_ns"] != "before":
        fail(f"{path} does not start with the energy before the first edge")
    before = float(rows[0]["energy_j"])
    if window:
        early = [row for row in rows[1:] if float(row["anchor_ns"]) <= window[0]]
        before += sum(float(row["energy_j"]) for row in early)
        rows = rows[:1] + [row for row in rows[1:] if float(row["anchor_ns"]) > window[0]]
    anchors = sorted({float(row["anchor_ns"]) for row in rows[1:]})
    index = {time: number for number, time in enumerate(anchors)}
    energy = np.zeros((len(anchors), per_anchor))
    shared = np.zeros((len(anchors), per_anchor))
    for row in rows[1:]:
        step = int(row["step"])
        if step >= per_anchor:
            fail(f"{path}: step {step} of {per_anchor}")
        energy[index[float(row["anchor_ns"])], step] = float(row["energy_j"])
        shared[index[float(row["anchor_ns"])], step] = float(row["shared_j"])
    return np.array(anchors), energy, shared, before


def read_edges(path, anchor):
    times = [float(row["time_ns"]) for row in read_tsv(path) if int(row["anchor"]) == anchor]
    return np.array(times)


def fired_groups(markers, anchors):
    """Groups whose gate output rose at each anchor edge."""
    rising = {}
    for row in read_tsv(markers):
        if int(row["value"]) == 1:
            rising.setdefault(round(float(row["time_ns"]), 3), set()).add(int(row["marker"]))
    return [frozenset(rising.get(round(time, 3), ())) for time in anchors]


def signoff_power_mw(report):
    try:
        figures = json.load(open(report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the power figure of {report}: {error}")
    if "power_mw" not in figures:
        fail(f"{report} has no power_mw figure")
    return float(figures["power_mw"])


def window_toml(path, generator, mode, workload, start_ns, length_ns, adders_text, comment):
    start = start_ns - 0.0005
    with open(path, "w") as stream:
        stream.write(f"# Written by {generator}\n")
        stream.write(f"# {comment}\n")
        stream.write("# The window's activity run compiles the whole netlist, which can outlast the\n")
        stream.write("# default time-outs on a loaded machine.\n")
        stream.write("patience = 2\n\n")
        stream.write("[power]\n")
        stream.write(f'mode = "{mode}"\n')
        stream.write(f'workload = "{workload}"\n')
        stream.write(f"from_ns = {start:.4f}\n")
        stream.write(f"to_ns = {start + length_ns:.4f}\n")
        stream.write(adders_text)


def adders_of(variant_toml):
    text = open(variant_toml).read()
    lines = re.findall(r"^macro_mw\.\w+\s*=\s*[\d.]+\s*$", text, re.M)
    if len(lines) != len(MACRO_MASTERS):
        fail(f"{variant_toml} does not give macro_mw for each of {', '.join(MACRO_MASTERS)}")
    return "".join(line.strip() + "\n" for line in lines)


def statistics(values):
    return {"edges": len(values), "mean": float(np.mean(values)), "worst": float(np.max(values)),
            "least": float(np.min(values)), "spread": float(np.std(values))}


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder for the tables")
parser.add_argument("--doc", required=True, help="folder for the plots")
parser.add_argument("--label", required=True, help="run label printed on the plots")
parser.add_argument("--shift-bins", required=True)
parser.add_argument("--shift-edges", required=True)
parser.add_argument("--shift-markers", required=True)
parser.add_argument("--shift-power", required=True, help="power.tsv of the shift energy table")
parser.add_argument("--shift-instances", required=True)
parser.add_argument("--shift-window", nargs=2, type=float, required=True, metavar=("FROM_NS", "TO_NS"))
parser.add_argument("--capture-bins", required=True)
parser.add_argument("--capture-markers", required=True)
parser.add_argument("--func-bins", required=True)
parser.add_argument("--func-power", required=True)
parser.add_argument("--func-instances", required=True)
parser.add_argument("--func-window", nargs=2, type=float, required=True, metavar=("FROM_NS", "TO_NS"))
parser.add_argument("--chains", required=True, help="scan chain description of the layout (scan_chains.json)")
parser.add_argument("--spread", nargs="+", required=True, help="spread tables of edge_spread.tcl")
parser.add_argument("--arrivals", required=True, help="endpoint arrivals in shift at the power corner")
parser.add_argument("--signoff-shift", required=True, help="report.json of sign-off's shift power")
parser.add_argument("--signoff-func", required=True, help="report.json of sign-off's func power")
parser.add_argument("--tolerance", type=float, default=0.02, help="largest share by which a whole window may miss sign-off")
parser.add_argument("--variants", required=True, help="folder of the sign-off configurations")
parser.add_argument("--generator", required=True, help="command named in the window variants' first line")
args = parser.parse_args()

failures = []

# Shift: bins after every tck rising edge
shift_toml = f"{args.variants}/ce_solver.shift.toml"
func_toml = f"{args.variants}/ce_solver.func.toml"
shift_power = read_power(args.shift_power)
shift_floor_w = shift_power["leakage_w"] + macro_mw(shift_toml, args.shift_instances) / 1e3
anchors, energy, shared, before = read_bins(args.shift_bins, BINS_PER_TCK, args.shift_window)
edges = read_edges(args.shift_edges, 1)
inside = edges[(edges > args.shift_window[0]) & (edges <= args.shift_window[1])]
if len(inside) != len(anchors) or not np.allclose(inside, anchors):
    fail(f"{len(inside)} tck edges in the shift window, and {len(anchors)} of them have bins")
steps = np.full(BINS_PER_TCK, CORE_NS)
steps[-1] = 10.0 - (BINS_PER_TCK - 1) * CORE_NS
charge = (energy + shift_floor_w * steps * 1e-9) / SUPPLY_V
fired = fired_groups(args.shift_markers, anchors)

# Whole window against sign-off
window_ns = args.shift_window[1] - args.shift_window[0]
total_j = energy.sum() + before + shift_floor_w * window_ns * 1e-9
shift_mw = 1e3 * total_j / (window_ns * 1e-9)
table_mw = 1e3 * (shift_power["table_dynamic_w"] + shift_floor_w)
signoff_shift_mw = signoff_power_mw(args.signoff_shift)
shift_ratio = shift_mw / signoff_shift_mw
if abs(shift_ratio - 1) > args.tolerance:
    failures.append(f"shift: the windows add up to {shift_mw:.3f} mW, {shift_ratio:.4f} of sign-off's {signoff_shift_mw:.3f} mW")
if abs(shift_mw / table_mw - 1) > 1e-4:
    failures.append(f"shift: the binned run gives {shift_mw:.4f} mW and the counted run {table_mw:.4f} mW; the two runs differ")

# Every shift edge fires exactly one group, in turn
phases = []
for number, groups in enumerate(fired):
    if len(groups) != 1:
        failures.append(f"shift: the edge at {anchors[number]:.3f} ns fired groups {sorted(groups)}, not one")
        phases.append(-1)
    else:
        phases.append(next(iter(groups)))
phases = np.array(phases)
if len(failures) == 0 and np.any(phases != (phases[0] + np.arange(len(phases))) % GROUPS):
    failures.append("shift: the groups do not fire in turn")
start = int(np.argmax(phases == 0))
frames = (len(anchors) - start) // GROUPS

# From the frame after the longest chain's length on, every flop holds fill
# from scan_in; before it, part of each chain still holds the state that the
# bench left after reset.
try:
    longest = max(chain["length"] for chain in json.load(open(args.chains))["chains"])
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the chain lengths of {args.chains}: {error}")
filled = np.zeros(len(anchors), dtype=bool)
filled[start + GROUPS * longest:] = True

# Idle core periods: no edge in them
idle_steps = [step for step in range(BINS_PER_TCK - 1) if step not in (0, FALLING_STEP)]
idle_toggle_j = float(np.mean(energy[:, idle_steps] - shared[:, idle_steps]))
idle_charge = float(np.mean(charge[:, idle_steps]))

rising = {}
rising_filled = {}
falling = {}
for group in range(GROUPS):
    rising[group] = statistics(charge[phases == group, 0])
    rising_filled[group] = statistics(charge[(phases == group) & filled, 0])
    falling[group] = statistics(charge[phases == group, FALLING_STEP])

# Aligned stand-in: the four groups' edges of one frame on one edge. The
# tck tree and the idle floor are drawn once.
aligned = []
aligned_at = []
for frame in range(frames):
    rows = range(start + GROUPS * frame, start + GROUPS * frame + GROUPS)
    above = sum(energy[row, 0] - shared[row, 0] - idle_toggle_j for row in rows)
    once = np.mean([shared[row, 0] for row in rows]) + idle_toggle_j + shift_floor_w * CORE_NS * 1e-9
    aligned.append((above + once) / SUPPLY_V)
    aligned_at.append(anchors[start + GROUPS * frame])
aligned = np.array(aligned)
aligned_stats = statistics(aligned)
aligned_filled = statistics(aligned[longest:])

# Capture edges: every group on one edge by design
capture_anchors, capture_energy, capture_shared, _ = read_bins(args.capture_bins, BINS_PER_TCK)
capture_fired = fired_groups(args.capture_markers, capture_anchors)
# In func the group gates follow clk, so an edge counts as a capture only if
# no gate rises within half a tck period of it
gate_rises = np.array(sorted(float(row["time_ns"]) for row in read_tsv(args.capture_markers) if int(row["value"]) == 1))
capture_rows = [row for row, groups in enumerate(capture_fired) if len(groups) == GROUPS and not np.any(
    (np.abs(gate_rises - capture_anchors[row]) < 5.0) & (gate_rises != capture_anchors[row]))]
if not capture_rows:
    failures.append("capture: no edge fired all four groups")
capture_charge = (capture_energy[:, 0] + shift_floor_w * CORE_NS * 1e-9) / SUPPLY_V
# The first capture frames follow the shift frames of random fill
capture_random = capture_rows[:1]
for row in capture_rows[1:]:
    if abs(capture_anchors[row] - capture_anchors[capture_random[-1]] - 10.0 * GROUPS) > 0.01:
        break
    capture_random.append(row)
capture_later = [row for row in capture_rows if row not in capture_random]
capture_stats = statistics(capture_charge[capture_random]) if capture_rows else None
capture_reset = statistics(capture_charge[capture_later]) if capture_later else None

# Func: one bin a clk period over the workload
func_power = read_power(args.func_power)
func_floor_w = func_power["leakage_w"] + macro_mw(func_toml, args.func_instances) / 1e3
func_anchors, func_energy, _, func_before = read_bins(args.func_bins, 1, args.func_window)
func_periods = np.diff(func_anchors)
if len(func_periods) == 0 or np.max(np.abs(func_periods - func_periods[0])) > 0.0015:
    fail("the clk edges of the workload are not evenly spaced")
func_period_ns = float(np.median(func_periods))
func_charge = (func_energy[:, 0] + func_floor_w * func_period_ns * 1e-9) / SUPPLY_V
func_window_ns = args.func_window[1] - args.func_window[0]
func_total_j = func_energy.sum() + func_before + func_floor_w * func_window_ns * 1e-9
func_mw = 1e3 * func_total_j / (func_window_ns * 1e-9)
func_table_mw = 1e3 * (func_power["table_dynamic_w"] + func_floor_w)
signoff_func_mw = signoff_power_mw(args.signoff_func)
func_ratio = func_mw / signoff_func_mw
if abs(func_ratio - 1) > args.tolerance:
    failures.append(f"func: the periods add up to {func_mw:.3f} mW, {func_ratio:.4f} of sign-off's {signoff_func_mw:.3f} mW")
if abs(func_mw / func_table_mw - 1) > 1e-4:
    failures.append(f"func: the binned run gives {func_mw:.4f} mW and the counted run {func_table_mw:.4f} mW; the two runs differ")
# Whole periods only: the first and last edges of the window may cut one
func_whole = func_charge[1:-1]
func_stats = statistics(func_whole)
func_worst_at = func_anchors[1 + int(np.argmax(func_whole))]

# Spread of switching after an edge
spread_rows = []
for path in args.spread:
    corner = re.search(r"_(TT|SS|FF)\.tsv$", path)
    mode = re.search(r"spread_(shift|func)_", path)
    if not corner or not mode:
        fail(f"{path} is not named spread_MODE_CORNER.tsv")
    for row in read_tsv(path):
        spread_rows.append(dict(row, mode=mode.group(1), corner=corner.group(1)))
shift_tt = [row for row in spread_rows if row["mode"] == "shift" and row["corner"] == "TT"]
if len(shift_tt) != GROUPS:
    fail("the spread at TT does not give the four shift clocks")
latest_tt = max(float(row["data_latest_ns"]) for row in shift_tt)

# Sign-off window variants. Sign-off takes a window only if it holds a whole
# period of the run's fastest clock, and the bench's clk runs at 1.112 ns in
# 1 ps steps. Each window is 0.4 ps longer than that, because sign-off
# subtracts the window's ends in floating point; the toggles on the bench's
# 1 ps grid stay those of one clk period.
signoff_ns = max(CORE_NS, round(func_period_ns, 3)) + 0.0004
worst_row = int(np.argmax(charge[:, 0]))
worst_group = int(phases[worst_row])
worst_at = anchors[worst_row]
adders_shift = adders_of(shift_toml)
adders_func = adders_of(func_toml)
window_toml(f"{args.variants}/ce_solver.shift_peak.toml", args.generator, "shift", "test=shift_power",
            worst_at, signoff_ns, adders_shift,
            f"Shift power and IR load in the core period after the shift edge of most charge (group {worst_group})")
if capture_rows:
    capture_worst = max(capture_random, key=lambda row: capture_charge[row])
    window_toml(f"{args.variants}/ce_solver.capture_peak.toml", args.generator, "shift", "test=shift",
                capture_anchors[capture_worst], signoff_ns, adders_shift,
                "Shift power and IR load in the core period after the capture edge of most charge, all four groups on one edge")
window_toml(f"{args.variants}/ce_solver.func_peak.toml", args.generator, "func", "test=workload",
            func_worst_at, signoff_ns, adders_func,
            "Functional power and IR load in the workload's clk period of most charge")

# Tables
summary = {
    "label": args.label,
    "shift": {
        "window_ns": args.shift_window, "frames": frames, "edges": len(anchors),
        "power_mw": shift_mw, "signoff_power_mw": signoff_shift_mw, "ratio": shift_ratio,
        "floor_mw": 1e3 * shift_floor_w, "idle_charge_pc": 1e12 * idle_charge,
        "longest_chain": longest,
        "rising": {g: {k: (v * 1e12 if k != "edges" else v) for k, v in s.items()} for g, s in rising.items()},
        "rising_filled": {g: {k: (v * 1e12 if k != "edges" else v) for k, v in s.items()} for g, s in rising_filled.items()},
        "aligned_filled": {k: (v * 1e12 if k != "edges" else v) for k, v in aligned_filled.items()},
        "worst_edge_frame": int((worst_row - start) // GROUPS),
        "falling": {g: {k: (v * 1e12 if k != "edges" else v) for k, v in s.items()} for g, s in falling.items()},
        "aligned": {k: (v * 1e12 if k != "edges" else v) for k, v in aligned_stats.items()},
        "aligned_worst_frame_ns": float(aligned_at[int(np.argmax(aligned))]),
        "tck_tree_pc": 1e12 * float(np.mean(shared[:, 0])) / SUPPLY_V,
        "worst_edge_ns": float(worst_at), "worst_group": worst_group,
    },
    "capture": {
        "random": {k: (v * 1e12 if k != "edges" else v) for k, v in capture_stats.items()} if capture_stats else None,
        "after_reset": {k: (v * 1e12 if k != "edges" else v) for k, v in capture_reset.items()} if capture_reset else None,
        "random_edges_ns": [float(capture_anchors[row]) for row in capture_random],
        "later_edges_ns": [float(capture_anchors[row]) for row in capture_later],
        "worst_edge_ns": float(capture_anchors[max(capture_random, key=lambda row: capture_charge[row])]) if capture_rows else None,
    },
    "func": {
        "window_ns": args.func_window, "periods": len(func_whole), "period_ns": func_period_ns,
        "power_mw": func_mw, "signoff_power_mw": signoff_func_mw, "ratio": func_ratio,
        "charge_pc": {k: (v * 1e12 if k != "edges" else v) for k, v in func_stats.items()},
        "worst_period_ns": float(func_worst_at),
    },
    "spread": spread_rows,
}
with open(f"{args.out}/edge_power.json", "w") as stream:
    json.dump(summary, stream, indent=1)

def table_row(stream, edge, frames_kind, group, s):
    stream.write(f"{edge}\t{frames_kind}\t{group}\t{s['edges']}\t{1e12 * s['mean']:.3f}\t{1e12 * s['worst']:.3f}\t"
                 f"{1e12 * s['least']:.3f}\t{1e3 * s['mean'] / (CORE_NS * 1e-9):.3f}\t{1e3 * s['worst'] / (CORE_NS * 1e-9):.3f}\t"
                 f"{1e3 * s['worst'] * SUPPLY_V / (CORE_NS * 1e-9):.3f}\n")


with open(f"{args.out}/shift_edges.tsv", "w") as stream:
    stream.write("edge\tframes\tgroup\tedges\tmean_pc\tworst_pc\tleast_pc\tmean_ma\tworst_ma\tworst_mw\n")
    for group in range(GROUPS):
        table_row(stream, "rising", "all", group, rising[group])
        table_row(stream, "rising", "filled", group, rising_filled[group])
        table_row(stream, "falling", "all", group, falling[group])
    table_row(stream, "aligned", "all", "0-3", aligned_stats)
    table_row(stream, "aligned", "filled", "0-3", aligned_filled)
    if capture_stats:
        table_row(stream, "capture", "after fill", "0-3", capture_stats)
    if capture_reset:
        table_row(stream, "capture", "functional", "0-3", capture_reset)

# Plot: charge per core period through a shift frame
# The last frame's late bins run past the window
profile = charge[start:start + GROUPS * (frames - 1)].reshape(frames - 1, GROUPS * BINS_PER_TCK) * 1e12
times = np.concatenate([10.0 * phase + np.concatenate([[0.0], np.cumsum(steps[:-1])]) for phase in range(GROUPS)])
widths = np.tile(steps, GROUPS)
figure, axes = plt.subplots(1, 2, figsize=(11.0, 4.2), dpi=110, gridspec_kw={"width_ratios": [2.2, 1]})
axes[0].bar(times, profile.max(axis=0), width=widths, align="edge", color="#f4a582", edgecolor="none", label="worst of the frames")
axes[0].bar(times, profile.mean(axis=0), width=widths, align="edge", color="#b2182b", edgecolor="none", label="mean")
axes[0].bar([40.5], [aligned_stats["worst"] * 1e12], width=CORE_NS, align="edge", color="#92c5de", label="aligned stand-in, worst")
axes[0].bar([40.5], [aligned_stats["mean"] * 1e12], width=CORE_NS, align="edge", color="#2166ac", label="aligned stand-in, mean")
for group in range(GROUPS):
    axes[0].annotate(f"group {group}", (10.0 * group + 0.55, profile.max(axis=0)[group * BINS_PER_TCK]),
                     textcoords="offset points", xytext=(0, 4), ha="center", fontsize=8)
axes[0].annotate("aligned", (41.05, aligned_stats["worst"] * 1e12), textcoords="offset points", xytext=(0, 4),
                 ha="center", fontsize=8)
axes[0].set_xlabel("time in the 40 ns shift frame (ns); each bar is one core period")
axes[0].set_ylabel("charge from the supply (pC)")
axes[0].set_xlim(0, 42.5)
axes[0].set_ylim(0, 1.15 * aligned_stats["worst"] * 1e12)
axes[0].legend(fontsize=7, loc="upper center")
axes[0].set_title(f"Shift, {frames} frames of random fill", fontsize=9)
for group in range(GROUPS):
    axes[1].hist(charge[phases == group, 0] * 1e12, bins=40, histtype="step", label=f"group {group}")
axes[1].set_xlabel("charge in the core period after the edge (pC)")
axes[1].set_ylabel("edges")
axes[1].legend(fontsize=7)
axes[1].set_title("Rising edges, per group", fontsize=9)
figure.suptitle(args.label, fontsize=8)
figure.tight_layout()
figure.savefig(f"{args.doc}/power_windows_shift.png")
plt.close(figure)

# Plot: func charge per clk period
figure, axes = plt.subplots(1, 2, figsize=(11.0, 4.0), dpi=110, gridspec_kw={"width_ratios": [2.2, 1]})
microseconds = func_anchors[1:-1] / 1e3
axes[0].plot(microseconds, func_whole * 1e12, linewidth=0.3, color="#4d4d4d")
axes[0].axhline(func_stats["mean"] * 1e12, color="#b2182b", linewidth=1.0, label="mean")
axes[0].plot([func_worst_at / 1e3], [func_stats["worst"] * 1e12], "x", color="#2166ac", markersize=8, label="worst")
axes[0].set_xlabel("time (us)")
axes[0].set_ylabel("charge per clk period (pC)")
axes[0].legend(fontsize=7)
axes[0].set_title(f"Func, workload, {len(func_whole)} clk periods", fontsize=9)
axes[1].hist(func_whole * 1e12, bins=80, color="#4d4d4d")
axes[1].set_xlabel("charge per clk period (pC)")
axes[1].set_ylabel("periods")
figure.suptitle(args.label, fontsize=8)
figure.tight_layout()
figure.savefig(f"{args.doc}/power_windows_func.png")
plt.close(figure)

# Plot: arrivals after each group's edge
arrivals = {}
for row in read_tsv(args.arrivals):
    arrivals.setdefault(row["clock"], []).append(float(row["arrival_ns"]))
figure, axes = plt.subplots(figsize=(7.0, 3.6), dpi=110)
for clock, values in sorted(arrivals.items()):
    axes.hist(values, bins=60, histtype="step", label=clock)
axes.axvline(CORE_NS, color="black", linestyle="--", linewidth=0.8)
axes.set_xlim(0, 1.25)
axes.annotate("one core period", (CORE_NS, axes.get_ylim()[1] * 0.9), xytext=(-4, 0), textcoords="offset points",
              ha="right", fontsize=8)
axes.set_xlabel("data arrival at the endpoints after the tck edge at the port (ns, TT)")
axes.set_ylabel("endpoints")
axes.legend(fontsize=7)
figure.suptitle(args.label, fontsize=8)
figure.tight_layout()
figure.savefig(f"{args.doc}/power_windows_spread.png")
plt.close(figure)

# Report
print(f"edge_power: shift {frames} frames: windows add up to {shift_mw:.3f} mW, sign-off {signoff_shift_mw:.3f} mW, ratio {shift_ratio:.4f}")
for group in range(GROUPS):
    s = rising[group]
    print(f"edge_power: shift group {group} rising: mean {1e12 * s['mean']:.3f} pC, worst {1e12 * s['worst']:.3f} pC "
          f"({1e3 * s['worst'] * SUPPLY_V / (CORE_NS * 1e-9):.2f} mW in the core period); falling mean {1e12 * falling[group]['mean']:.3f} pC")
print(f"edge_power: shift idle core period {1e12 * idle_charge:.3f} pC; aligned stand-in mean {1e12 * aligned_stats['mean']:.3f} pC, "
      f"worst {1e12 * aligned_stats['worst']:.3f} pC")
if capture_stats:
    print(f"edge_power: capture edges after random fill: {capture_stats['edges']}, mean {1e12 * capture_stats['mean']:.3f} pC, "
          f"worst {1e12 * capture_stats['worst']:.3f} pC")
print(f"edge_power: func {len(func_whole)} periods: add up to {func_mw:.3f} mW, sign-off {signoff_func_mw:.3f} mW, ratio {func_ratio:.4f}; "
      f"mean {1e12 * func_stats['mean']:.3f} pC, worst {1e12 * func_stats['worst']:.3f} pC at {func_worst_at:.3f} ns")
print(f"edge_power: latest data arrival after a shift edge at TT {latest_tt:.3f} ns")
for failure in failures:
    print(f"edge_power: FAIL {failure}")
if failures:
    sys.exit(1)
print("edge_power: PASS")
