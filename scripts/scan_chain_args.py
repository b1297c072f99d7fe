#!/usr/bin/env python3
# ===========================================================================
# scan_chain_args.py : chain lengths as simulator plusargs
# ===========================================================================

import argparse
import json
import sys

CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain lengths as plusargs.")
    parser.add_argument("--chains", required=True, help="chain list of the stitched netlist")
    parser.add_argument("--out", required=True, help="argument file for the simulator")
    args = parser.parse_args()

    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]

    problems = []
    if len(chains) != len(CHAIN_CLOCKS):
        problems.append(f"{len(chains)} chains, expected {len(CHAIN_CLOCKS)}")
    lines = []
    for position, chain in enumerate(chains):
        index = chain["index"]
        if index != position:
            problems.append(f"chain {index} is listed in place {position}")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            problems.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        if index < len(CHAIN_CLOCKS) and chain["clock"] != CHAIN_CLOCKS[index]:
            problems.append(f"chain {index} is on {chain['clock']}, expected {CHAIN_CLOCKS[index]}")
        if chain["length"] != len(chain["flops"]) or chain["length"] < 1:
            problems.append(f"chain {index} gives length {chain['length']} for {len(chain['flops'])} flops")
        lines.append(f"+chain_length_{index}={chain['length']}")

    if problems:
        for problem in problems:
            print(f"scan_chain_args: {problem}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(" ".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
