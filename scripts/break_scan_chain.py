#!/usr/bin/env python3
# ===========================================================================
# break_scan_chain.py : stitched netlist copy with one chain fault
# ===========================================================================

import argparse
import json
import re
import sys


def read_fault(path):
    fault = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                key, value = line.split()
                fault[key] = int(value)
    for key in ("chain", "position"):
        if key not in fault:
            raise ValueError(f"{path}: no '{key}' line")
    return fault


def verilog_name(odb_name):
    name = odb_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def scan_data_span(netlist, instance):
    """Start and end of the net text on the instance's SCD pin."""
    header = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+" + re.escape(instance) + r"\s*\(", re.M)
    found = header.search(netlist)
    if not found:
        raise ValueError(f"instance {instance.strip()} not found in the netlist")
    end = netlist.index(");", found.end())
    pin = re.compile(r"\.SCD\((.*?)\)(?=[,)\s])", re.S)
    connection = pin.search(netlist, found.end(), end + 2)
    if not connection:
        raise ValueError(f"instance {instance.strip()} has no SCD pin")
    return connection.start(1), connection.end(1)


def main():
    parser = argparse.ArgumentParser(description="Exchange the SCD nets of two neighbouring flops of a chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--fault", required=True, help="fault description from tests/cases")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    fault = read_fault(args.fault)
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    chain = next((c for c in chains if c["index"] == fault["chain"]), None)
    if chain is None:
        print(f"break_scan_chain: no chain {fault['chain']}", file=sys.stderr)
        return 1
    position = fault["position"]
    if not 0 <= position < len(chain["flops"]) - 1:
        print(f"break_scan_chain: position {position} is outside chain {fault['chain']}", file=sys.stderr)
        return 1

    with open(args.netlist) as handle:
        netlist = handle.read()

    first = verilog_name(chain["flops"][position])
    second = verilog_name(chain["flops"][position + 1])
    first_span = scan_data_span(netlist, first)
    second_span = scan_data_span(netlist, second)
    first_net = netlist[slice(*first_span)]
    second_net = netlist[slice(*second_span)]

    # later span first, so that the earlier offsets stay valid
    for span, net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
        netlist = netlist[:span[0]] + net + netlist[span[1]:]

    with open(args.out, "w") as handle:
        handle.write(netlist)
    print(f"chain {fault['chain']}: SCD of {first.strip()} ({first_net.strip()}) "
          f"exchanged with {second.strip()} ({second_net.strip()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
