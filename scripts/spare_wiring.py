"""Wiring around each spare cluster's buffer pair, from a routed DEF.

A metal-only change that sends a net through a cluster's two BUFx2 routes
new wires on M2 and M3 between wires that stay where they are, so a
cluster in dense wiring leaves the router less room. For every cluster this
gives the length of M2 and M3 signal wire whose segment midpoint lies
within RADIUS um (default 4) of the origin of spare_R_C_buf2_0 and of
spare_R_C_buf2_1, averaged over the two, least first. A DEF without
components, nets or spare buffer pairs fails, and so does a routing
statement whose points do not parse.

Usage: spare_wiring.py DEF [RADIUS]
"""
import collections
import re
import sys

BIN = 1000  # database units of one um in this kit's DEF

COMPONENT = re.compile(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
ROUTE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
PAIR = re.compile(r"(spare_\d+_\d+)_buf2_([01])$")


def read(path):
    buffers = collections.defaultdict(dict)
    wire = collections.Counter()
    section = None
    seen = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if line.startswith("COMPONENTS "):
                section = "components"
                seen.add(section)
                continue
            if line.startswith("NETS "):
                section = "nets"
                seen.add(section)
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    pair = PAIR.match(match.group(1))
                    if pair:
                        buffers[pair.group(1)][pair.group(2)] = (int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                match = ROUTE.search(line)
                if not match or match.group(1) not in ("M2", "M3"):
                    continue
                points = POINT.findall(match.group(2))
                if not points:
                    sys.exit(f"spare wiring: FAIL, line {number} of {path} has no point: {line[:80]}")
                last = None
                for text_x, text_y in points:
                    try:
                        x = last[0] if text_x == "*" else int(text_x)
                        y = last[1] if text_y == "*" else int(text_y)
                    except (TypeError, ValueError):
                        sys.exit(f"spare wiring: FAIL, line {number} of {path}: point ({text_x} {text_y})")
                    if last is not None:
                        middle = ((x + last[0]) // 2 // BIN, (y + last[1]) // 2 // BIN)
                        wire[middle] += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
    for name in ("components", "nets"):
        if name not in seen:
            sys.exit(f"spare wiring: FAIL, {path} has no {name.upper()} section")
    pairs = {name: both for name, both in buffers.items() if len(both) == 2}
    if not pairs:
        sys.exit(f"spare wiring: FAIL, {path} has no spare buffer pair")
    return pairs, wire


def around(wire, place, radius):
    column, row = place[0] // BIN, place[1] // BIN
    return sum(wire[(column + i, row + j)] for i in range(-radius, radius + 1)
               for j in range(-radius, radius + 1)) / BIN


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    radius = int(sys.argv[2]) if len(sys.argv) == 3 else 4
    pairs, wire = read(sys.argv[1])
    rows = []
    for name, both in pairs.items():
        length = (around(wire, both["0"], radius) + around(wire, both["1"], radius)) / 2
        rows.append((length, name, both["0"][0] / BIN, both["0"][1] / BIN))
    print(f"cluster\tx_um\ty_um\tM2_M3_um_within_{radius}_um")
    for length, name, x, y in sorted(rows):
        print(f"{name}\t{x:.1f}\t{y:.1f}\t{length:.0f}")


if __name__ == "__main__":
    main()
