#!/usr/bin/env python3
# ===========================================================================
# check_constraints.py : grade-change targets of the constraints by corner
# ===========================================================================
"""Hold the derates, limits and clocks of every mode's SDC to the specification.

Each mode's SDC is read in sta at the slow, typical and fast corner roles,
with the design linked, and the derates, transition limits, uncertainties
and periods that it sets are compared with the grade change and the locked
limits. Exit 0 when all hold, 1 on a miss and 2 when something can't be read.
"""

import argparse
import collections
import concurrent.futures
import fnmatch
import itertools
import json
import os
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

# ---------------------------------------------------------------------------
# Specification
# ---------------------------------------------------------------------------

CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
CLOCKS = ("clk", "pclk")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

OCV_EARLY = 0.95
OCV_LATE = 1.05
AGEING_LATE = {"slow": 1.06}
AGEING_CLOCK_EARLY = {"fast": 0.94}
CLOCK_SLEW_NS = 0.4

# The SRAMs have a typical view only. Sign-off asks 10% for such a view, and
# the specification 25% late at the slow corner.
SRAM_EARLY = 0.90
SRAM_LATE = {"slow": 1.25, "typical": 1.10, "fast": 1.10}

ROUNDING = 1e-6
EDGES = ("rise", "fall")
PATHS = ("clk", "data")

# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------


class CannotRead(Exception):
    pass


def libraries(role):
    root = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref"
    return [root / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{CORNERS[role]}.lib",
            root / "sky130_sram_macros" / "lib" / f"{SRAM}_TT_1p8V_25C.lib"]


def read(netlist, sdc, mode, role, folder):
    """The records that scripts/read_constraints.tcl writes for one mode and corner."""
    out = folder / f"{mode}_{role}.json"
    env = dict(os.environ, CHECK_NETLIST=str(netlist), CHECK_SDC=str(sdc), CHECK_OUT=str(out),
               CHECK_LIBS=" ".join(map(str, libraries(role))),
               SIGNOFF_MODE=mode, SIGNOFF_CORNER=CORNERS[role], SIGNOFF_ROLE=role)
    script = Path(__file__).with_name("read_constraints.tcl")
    run = subprocess.run(["sta", "-no_splash", "-exit", str(script)], env=env, capture_output=True, text=True)
    log = (run.stdout + run.stderr).strip()
    if run.returncode or not out.exists():
        raise CannotRead(f"{mode} at {role}: sta stopped ({run.returncode})\n{log[-2000:]}")
    warnings = [line for line in log.splitlines() if line.startswith(("Warning", "Error"))]
    if warnings:
        raise CannotRead(f"{mode} at {role}: the SDC was read with complaints\n" + "\n".join(warnings[:20]))
    return json.loads(out.read_text())


# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------


class Derates:
    """The factors as the timer picks them: instance, then library cell, then design."""

    def __init__(self, records):
        self.tables = collections.defaultdict(dict)
        self.cell_of = {}
        for record in records:
            if record[0] == "unset_derate":
                self.tables.clear()
            elif record[0] == "instance":
                self.cell_of[record[1]] = record[2]
            elif record[0] == "derate":
                _, kind, name, what, path, edge, side, value = record
                for one in EDGES if edge == "rise_fall" else (edge,):
                    self.tables[kind, name][what, path, one, side] = value

    def factor(self, key, instance=None, cell=None, net=None):
        for table in (("instance", instance), ("lib_cell", cell), ("net", net), ("design", "")):
            if table[1] is not None and key in self.tables.get(table, {}):
                return self.tables[table][key]
        return 1.0

    def overridden(self, kind):
        return [name for table, name in self.tables if table == kind]


