"""Slack before and after a metal-only change, from scripts/spare_slack.tcl.

Reads before_slow.tsv, before_fast.tsv, after_slow.tsv and after_fast.tsv
in a folder, and prints one row a net: setup at the slow corner and hold at
the fast one, before and after, and the change. The changed net and the
new nets named on the command line come first, then the neighbours, worst
change first. A file that is missing or a row that does not parse fails.

Usage: spare_slack_compare.py FOLDER NET [NEW_NET ...]
"""
import csv
import sys
from pathlib import Path


def read(path):
    rows = {}
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if reader.fieldnames != ["net", "pins", "setup_ps", "hold_ps"]:
                sys.exit(f"rehearsal slack: FAIL, {path} has columns {reader.fieldnames}")
            for row in reader:
                rows[row["net"]] = row
    except OSError as error:
        sys.exit(f"rehearsal slack: FAIL, {error}")
    if not rows:
        sys.exit(f"rehearsal slack: FAIL, {path} has no rows")
    return rows


def value(text, path):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        sys.exit(f"rehearsal slack: FAIL, '{text}' in {path} is not a slack")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    named = sys.argv[2:]
    tables = {}
    for side in ("before", "after"):
        for corner in ("slow", "fast"):
            path = folder / f"{side}_{corner}.tsv"
            tables[side, corner] = (read(path), path)

    def figure(side, corner, net, column):
        rows, path = tables[side, corner]
        if net not in rows:
            return None
        return value(rows[net][column], path)

    nets = list(named) + sorted(
        (set(tables["before", "slow"][0]) | set(tables["after", "slow"][0])) - set(named))
    for net in named[:1]:
        if net not in tables["before", "slow"][0] or net not in tables["after", "slow"][0]:
            sys.exit(f"rehearsal slack: FAIL, the changed net {net} is not in both databases")
    for net in named[1:]:
        if net not in tables["after", "slow"][0]:
            sys.exit(f"rehearsal slack: FAIL, the new net {net} is not in the changed database")

    def fmt(number):
        return "-" if number is None else f"{number:+.1f}"

    rows = []
    for net in nets:
        setup = (figure("before", "slow", net, "setup_ps"), figure("after", "slow", net, "setup_ps"))
        hold = (figure("before", "fast", net, "hold_ps"), figure("after", "fast", net, "hold_ps"))
        change = [b - a for a, b in (setup, hold) if a is not None and b is not None]
        rows.append((net, setup, hold, min(change) if change else None))
    head = rows[:len(named)]
    rest = sorted(rows[len(named):], key=lambda row: (row[3] is None, row[3] if row[3] is not None else 0))
    print("net\tsetup SS before\tafter\thold FF before\tafter\tworst change")
    for net, setup, hold, change in head + rest:
        print("\t".join([net, fmt(setup[0]), fmt(setup[1]), fmt(hold[0]), fmt(hold[1]), fmt(change)]))
    worst_setup = min((setup[1] for _, setup, _, _ in rows if setup[1] is not None), default=None)
    worst_hold = min((hold[1] for _, _, hold, _ in rows if hold[1] is not None), default=None)
    print(f"rehearsal slack: {len(rows)} nets, worst after: setup {fmt(worst_setup)} ps at SS, "
          f"hold {fmt(worst_hold)} ps at FF (func)")


if __name__ == "__main__":
    main()
