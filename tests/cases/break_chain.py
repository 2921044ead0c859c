#!/usr/bin/env python3
"""Broken scan chain case"""

import argparse
import re
import sys


def read_stages(path, chain):
    stages = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 3 and fields[0] == str(chain) and not line.startswith("#"):
                stages.append(fields[2])
    return stages


def find_si(text, name):
    start = text.find(f"\\{name} ")
    if start < 0:
        sys.exit(f"break chain: no instance {name} in the netlist")
    end = text.index(");", start)
    match = re.compile(r"\.SI\(([^)]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"break chain: instance {name} has no SI connection")
    return match


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan stage bypassed.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    stages = read_stages(args.chains, args.chain)
    if not 1 <= args.position < len(stages):
        sys.exit(f"break chain: chain {args.chain} has no stage {args.position}")
    with open(args.netlist) as file:
        text = file.read()

    # Feed the stage from the net ahead of its predecessor, which drops that predecessor out of the chain
    previous = find_si(text, stages[args.position - 1])
    target = find_si(text, stages[args.position])
    text = text[:target.start(1)] + previous.group(1) + text[target.end(1):]
    with open(args.output, "w") as file:
        file.write(text)
    print(f"break chain: SI of {stages[args.position]} moved from {target.group(1)} to {previous.group(1)}, "
          f"chain {args.chain} now one stage short")


if __name__ == "__main__":
    main()
