#!/usr/bin/env python3
"""The output ports' nets of a SPEF file, with its header, as a SPEF file of their own."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    args = parser.parse_args()

    header = []
    nets = 0
    block = None
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            if block is None and not line.startswith("*D_NET"):
                header.append(line)
                continue
            if block is None:
                target.writelines(header)
                block = []
            if line.startswith("*D_NET"):
                block = [line]
            else:
                block.append(line)
            if line.startswith("*END"):
                if any(re.match(r"\*P \S+ O\b", entry) for entry in block):
                    target.writelines(block)
                    nets += 1
                block = []
    if not nets:
        print(f"spef: no output port nets in {args.spef}")
        return 1
    print(f"spef: {nets} output port nets written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
