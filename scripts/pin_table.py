#!/usr/bin/env python3
# ==============================================================================
# pin_table.py  Pin table of the block abstract by edge
# ==============================================================================

import argparse
import re
import sys
import textwrap
import tkinter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from readers import Lef, ReadError  # noqa: E402

EDGES = ("north", "east", "south", "west")
EDGE_REACH = 0.01
SUPPLY_USES = ("POWER", "GROUND")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
TEXT_WIDTH = 78


# ---- Abstract ----------------------------------------------------------------

class Pin:
    def __init__(self, name, direction, shapes):
        self.name = name
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        self.base, self.bit = (match.group(1), int(match.group(2))) if match else (name, None)
        self.direction = DIRECTIONS.get(direction, direction.lower() or "..")
        self.layers = sorted({shape[0] for shape in shapes})
        self.box = (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
                    max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))
        self.edge = None
        self.position = None
        self.budget = None


def macro_origin(path, design):
    """ORIGIN of the macro, which LEF adds to every shape."""
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if words[:2] == ["MACRO", design]:
            inside = True
        elif inside and words[:1] == ["ORIGIN"]:
            return float(words[1]), float(words[2])
        elif inside and words[:2] == ["END", design]:
            break
    return 0.0, 0.0


def read_abstract(path, design):
    macro = Lef([path]).macros.get(design)
    if macro is None:
        raise ReadError(f"{path}: no macro {design}")
    dx, dy = macro_origin(path, design)
    signals = []
    supplies = []
    for name, shapes in macro.pins.items():
        if not shapes:
            raise ReadError(f"{path}: pin {name} has no shape")
        shapes = [(layer, x1 + dx, y1 + dy, x2 + dx, y2 + dy) for layer, x1, y1, x2, y2 in shapes]
        pin = Pin(name.replace("\\", ""), macro.pin_direction.get(name, ""), shapes)
        if macro.pin_use.get(name) in SUPPLY_USES:
            supplies.append((pin, macro.pin_use[name], shapes))
            continue
        x1, y1, x2, y2 = pin.box
        reach = {"north": macro.height - y2, "east": macro.width - x2, "south": y1, "west": x1}
        pin.edge = min(EDGES, key=lambda edge: reach[edge])
        if reach[pin.edge] > EDGE_REACH:
            raise ReadError(f"{path}: pin {pin.name} lies {reach[pin.edge]:.3f} um inside the {pin.edge} edge")
        along = (x1 + x2) / 2 if pin.edge in ("north", "south") else (y1 + y2) / 2
        pin.position = round(along, 3)
        signals.append(pin)
    if not signals:
        raise ReadError(f"{path}: macro {design} has no signal pin")
    return macro, signals, supplies


# ---- Budgets -----------------------------------------------------------------

# The constraints are run in a bare interpreter in which the timing commands
# only record their arguments. Sourced files are skipped, because they hold
# the derates and the clock arrival helper and no port budget.
RECORDERS = r"""
set ::records {}
proc get_ports {patterns} { lmap pattern $patterns { list port $pattern } }
proc get_clocks {names} { lmap name $names { list clock $name } }
proc all_inputs {args} { list [list port *] }
proc all_outputs {args} { list [list port *] }
proc all_clocks {args} { list [list clock *] }
proc all_registers {args} { return {} }
proc at_mean_arrival {clock} { list -clock $clock }
proc source {args} {}
foreach command {create_clock set_input_delay set_output_delay set_max_delay} {
    proc $command {args} "lappend ::records \[list $command {*}\$args\]"
}
foreach command {set_case_analysis set_clock_uncertainty set_driving_cell set_load set_false_path
                 set_timing_derate set_max_transition} {
    proc $command {args} {}
}
"""


def options(words):
    """Option values, flags and the trailing object list of one command."""
    values = {}
    objects = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("-clock", "-name", "-period", "-from", "-to", "-reference_pin", "-waveform"):
            values[word] = words[index + 1]
            index += 2
        elif word.startswith("-"):
            values[word] = True
            index += 1
        else:
            objects.append(word)
            index += 1
    return values, objects


def port_patterns(tcl, objects):
    patterns = []
    for item in objects:
        for entry in tcl.splitlist(str(item)):
            kind, pattern = tcl.splitlist(str(entry))
            if kind == "port":
                patterns.append(pattern)
    return patterns


