#!/usr/bin/env python3
"""Copy of a flat netlist with a toggle probe on every net, for scripts/edge_power_count.cpp."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flat netlist from the flow (6_final.v)")
parser.add_argument("probed", help="netlist to write, with the probes")
parser.add_argument("nets", help="net list to write: index, name, kind")
parser.add_argument("--anchor", action="append", default=[], help="input port whose rising edges start the bins")
parser.add_argument("--gates", required=True, help="file to write: the four group gates' output nets, as indices")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()

module = re.search(r"^module\s+(\S+)", text, re.M)
end = text.rfind("endmodule")
if not module or end < 0 or text.count("endmodule") != 1:
    sys.exit(f"{args.netlist}: not one flat module")

# Declared nets and port bits, escaped names kept as written
declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|[A-Za-z_][\w$]*)\s*;", re.M)
nets = []
kinds = {}
for match in declaration.finditer(text, 0, end):
    kind, high, low, name = match.group(1), match.group(2), match.group(3), match.group(4).strip()
    if high is None:
        bits = [name]
    else:
        step = 1 if int(high) >= int(low) else -1
        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
    for bit in bits:
        if bit in kinds:
            if kinds[bit] != "wire" and kind == "wire":
                continue
            sys.exit(f"{args.netlist}: {bit} is declared twice")
        kinds[bit] = kind
        nets.append(bit)

# An output bit that an assign drives is another name of its driver's net
aliases = set()
for match in re.finditer(r"^\s*assign\s+(\\\S+\s|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+\s|[\w$]+(?:\[\d+\])?)\s*;", text[:end], re.M):
    target = match.group(1).strip()
    if target not in kinds:
        sys.exit(f"{args.netlist}: assign to undeclared {target}")
    aliases.add(target)
if len(aliases) != text[:end].count("assign "):
    sys.exit(f"{args.netlist}: {text[:end].count('assign ')} assigns, {len(aliases)} understood")
nets = [net for net in nets if net not in aliases]

for port in args.anchor:
    if kinds.get(port) != "input":
        sys.exit(f"{args.netlist}: anchor {port} is not an input port")


# Group gate outputs, in group order
gates = {}
for match in re.finditer(r"\\u_clock_control\.g_group\[(\d)\]\.u_group_gate\.u_icg\s+\(([^;]*)\);", text):
    output = re.search(r"\.GCLK\((\\\S+\s|[\w$]+(?:\[\d+\])?)\s*\)", match.group(2))
    if not output:
        sys.exit(f"{args.netlist}: group gate {match.group(1)} has no GCLK connection")
    gates[int(match.group(1))] = output.group(1).strip()
if sorted(gates) != [0, 1, 2, 3]:
    sys.exit(f"{args.netlist}: the group gates found are {sorted(gates)}, not 0 to 3")


def reference(net):
    if net.startswith("\\"):
        return net + " "
    return net


words = (len(nets) + 63) // 64
lines = [text[:end]]
lines.append('import "DPI-C" function void edge_power_sample(input int word, input longint unsigned value);')
lines.append('import "DPI-C" function void edge_power_edge(input int anchor);')
lines.append('import "DPI-C" function void edge_power_finish();')
for word in range(words):
    members = nets[64 * word:64 * word + 64]
    bits = ", ".join(reference(net) for net in reversed(members))
    lines.append(f"always_comb edge_power_sample({word}, 64'({{{bits}}}));")
for number, port in enumerate(args.anchor):
    lines.append(f"always @(posedge {reference(port)}) edge_power_edge({number});")
lines.append("final edge_power_finish();")
lines.append(text[end:])

with open(args.probed, "w") as stream:
    stream.write("\n".join(lines))

with open(args.nets, "w") as stream:
    stream.write("index\tnet\tkind\n")
    for index, net in enumerate(nets):
        stream.write(f"{index}\t{net.lstrip(chr(92))}\t{kinds[net]}\n")
position = {net: index for index, net in enumerate(nets)}
with open(args.gates, "w") as stream:
    stream.write(",".join(str(position[gates[group]]) for group in range(4)) + "\n")
print(f"probe: {len(nets)} nets in {words} words, {len(aliases)} assigned outputs left out, anchors {' '.join(args.anchor)}")