def derate_misses(derates, role, used, macros):
    clock_early = OCV_EARLY * AGEING_CLOCK_EARLY.get(role, 1.0)
    cell_late = OCV_LATE * AGEING_LATE.get(role, 1.0)
    sram_late = SRAM_LATE[role] * AGEING_LATE.get(role, 1.0)
    early = {"clk": clock_early, "data": OCV_EARLY}
    sram_early = {path: min(SRAM_EARLY, bound) for path, bound in early.items()}

    # Every library cell in use, each instance and net with factors of its
    # own, and the design's nets. A miss is listed once with where it holds.
    cells = [(cell, {"cell": cell}) for cell in sorted(used)]
    cells += [(name, {"instance": name, "cell": derates.cell_of.get(name)}) for name in derates.overridden("instance")]
    nets = [("the design's nets", {})] + [(f"net {name}", {"net": name}) for name in derates.overridden("net")]
    found = collections.defaultdict(list)

    def hold(label, what, path, side, bound, where):
        worst = (max if side == "min" else min)(derates.factor((what, path, edge, side), **where) for edge in EDGES)
        if (worst > bound + ROUNDING) if side == "min" else (worst < bound - ROUNDING):
            name = {"cell_delay": "cell", "net_delay": "net", "cell_check": "setup check"}[what]
            words = f"{name} {'early' if side == 'min' else 'late'} {worst:.4g} on {path} paths" \
                    f" ({'at most' if side == 'min' else 'at least'} {bound:.4g})"
            found[words].append(label)

    for label, where in cells:
        memory = where.get("cell") == SRAM
        for path in PATHS:
            hold(label, "cell_delay", path, "min", sram_early[path] if memory else early[path], where)
            hold(label, "cell_delay", path, "max", sram_late if memory else cell_late, where)
            if memory:
                hold(label, "cell_check", path, "max", sram_late, where)
    for label, where in nets:
        for path in PATHS:
            hold(label, "net_delay", path, "min", early[path], where)
            hold(label, "net_delay", path, "max", OCV_LATE, where)
    misses = [f"{words}: {labels[0]}" + (f" and {len(labels) - 1} more" if len(labels) > 1 else "") for words, labels in found.items()]
    if macros and SRAM not in used:
        misses.append(f"{SRAM} is not among the library cells in use")
    return misses


# ---------------------------------------------------------------------------
# Clocks and limits
# ---------------------------------------------------------------------------


def clock_entry(limits, name, mode):
    """The first [[timing.clock]] of the limits that binds this clock in this mode."""
    for entry in limits.get("timing", {}).get("clock", []):
        if fnmatch.fnmatchcase(name, entry["name"]) and mode in entry.get("modes", [mode]):
            return entry
    return None


def clock_misses(records, limits, mode):
    clocks = {record[1]: record[2] for record in records if record[0] == "clock"}
    own = collections.defaultdict(dict)
    overriding = []
    for record in records:
        if record[0] == "uncertainty":
            _, kind, name, side, value = record
            for one in ("min", "max") if side == "min_max" else (side,):
                if kind == "clock":
                    own[name][one] = value
                else:
                    overriding.append((f"{kind} {name}", one, value))
    found = []
    if sorted(clocks) != sorted(CLOCKS):
        found.append(f"clocks {sorted(clocks)} (exactly {list(CLOCKS)})")
    for name, period in sorted(clocks.items()):
        entry = clock_entry(limits, name, mode)
        if entry is None:
            found.append(f"clock {name}: no limit binds it in mode {mode}")
            continue
        if period > entry["period_ns"] + ROUNDING:
            found.append(f"clock {name}: period {period:g} ns (at most {entry['period_ns']:g})")
        for side, bar in zip(("min", "max"), entry["uncertainty_ns"]):
            value = own[name].get(side, 0.0)
            if value < bar - ROUNDING:
                found.append(f"clock {name}: {'hold' if side == 'min' else 'setup'} uncertainty {value:g} ns (at least {bar:g})")
    for label, side, value in overriding:
        bars = [clock_entry(limits, name, mode) for name in clocks]
        bar = max((entry["uncertainty_ns"][side == "max"] for entry in bars if entry), default=0.0)
        if value < bar - ROUNDING:
            found.append(f"{label}: {'hold' if side == 'min' else 'setup'} uncertainty {value:g} ns (at least {bar:g})")
    return found