def read_budgets(path):
    """(port pattern, direction, (clock, max, min)) for every port with a budget."""
    tcl = tkinter.Tcl()
    try:
        tcl.eval(RECORDERS)
        tcl.eval(Path(path).read_text())
    except tkinter.TclError as error:
        raise ReadError(f"{path}: {error}") from error
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}") from error

    clocks = set()
    delays = {}
    budgets = []
    for record in tcl.splitlist(tcl.eval("set ::records")):
        command, *words = tcl.splitlist(record)
        values, objects = options([str(word) for word in words])
        if command == "create_clock":
            clocks.update(port_patterns(tcl, objects))
        elif command in ("set_input_delay", "set_output_delay"):
            delay, ports = objects[0], objects[1:]
            side = "max" if "-max" in values else "min" if "-min" in values else "both"
            for pattern in port_patterns(tcl, ports):
                entry = delays.setdefault((command, pattern), {})
                entry["clock"] = values.get("-clock", "..")
                for limit in (("max", "min") if side == "both" else (side,)):
                    entry[limit] = float(delay)
        elif command == "set_max_delay" and "-from" in values:
            for pattern in port_patterns(tcl, [values["-from"]]):
                budgets.append((pattern, "..", ("async", float(objects[-1]), None)))
    for pattern in sorted(clocks):
        budgets.append((pattern, "..", ("..", None, None)))
    for (command, pattern), entry in delays.items():
        direction = "in" if command == "set_input_delay" else "out"
        budgets.append((pattern, direction, (entry["clock"], entry.get("max"), entry.get("min"))))
    return budgets


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


def assign_budgets(pins, budgets, sdc_path):
    compiled = [(pattern_regex(pattern), direction, budget) for pattern, direction, budget in budgets]
    for pin in pins:
        found = [budget for regex, direction, budget in compiled
                 if regex.fullmatch(pin.name) and direction in ("..", pin.direction)]
        if len(found) > 1:
            raise ReadError(f"{sdc_path}: port {pin.name} has more than one budget")
        pin.budget = found[0] if found else ("..", None, None)


# ---- Rows --------------------------------------------------------------------

def runs_of(pins):
    """Neighbouring pins of one bus, one direction and one budget, with consecutive bits."""
    runs = []
    for pin in pins:
        if runs:
            run = runs[-1]
            last = run[-1]
            step = None if len(run) == 1 else run[-1].bit - run[-2].bit
            if (pin.base == last.base and pin.bit is not None and last.bit is not None
                    and pin.direction == last.direction and pin.budget == last.budget
                    and pin.layers == last.layers and abs(pin.bit - last.bit) == 1
                    and step in (None, pin.bit - last.bit)):
                run.append(pin)
                continue
        runs.append([pin])
    return runs


def number(value):
    if value is None:
        return ".."
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def row(run):
    first, last = run[0], run[-1]
    if first.bit is None:
        port = first.name
    elif len(run) == 1:
        port = f"{first.base}[{first.bit}]"
    else:
        port = f"{first.base}[{max(first.bit, last.bit)}:{min(first.bit, last.bit)}]"
    low = min(pin.position for pin in run)
    high = max(pin.position for pin in run)
    clock, most, least = first.budget
    return [port, str(len(run)), first.direction, ", ".join(first.layers),
            f"{low:,.2f}", f"{high:,.2f}", clock, number(most), number(least)]


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in rows]
    lines.append(rule)
    return lines


def inside(box, other):
    x1, y1, x2, y2 = box
    return (x1 >= other[0] - EDGE_REACH and y1 >= other[1] - EDGE_REACH
            and x2 <= other[2] + EDGE_REACH and y2 <= other[3] + EDGE_REACH)


def supply_groups(shapes, width, height):
    """Shapes of one pin and layer as straps across the outline or as pieces at each edge."""
    boxes = []
    for box in sorted({shape[1:] for shape in shapes}, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]),
                      reverse=True):
        if not any(inside(box, kept) for kept in boxes):
            boxes.append(box)
    groups = {}
    for x1, y1, x2, y2 in boxes:
        if x1 <= EDGE_REACH and x2 >= width - EDGE_REACH:
            key = "straps west to east"
        elif y1 <= EDGE_REACH and y2 >= height - EDGE_REACH:
            key = "straps south to north"
        else:
            # A rail end at a corner touches two edges, and it belongs to
            # the one that its short side lies on.
            upright = y2 - y1 > x2 - x1
            gaps = {"north": max(height - y2, 0) + (EDGE_REACH if upright else 0),
                    "east": max(width - x2, 0) + (0 if upright else EDGE_REACH),
                    "south": max(y1, 0) + (EDGE_REACH if upright else 0),
                    "west": max(x1, 0) + (0 if upright else EDGE_REACH)}
            key = min(EDGES, key=lambda edge: gaps[edge])
        groups.setdefault(key, []).append((x1, y1, x2, y2))
    return groups


