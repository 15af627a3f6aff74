#!/usr/bin/env python3
"""Window power and static drop of each sign-off window run."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="VARIANT:FOLDER of a sign-off run with --only power,ir")
parser.add_argument("--supply", type=float, required=True, help="nominal supply in V")
parser.add_argument("--out", required=True, help="table to write")
parser.add_argument("--database", required=True, help="sha256 of the database that the windows were found on")
args = parser.parse_args()

failures = []
rows = []
for entry in args.runs:
    variant, folder = entry.split(":", 1)
    try:
        report = json.load(open(f"{folder}/report.json"))
    except (OSError, ValueError) as error:
        failures.append(f"{variant}: no sign-off report in {folder} ({error})")
        continue
    judged = [digest for path, digest in report.get("inputs", {}).items() if path.endswith(".odb")]
    if judged != [args.database]:
        failures.append(f"{variant}: sign-off judged the database {', '.join(judged) or 'of no name'}, "
                        f"and the windows come from {args.database}")
    checks = dict(report.get("checks", []))
    row = {"variant": variant, "verdict": report.get("verdict", "")}
    for name in ("power", "ir"):
        if name not in checks or checks[name].get("status") not in ("pass", "fail"):
            failures.append(f"{variant}: the {name} check did not run ({checks.get(name, {}).get('status', 'missing')})")
        else:
            row[f"{name}_status"] = checks[name]["status"]
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        failures.append(f"{variant}: the report gives no power_mw")
        continue
    row["power_mw"] = power
    items = {item["name"]: item["text"] for item in checks.get("ir", {}).get("items", [])}
    for net in ("VDD", "VSS"):
        text = items.get(f"drop/{net}", "")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", text)
        if not match:
            failures.append(f"{variant}: unread drop of {net}: '{text}'")
            continue
        row[f"{net}_pct"] = float(match.group(1))
        row[f"{net}_mv"] = float(match.group(3))
        row[f"{net}_at"] = match.group(4)
        row["limit_pct"] = float(match.group(2))
    rows.append(row)

with open(args.out, "w") as stream:
    stream.write("variant\tpower_mw\tVDD_pct\tVDD_mv\tVSS_pct\tVSS_mv\tlimit_pct\tVDD_at\tVSS_at\tir_status\n")
    for row in rows:
        stream.write("\t".join(str(row.get(key, "")) for key in
                               ("variant", "power_mw", "VDD_pct", "VDD_mv", "VSS_pct", "VSS_mv", "limit_pct", "VDD_at", "VSS_at",
                                "ir_status")) + "\n")
        if "VDD_pct" in row and "VSS_pct" in row:
            print(f"edge_power: {row['variant']}: {row['power_mw']:.3f} mW in the window; VDD {row['VDD_pct']:.3f}% "
                  f"({row['VDD_mv']:.2f} mV), VSS {row['VSS_pct']:.3f}% ({row['VSS_mv']:.2f} mV) of {args.supply} V; "
                  f"IR check {row.get('ir_status')}")
for failure in failures:
    print(f"edge_power: FAIL {failure}")
sys.exit(1 if failures else 0)