def slew_misses(records, limits):
    data_slew = limits["timing"]["max_slew_ns"]
    design = next((record[1] for record in records if record[0] == "design"), None)
    clocks = [record[1] for record in records if record[0] == "clock"]
    on_design, on_clocks, found = [], collections.defaultdict(dict), []
    for record in records:
        if record[0] != "slew" or record[5] != "max":
            continue
        _, kind, name, path, edge, _, value = record
        if kind == "cell" and name == design:
            on_design.append(value)
        elif kind == "clock":
            for one in EDGES if edge == "rise_fall" else (edge,):
                on_clocks[name][path, one] = value
        elif kind == "port" and value > data_slew + ROUNDING:
            found.append(f"port {name}: max transition {value:g} ns (at most {data_slew:g})")
    if not on_design:
        found.append("no max transition is set on the design")
    elif on_design[-1] > data_slew + ROUNDING:
        found.append(f"design max transition {on_design[-1]:g} ns (at most {data_slew:g})")
    for name in clocks:
        for edge in EDGES:
            value = on_clocks[name].get(("clk", edge))
            if value is None or value > CLOCK_SLEW_NS + ROUNDING:
                found.append(f"clock {name}: clock-path max transition {value} on {edge} (at most {CLOCK_SLEW_NS:g})")
            value = on_clocks[name].get(("data", edge))
            if value is not None and value > data_slew + ROUNDING:
                found.append(f"clock {name}: data-path max transition {value:g} on {edge} (at most {data_slew:g})")
    return found


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------


def summary(records, role):
    """One line of the factors that matter, as the timer takes them."""
    derates = Derates(records)
    cell = next((record[1] for record in records if record[0] == "used" and record[1] != SRAM), None)

    def factor(what, path, side, where):
        return f"{derates.factor((what, path, 'rise', side), **where):.4f}"

    plain = {"cell": cell}
    memory = {"cell": SRAM}
    return (f"{role:8s} cell {factor('cell_delay', 'data', 'min', plain)}/{factor('cell_delay', 'data', 'max', plain)}"
            f"  clock early {factor('cell_delay', 'clk', 'min', plain)}"
            f"  net {factor('net_delay', 'data', 'min', {})}/{factor('net_delay', 'data', 'max', {})}"
            f"  sram {factor('cell_delay', 'data', 'min', memory)}/{factor('cell_delay', 'data', 'max', memory)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default="build/synth/scd.v")
    parser.add_argument("--sdc-dir", default="constraints", type=Path, help="the folder that holds MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--limits", default="signoff/scd.limits.toml")
    parser.add_argument("--expect-miss", action="store_true", help="pass only if the constraints miss a target")
    args = parser.parse_args()

    try:
        limits = tomllib.loads(Path(args.limits).read_text())
        if not Path(args.netlist).is_file():
            raise CannotRead(f"{args.netlist} is missing")
        jobs = [(mode, role) for mode in args.modes for role in CORNERS]
        for mode in args.modes:
            if not (args.sdc_dir / f"{mode}.sdc").is_file():
                raise CannotRead(f"{args.sdc_dir / f'{mode}.sdc'} is missing")
        with tempfile.TemporaryDirectory() as folder, concurrent.futures.ThreadPoolExecutor(len(jobs)) as pool:
            results = dict(zip(jobs, pool.map(lambda job: read(args.netlist, args.sdc_dir / f"{job[0]}.sdc", *job, Path(folder)), jobs)))
    except (CannotRead, OSError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"check_constraints: cannot read: {error}")
        sys.exit(2)

    misses = 0
    for (mode, role), records in results.items():
        used = {record[1] for record in records if record[0] == "used"}
        macros = [record[1] for record in records if record[0] == "macro"]
        found = derate_misses(Derates(records), role, used, macros)
        found += clock_misses(records, limits, mode) + slew_misses(records, limits)
        print(f"{mode:6s}{summary(records, role)}  {'ok' if not found else 'MISS'}")
        for line in found:
            print(f"        miss: {line}")
        misses += len(found)

    if args.expect_miss:
        print(f"check_constraints: {misses} misses, as expected" if misses else "check_constraints: no miss found, but one was expected")
        sys.exit(0 if misses else 1)
    print(f"check_constraints: {'all targets held' if not misses else f'{misses} misses'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