def supply_rows(supplies, width, height):
    rows = []
    for pin, _, shapes in sorted(supplies, key=lambda item: item[0].name, reverse=True):
        for layer in sorted({shape[0] for shape in shapes}, reverse=True):
            groups = supply_groups([shape for shape in shapes if shape[0] == layer], width, height)
            summaries = []
            for key in sorted(groups, key=lambda key: EDGES.index(key) + 1 if key in EDGES else 0):
                across_y = key in ("straps west to east", "east", "west")
                spans = [(y1, y2) if across_y else (x1, x2) for x1, y1, x2, y2 in groups[key]]
                centres = sorted(round((low + high) / 2, 3) for low, high in spans)
                sizes = sorted({round(high - low, 3) for low, high in spans})
                pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
                cells = [len(centres),
                         " to ".join(number(size) for size in sorted({sizes[0], sizes[-1]})),
                         " to ".join(number(pitch) for pitch in sorted({pitches[0], pitches[-1]}))
                         if pitches else "..",
                         f"{'y' if across_y else 'x'} = {centres[0]:,.2f}", f"{centres[-1]:,.2f}"]
                same = [summary for summary in summaries if summary[0] in EDGES and key in EDGES
                        and summary[1] == cells]
                if same:
                    same[0][0] = f"{same[0][0]} and {key}"
                else:
                    summaries.append([key, cells])
            for key, (count, *rest) in summaries:
                if key.startswith("straps"):
                    shapes_text, count_text = key, str(count)
                else:
                    edges = key.split(" and ")
                    shapes_text = f"pieces at the {key} edge{'s' if len(edges) > 1 else ''}"
                    count_text = f"{count} each" if len(edges) > 1 else str(count)
                rows.append([pin.name, layer, shapes_text, count_text, *rest])
    return rows


# ---- Output ------------------------------------------------------------------

def write_table(args):
    macro, pins, supplies = read_abstract(args.lef, args.design)
    assign_budgets(pins, read_budgets(args.sdc), args.sdc)

    banner = "=" * 75
    lines = [f".. {banner}",
             ".. pins.rst : signal and supply pins of the block by edge",
             f".. {banner}",
             f".. Generated by scripts/pin_table.py from the abstract of run {args.run}",
             f".. ({args.lef}) and the port budgets of {args.sdc}. Do not edit.",
             ""]

    header = ["Port", "Bits", "Dir", "Layer", "From um", "To um", "Clock", "Max ns", "Min ns"]
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin.edge == edge]
        if not on_edge:
            lines += [f"The {edge} edge has no signal pin.", ""]
            continue
        flow = edge in ("north", "south")
        on_edge.sort(key=lambda pin: pin.position if flow else -pin.position)
        layers = sorted({layer for pin in on_edge for layer in pin.layers})
        low = min(pin.position for pin in on_edge)
        high = max(pin.position for pin in on_edge)
        count = f"{len(on_edge)} signal pin{'s' if len(on_edge) > 1 else ''}"
        order = "west to east" if flow else "north to south"
        lines += [textwrap.fill(f"The {edge} edge has {count} on {' and '.join(layers)}, from "
                                f"{'x' if flow else 'y'} = {low:,.2f} to {high:,.2f} um, listed {order}.",
                                TEXT_WIDTH), ""]
        lines += table(header, [row(run) for run in runs_of(on_edge)])
        lines.append("")

    if supplies:
        lines += [textwrap.fill("The supply pins are listed below by layer, as straps that cross the "
                                f"{macro.width:,.2f} x {macro.height:,.2f} um outline or as pieces at its "
                                "edges. Width is the size of a shape across the direction of its straps "
                                "or along its edge, and the first and last positions are the centres of "
                                "the outermost shapes.", TEXT_WIDTH), ""]
        lines += table(["Pin", "Layer", "Shapes", "Count", "Width um", "Pitch um", "First um", "Last um"],
                       supply_rows(supplies, macro.width, macro.height))
        lines.append("")

    Path(args.out).write_text("\n".join(lines))
    counts = ", ".join(f"{edge} {sum(1 for pin in pins if pin.edge == edge)}" for edge in EDGES)
    print(f"pin table: {len(pins)} signal pins ({counts}), {len(supplies)} supply pins, written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of the block abstract by edge.")
    parser.add_argument("--lef", default="build/views/scd.lef")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--design", default="scd")
    parser.add_argument("--run", required=True, help="run that wrote the abstract, as named in runs/runs.rst")
    parser.add_argument("--out", default="doc/pins.rst")
    args = parser.parse_args()
    try:
        write_table(args)
    except (ReadError, OSError) as error:
        print(f"ERROR: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
