#!/usr/bin/env python3
# ===========================================================================
# drop_ports.py : turn top-level outputs of a netlist into wires
# ===========================================================================
"""Copy a gate netlist with some output ports of its top made internal.

The drivers stay in place, so the copy differs from the netlist only at its
boundary. Equivalence runs use it to leave out outputs that the reference
lacks, such as the scan outputs.
"""

import argparse
import re
import sys


def drop(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    body = text[header.end():]
    for name in names:
        if name not in ports:
            raise ValueError(f"{name} is not in the port list of {top}")
        ports.remove(name)
        declared = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        body, count = declared.subn(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{name};", body, count=1)
        if not count:
            raise ValueError(f"{top} declares no output {name}")
    return text[:header.start(1)] + ", ".join(ports) + text[header.end(1):header.end()] + body


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output to drop; may be repeated")
    args = parser.parse_args()
    try:
        with open(args.netlist) as source:
            text = drop(source.read(), args.top, args.port)
    except (OSError, ValueError) as error:
        sys.exit(f"drop_ports.py: {error}")
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
