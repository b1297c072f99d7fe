#!/usr/bin/env python3
# ==============================================================================
# check_views.py  Ports and timing arcs across the hand-off views
# ==============================================================================

import argparse
import bisect
import re
import struct
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from readers import Netlist, ReadError, Settings  # noqa: E402

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout",
              "I": "input", "O": "output", "B": "inout"}
# Clock-to-output and setup are read off the tables at this clock and data
# transition (ns) and output load (pF).
REFERENCE_SLEW = 0.1
REFERENCE_LOAD = 0.010


# ---- Netlist -----------------------------------------------------------------

def read_netlist(path, design):
    """Port bits with their directions, and the port bits that reach a cell."""
    netlist = Netlist(path)
    ports = dict(netlist.port_bits(design))
    if not ports:
        raise ReadError(f"{path}: module {design} has no port")
    text = Path(path).read_text()
    body = re.search(rf"\bmodule\s+{re.escape(design)}\b.*?\bendmodule\b", text, re.S).group(0)
    connected = set()
    for expression in re.findall(r"\.\w+\s*\(([^()]*)\)", body):
        for bit in re.findall(r"[A-Za-z_]\w*\s*\[\s*\d+\s*\]|[A-Za-z_]\w*", expression):
            connected.add(re.sub(r"\s+", "", bit))
    return ports, connected


# ---- LEF ---------------------------------------------------------------------

LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
LEF_MACRO = {"FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
LEF_PIN = {"DIRECTION", "USE", "SHAPE", "ANTENNAMODEL"}
LEF_SHAPES = {"LAYER", "RECT", "POLYGON", "VIA", "CLASS", "WIDTH"}


def lef_statements(path):
    """(line number, words) of each statement; blocks open and close on a word."""
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        for statement in re.findall(r"[^;]+;|[^;]+$", line):
            words = statement.replace(";", " ").split()
            if words:
                yield number, words, statement.rstrip().endswith(";")


def read_lef(path, design):
    """Signal pins with directions, supply pins with their use, and the size."""
    if not Path(path).is_file():
        raise ReadError(f"{path}: no such LEF")
    pins, supplies, size = {}, {}, None
    block = []
    for number, words, closed in lef_statements(path):
        keyword = words[0]
        where = f"{path}:{number}"
        scope = block[-1][0] if block else "LIBRARY"
        if keyword == "END":
            if words[1:] == ["LIBRARY"] and not block:
                break
            closing = {"UNITS": ["UNITS"], "PORT": [], "OBS": []}.get(block[-1][0], [block[-1][1]]) if block else None
            if words[1:] != closing:
                raise ReadError(f"{where}: END {' '.join(words[1:])} closes nothing open")
            block.pop()
        elif scope == "LIBRARY" and keyword in LEF_HEADER and closed:
            continue
        elif scope == "LIBRARY" and keyword == "UNITS" and not closed:
            block.append(("UNITS", ""))
        elif scope == "UNITS" and keyword == "DATABASE" and closed:
            continue
        elif scope == "LIBRARY" and keyword == "MACRO" and len(words) == 2:
            block.append(("MACRO", words[1]))
        elif scope == "MACRO" and keyword in LEF_MACRO and closed:
            if keyword == "SIZE" and block[-1][1] == design:
                size = (float(words[1]), float(words[3]))
        elif scope == "MACRO" and keyword == "PIN" and len(words) == 2:
            block.append(("PIN", words[1]))
        elif scope == "MACRO" and keyword == "OBS" and not closed:
            block.append(("OBS", ""))
        elif scope == "PIN" and (keyword in LEF_PIN or keyword.startswith("ANTENNA")) and closed:
            if block[-2][1] == design and keyword in ("DIRECTION", "USE"):
                pins.setdefault(block[-1][1], {})[keyword] = words[1]
        elif scope == "PIN" and keyword == "PORT" and not closed:
            block.append(("PORT", ""))
        elif scope in ("PORT", "OBS") and keyword in LEF_SHAPES and closed:
            continue
        else:
            raise ReadError(f"{where}: cannot read '{' '.join(words)}' in {scope}")
    if block:
        raise ReadError(f"{path}: {block[-1][0]} {block[-1][1]} has no END")
    if size is None:
        raise ReadError(f"{path}: no MACRO {design} with a SIZE")
    signals = {}
    for name, fields in pins.items():
        use = fields.get("USE", "SIGNAL")
        direction = fields.get("DIRECTION", "").lower()
        if use in ("POWER", "GROUND"):
            supplies[name] = use
        elif direction not in DIRECTIONS:
            raise ReadError(f"{path}: pin {name} has no direction")
        else:
            signals[name] = DIRECTIONS[direction]
    return signals, supplies, size


# ---- Liberty -----------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ReadError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        token = match.group(0)
        if not token.isspace():
            yield line, token
        line += token.count("\n")
        position = match.end()


def read_liberty(path):
    if not Path(path).is_file():
        raise ReadError(f"{path}: no such Liberty file")
    tokens = list(liberty_tokens(path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ReadError(f"{path}: ends inside a group")
        line, token = tokens[index]
        if expected is not None and token != expected:
            raise ReadError(f"{path}:{line}: '{expected}' expected, '{token}' found")
        index += 1
        return token

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            following = take()
            if following == ":":
                value = take()
                take(";")
                group.attributes[name] = value.strip('"')
            elif following == "(":
                arguments = []
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        arguments.append(token.strip('"'))
                after = take()
                if after == "{":
                    child = Group(name, arguments)
                    group.groups.append(child)
                    body(child)
                elif after == ";":
                    group.attributes[name] = arguments
                else:
                    raise ReadError(f"{path}:{tokens[index - 1][0]}: '{after}' after {name}(...)")
            else:
                raise ReadError(f"{path}:{tokens[index - 1][0]}: cannot read '{name} {following}'")

    kind = take()
    if kind != "library":
        raise ReadError(f"{path}: does not begin with a library group")
    take("(")
    library = Group("library", [take().strip('"')])
    take(")")
    take("{")
    body(library)
    if index != len(tokens):
        raise ReadError(f"{path}:{tokens[index][0]}: text after the library group")
    return library


def liberty_cell(library, path, design):
    cells = [cell for cell in library.children("cell") if cell.arguments == [design]]
    if len(cells) != 1:
        raise ReadError(f"{path}: {len(cells)} cells named {design}, not one")
    cell = cells[0]
    pins = {}
    for group in cell.groups:
        for pin in [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []:
            pins[pin.arguments[0]] = pin
    if not pins:
        raise ReadError(f"{path}: cell {design} has no pin")
    return cell, pins


def table_value(library, table, point):
    """A timing table interpolated at a point given by variable name."""
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    values = [[float(number) for number in row.split(",")] for row in table.attributes["values"]]
    name = table.arguments[0] if table.arguments else "scalar"
    if name == "scalar":
        return values[0][0]
    template = templates.get(name)
    if template is None:
        raise ReadError(f"table template {name} is not defined")
    axes = []
    for order in (1, 2):
        variable = template.attributes.get(f"variable_{order}")
        if variable is None:
            continue
        index = table.attributes.get(f"index_{order}", template.attributes.get(f"index_{order}"))
        axes.append(([float(number) for number in index[0].split(",")], point[variable]))
    if len(axes) == 1:
        values = [[value] for value in values[0]] if len(values) == 1 else values
        axes.append(([0.0], 0.0))

    def weights(axis, at):
        if len(axis) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect.bisect_left(axis, at), 1), len(axis) - 1)
        share = (at - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
        return [(upper - 1, 1.0 - share), (upper, share)]

    return sum(w1 * w2 * values[i][j]
               for i, w1 in weights(*axes[0]) for j, w2 in weights(*axes[1]))


def arcs(pin, kinds):
    return [timing for timing in pin.children("timing") if timing.attributes.get("timing_type") in kinds]


# ---- SPEF --------------------------------------------------------------------

SPEF_SECTIONS = {"*CONN", "*CAP", "*RES", "*INDUC", "*END"}


def read_spef(path, design):
    """Ports of the SPEF with their directions, and the count of nets."""
    if not Path(path).is_file():
        raise ReadError(f"{path}: no such SPEF")
    names, ports = {}, {}
    section, nets, named = "header", 0, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword == "*DESIGN":
                named = line.split(None, 1)[1].strip().strip('"')
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword in ("*POWER_NETS", "*GROUND_NETS"):
                section = "supplies"
            elif keyword == "*D_NET" or keyword == "*R_NET":
                section, nets = "net", nets + 1
            elif section == "header" and keyword.startswith("*"):
                continue
            elif section == "names" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1]
            elif section == "ports" and len(words) >= 2 and words[1] in DIRECTIONS:
                ports[names.get(keyword, keyword)] = DIRECTIONS[words[1]]
            elif section == "supplies":
                continue
            elif section == "net" and (keyword in SPEF_SECTIONS or keyword in ("*P", "*I", "*N")
                                       or keyword.isdigit()):
                continue
            else:
                raise ReadError(f"{path}:{number}: cannot read '{line.strip()[:60]}' in the {section} section")
    if named != design:
        raise ReadError(f"{path}: *DESIGN is '{named}', not {design}")
    if not ports:
        raise ReadError(f"{path}: no *PORTS section")
    if not nets:
        raise ReadError(f"{path}: no *D_NET section")
    return ports, nets


# ---- SDC ---------------------------------------------------------------------

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_load", "set_driving_cell", "set_input_transition",
    "set_disable_timing", "set_units"}


def sdc_commands(path):
    """(line number, command text) with continuation lines joined."""
    if not Path(path).is_file():
        raise ReadError(f"{path}: no such SDC")
    pending, start = "", 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text and not text.startswith("#"):
            yield start, text
    if pending:
        raise ReadError(f"{path}: ends on a continued line")


def object_names(text, kind):
    names = []
    for group in re.findall(rf"\[{kind}\s+(\{{[^}}]*\}}|[^\]\s]+)\s*\]", text):
        names += group.strip("{}").split()
    return names


def read_sdc(path):
    """Port names, clocks with their ports, and ports related to each clock."""
    ports, clocks = set(), {}
    related = {"input": defaultdict(set), "output": defaultdict(set)}
    for number, text in sdc_commands(path):
        command = text.split()[0]
        if command not in SDC_COMMANDS:
            raise ReadError(f"{path}:{number}: '{command}' is no constraint this check reads")
        if text.count("[") != text.count("]") or text.count("{") != text.count("}"):
            raise ReadError(f"{path}:{number}: brackets do not pair")
        named = object_names(text, "get_ports")
        ports.update(named)
        if command == "create_clock":
            name = re.search(r"-name\s+(\S+)", text)
            if not name or len(named) != 1:
                raise ReadError(f"{path}:{number}: clock without a name or a single port")
            clocks[name.group(1)] = named[0]
        elif command in ("set_input_delay", "set_output_delay"):
            clock = object_names(text, "get_clocks")
            if len(clock) != 1 or not named:
                raise ReadError(f"{path}:{number}: port delay without one clock and its ports")
            side = "input" if command == "set_input_delay" else "output"
            related[side][clock[0]].update(named)
    if not clocks:
        raise ReadError(f"{path}: no create_clock")
    return ports, clocks, related


# ---- GDS ---------------------------------------------------------------------

def read_gds(path, design):
    """Text labels of the design's own structure."""
    if not Path(path).is_file():
        raise ReadError(f"{path}: no such GDS")
    data = Path(path).read_bytes()
    if data[2:4] != b"\x00\x02":
        raise ReadError(f"{path}: does not begin with a GDS header")
    labels, structures, current, position = set(), set(), None, 0
    while position + 4 <= len(data):
        size, kind = struct.unpack_from(">HB", data, position)
        if size < 4:
            raise ReadError(f"{path}: record of {size} bytes at byte {position}")
        if kind == 0x06:
            current = data[position + 4:position + size].rstrip(b"\0").decode()
            structures.add(current)
        elif kind == 0x19 and current == design:
            labels.add(data[position + 4:position + size].rstrip(b"\0").decode())
        elif kind == 0x04:
            break
        position += size
    else:
        raise ReadError(f"{path}: no ENDLIB record")
    if design not in structures:
        raise ReadError(f"{path}: no structure named {design}")
    return labels


# ---- Checks ------------------------------------------------------------------

def compare_ports(reference, other, label, misses):
    for name in sorted(set(reference) - set(other)):
        misses.append(f"{label}: port {name} of the netlist is missing")
    for name in sorted(set(other) - set(reference)):
        misses.append(f"{label}: pin {name} is no port of the netlist")
    for name in sorted(set(reference) & set(other)):
        if other[name] != reference[name]:
            misses.append(f"{label}: {name} is {other[name]}, the netlist's {reference[name]}")


def check_arcs(path, library, pins, clocks, related, connected, misses):
    """Clock pins, setup and hold of every clocked input that reaches a cell,
    and clock-to-output of every clocked output. Returns the outputs'
    clock-to-output and the inputs' setup at the reference point."""
    point = {"input_net_transition": REFERENCE_SLEW, "related_pin_transition": REFERENCE_SLEW,
             "constrained_pin_transition": REFERENCE_SLEW,
             "total_output_net_capacitance": REFERENCE_LOAD}
    delays, setups = {}, {}
    for clock, port in clocks.items():
        if port not in pins or pins[port].attributes.get("clock") != "true":
            misses.append(f"{path}: clock {clock} has no clock pin {port}")
    for clock, names in related["input"].items():
        for name in sorted(names):
            if name not in pins:
                continue
            if name not in connected:
                print(f"note {path}: {name} reaches no cell and has no arc")
                continue
            for kinds, label in (({"setup_rising", "setup_falling"}, "setup"),
                                 ({"hold_rising", "hold_falling"}, "hold")):
                found = [arc for arc in arcs(pins[name], kinds)
                         if arc.attributes.get("related_pin") == clocks[clock]]
                if not found:
                    misses.append(f"{path}: input {name} has no {label} arc to {clocks[clock]}")
                elif label == "setup":
                    setups[name] = max(table_value(library, table, point) for arc in found
                                       for table in arc.groups if table.kind.endswith("_constraint"))
    for clock, names in related["output"].items():
        for name in sorted(names):
            if name not in pins:
                continue
            found = [arc for arc in arcs(pins[name], {"rising_edge", "falling_edge"})
                     if arc.attributes.get("related_pin") == clocks[clock]]
            if not found:
                misses.append(f"{path}: output {name} has no clock-to-output arc from {clocks[clock]}")
                continue
            late = [arc for arc in found if "sdf_cond" not in arc.attributes] or found
            delays[name] = max(table_value(library, table, point) for arc in late
                               for table in arc.groups if table.kind in ("cell_rise", "cell_fall"))
    return delays, setups


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views agree on the block's ports and arcs.")
    parser.add_argument("--views", default="build/views", help="folder of the views")
    parser.add_argument("--design", default="scd")
    parser.add_argument("--corner", action="append", help="corner of the timing views; default the corners table")
    parser.add_argument("--mode", action="append", help="constraint mode; default the timed modes")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    views = Path(arguments.views)
    design = arguments.design
    misses = []
    try:
        settings = Settings(arguments.settings)
        roles = settings.table("corners")
        corners = arguments.corner or list(roles)
        modes = arguments.mode or settings.items("scene_modes")
        first_mode = settings.text("timing_mode")

        ports, connected = read_netlist(views / f"{design}.v", design)
        print(f"{design}.v: {len(ports)} port bits")

        lef_pins, supplies, size = read_lef(views / f"{design}.lef", design)
        print(f"{design}.lef: {len(lef_pins)} signal pins, supplies {', '.join(sorted(supplies))}, "
              f"{size[0]:g} x {size[1]:g} um")
        compare_ports(ports, lef_pins, f"{design}.lef", misses)
        if not supplies:
            misses.append(f"{design}.lef: no supply pin")

        labels = read_gds(views / f"{design}.gds", design)
        print(f"{design}.gds: {len(labels)} labels in {design}")
        for name in sorted(set(ports) | set(supplies)):
            if name not in labels:
                misses.append(f"{design}.gds: no label {name} in {design}")

        clocks, related = None, None
        for mode in modes:
            name = f"{design}.sdc" if mode == first_mode else f"{design}_{mode}.sdc"
            sdc_ports, sdc_clocks, sdc_related = read_sdc(views / name)
            print(f"{name}: {len(sdc_ports)} ports named, clocks {', '.join(sorted(sdc_clocks))}")
            for port in sorted(sdc_ports - set(ports)):
                misses.append(f"{name}: get_ports {port} names no port of the netlist")
            if mode == first_mode:
                clocks, related = sdc_clocks, sdc_related
        if clocks is None:
            raise ReadError(f"mode {first_mode} is not among the modes checked")

        delays = {}
        for corner in corners:
            path = views / f"{design}_{corner}.lib"
            library = read_liberty(path)
            cell, pins = liberty_cell(library, path, design)
            directions = {name: DIRECTIONS.get(pin.attributes.get("direction"), "none")
                          for name, pin in pins.items()}
            compare_ports(ports, directions, path.name, misses)
            supply_pins = {group.arguments[0] for group in cell.children("pg_pin")}
            if supply_pins != set(supplies):
                misses.append(f"{path.name}: supply pins {sorted(supply_pins)}, the LEF's {sorted(supplies)}")
            delays[corner], setups = check_arcs(path.name, library, pins, clocks, related, connected, misses)
            if not delays[corner]:
                misses.append(f"{path.name}: no clock-to-output arc at all")
            latest = max(delays[corner].items(), key=lambda item: item[1], default=("", 0.0))
            setup = max(setups.items(), key=lambda item: item[1], default=("", 0.0))
            print(f"{path.name}: {len(pins)} pins, {len(setups)} inputs with setup and hold, "
                  f"{len(delays[corner])} outputs with clock-to-output; latest {latest[1]:.3f} ns ({latest[0]}), "
                  f"largest setup {setup[1]:.3f} ns ({setup[0]})")

            path = views / f"{design}_{corner}.spef"
            spef_ports, nets = read_spef(path, design)
            print(f"{path.name}: {len(spef_ports)} ports, {nets} nets")
            compare_ports(ports, spef_ports, path.name, misses)
    except (ReadError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR: {error}")
        return 2

    order = sorted(corners, key=lambda corner: ["fast", "typical", "slow"].index(roles[corner][0]))
    for faster, slower in zip(order, order[1:]):
        late = [name for name in delays[faster]
                if name in delays[slower] and delays[faster][name] >= delays[slower][name]]
        for name in late:
            misses.append(f"{name}: clock-to-output {delays[faster][name]:.3f} ns at {faster}, "
                          f"not under {delays[slower][name]:.3f} ns at {slower}")
        print(f"clock-to-output at {faster} under {slower}: "
              f"{len(delays[faster]) - len(late)} of {len(delays[faster])} outputs")
    if len(order) < 2:
        print("one corner: the corners' order is not checked")

    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        print(f"views: {len(misses)} misses")
        return 1
    print(f"views: {len(ports)} ports agree in every view, arcs checked at {', '.join(corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
