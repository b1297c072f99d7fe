#!/usr/bin/env python3
# ==============================================================================
# derate_sdf.py  Grade-change derates applied to SDF delays
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TRIPLE = re.compile(r"\(\s*(-?[0-9.eE+-]*)\s*:\s*(-?[0-9.eE+-]*)\s*:\s*(-?[0-9.eE+-]*)\s*\)")
LATE_CHECKS = ("SETUP", "RECOVERY")


class DerateError(Exception):
    pass


# ---- Derate table ------------------------------------------------------------

def read_derates(path):
    """Rows of (edge, path kind, delay kind, factor, cell pattern or None)."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            raise DerateError(f"{path}:{number}: expected five fields, read '{line}'")
        edge, kind, delay, factor, cells = words
        if edge not in ("early", "late") or kind not in ("data", "clock", "both") \
                or delay not in ("cell_delay", "net_delay", "cell_check"):
            raise DerateError(f"{path}:{number}: unknown derate '{line}'")
        rows.append((edge, kind, delay, float(factor), None if cells == "-" else cells.split("/")[-1]))
    if not rows:
        raise DerateError(f"{path}: no derate")
    return rows


def factor(rows, edge, kind, delay, cell_type):
    """The derate that timing would use: the last matching row, a cell's own over the global one."""
    found = {}
    for row_edge, row_kind, row_delay, value, pattern in rows:
        if row_edge != edge or row_delay != delay or row_kind not in (kind, "both"):
            continue
        if pattern is None:
            found["global"] = value
        elif cell_type is not None and fnmatch.fnmatchcase(cell_type, pattern):
            found["cell"] = value
    return found.get("cell", found.get("global", 1.0))


# ---- SDF ---------------------------------------------------------------------

def scale_triples(text, early, late):
    def scaled(match):
        low, typical, high = match.groups()
        values = [f"{float(low) * early:.4f}" if low else "",
                  f"{float(typical) * late:.4f}" if typical else "",
                  f"{float(high) * late:.4f}" if high else ""]
        return "(" + ":".join(values) + ")"
    return TRIPLE.sub(scaled, text)


def unescape(name):
    return name.replace("\\", "")


def derate(sdf_in, sdf_out, rows, clock_instances, clock_ports):
    counts = {"cell": 0, "net": 0, "check": 0, "clock cell": 0, "clock net": 0}
    cell_type = None
    instance = None
    in_checks = False
    with open(sdf_in) as source, open(sdf_out, "w") as target:
        for line in source:
            words = line.split()
            if not words:
                target.write(line)
                continue
            head = words[0]
            if head == "(CELLTYPE":
                cell_type = line.split('"')[1]
                instance = None
                in_checks = False
            elif head.startswith("(INSTANCE"):
                match = re.match(r"\s*\(INSTANCE\s*(.*?)\)\s*$", line)
                if not match:
                    raise DerateError(f"{sdf_in}: unreadable instance line '{line.strip()}'")
                instance = unescape(match.group(1))
            elif head == "(TIMINGCHECK":
                in_checks = True
            elif head == "(DELAY":
                in_checks = False
            elif head == "(INTERCONNECT":
                driver = unescape(words[1])
                clocked = driver in clock_ports or driver.rsplit("/", 1)[0] in clock_instances
                kind = "clock" if clocked else "data"
                line = scale_triples(line, factor(rows, "early", kind, "net_delay", None),
                                     factor(rows, "late", kind, "net_delay", None))
                counts["clock net" if clocked else "net"] += 1
            elif head == "(IOPATH":
                clocked = instance in clock_instances
                kind = "clock" if clocked else "data"
                line = scale_triples(line, factor(rows, "early", kind, "cell_delay", cell_type),
                                     factor(rows, "late", kind, "cell_delay", cell_type))
                counts["clock cell" if clocked else "cell"] += 1
            elif in_checks and head.lstrip("(") in LATE_CHECKS:
                late = factor(rows, "late", "data", "cell_check", cell_type)
                if late != 1.0:
                    line = scale_triples(line, late, late)
                    counts["check"] += 1
            elif head.startswith("(IOPATH") or head.startswith("(COND") or head.startswith("(INTERCONNECT"):
                raise DerateError(f"{sdf_in}: unread delay line '{line.strip()}'")
            target.write(line)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Write an SDF whose minimum and maximum delays "
                                                 "carry the early and late derates.")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--derates", required=True, help="rows of edge, path, delay, factor, cells")
    parser.add_argument("--clock-instances", required=True, help="instances that drive clock nets")
    parser.add_argument("--clock-port", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        rows = read_derates(arguments.derates)
        clock_instances = set(Path(arguments.clock_instances).read_text().split())
        if not clock_instances:
            raise DerateError(f"{arguments.clock_instances}: no clock instance")
        counts = derate(arguments.sdf, arguments.out, rows, clock_instances, set(arguments.clock_port))
    except (DerateError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if not counts["cell"] or not counts["net"] or not counts["clock cell"]:
        print(f"FAIL {arguments.sdf}: too few delays derated {counts}")
        return 1
    print(f"derated: {counts['cell']} cell delays ({counts['clock cell']} more in the clock tree), "
          f"{counts['net']} net delays ({counts['clock net']} more in the clock tree), {counts['check']} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
