#!/usr/bin/env python3
"""Scan chain list reader"""

import argparse
import re
import sys

CHAIN_COUNT = 16
CHAIN_CLOCKS = ["clk"] * (CHAIN_COUNT - 1) + ["pclk"]


def fail(message):
    print(f"scan chains: {message}")
    sys.exit(1)


def read_chains(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain list: {error}")

    header = re.compile(r"chain (\d+) (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
    member = re.compile(r"(\d+) (\d+) (\S+)$")
    chains = {}
    current = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue

        # Start a chain
        match = header.match(line)
        if match:
            index, clock, scan_in, scan_out, length = match.groups()
            index = int(index)
            if int(scan_in) != index or int(scan_out) != index:
                fail(f"line {number}: chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            if index in chains:
                fail(f"line {number}: chain {index} is listed twice")
            current = {"clock": clock, "length": int(length), "members": []}
            chains[index] = current
            continue

        # Add a stage to the open chain
        match = member.match(line)
        if match and current is not None:
            index, position, name = match.groups()
            if chains.get(int(index)) is not current or int(position) != len(current["members"]):
                fail(f"line {number}: stage out of order: {line}")
            current["members"].append(name)
            continue

        fail(f"line {number}: cannot parse: {line}")

    # Check the set of chains against the design
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"expected chains 0 to {CHAIN_COUNT - 1}, found {sorted(chains)}")
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["members"]) or chain["length"] == 0:
            fail(f"chain {index} has {len(chain['members'])} stages listed under a length of {chain['length']}")
        if chain["clock"] != CHAIN_CLOCKS[index]:
            fail(f"chain {index} is on {chain['clock']}, expected {CHAIN_CLOCKS[index]}")
    names = [name for chain in chains.values() for name in chain["members"]]
    if len(set(names)) != len(names):
        fail("a flop is listed in more than one place")
    return chains


def write_package(chains, path):
    on_pclk = sum(1 << index for index, chain in chains.items() if chain["clock"] == "pclk")
    with open(path, "w") as file:
        file.write("// Scan chains of the netlist under test\n")
        file.write("package scan_chain_pkg;\n")
        file.write(f"  localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        file.write(f"  localparam bit [CHAIN_COUNT-1:0] CHAIN_ON_PCLK = {CHAIN_COUNT}'h{on_pclk:x};\n\n")
        file.write("  function automatic int chain_length(int chain);\n")
        file.write("    case (chain)\n")
        for index in range(CHAIN_COUNT):
            file.write(f"      {index}: return {chains[index]['length']};\n")
        file.write("      default: return 0;\n")
        file.write("    endcase\n")
        file.write("  endfunction\n")
        file.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description="Check a scan chain list and write its lengths as a package.")
    parser.add_argument("chains", help="chain list written by the scan stitch")
    parser.add_argument("package", help="SystemVerilog package to write")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    write_package(chains, args.package)
    flops = sum(chain["length"] for chain in chains.values())
    print(f"scan chains: {len(chains)} chains, {flops} flops, read from {args.chains}")


if __name__ == "__main__":
    main()
