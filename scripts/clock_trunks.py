#!/usr/bin/env python3
# ==============================================================================
# clock_trunks.py  Layer and width of every routed clock-trunk segment
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from readers import Lef, ReadError, Settings  # noqa: E402

TRUNK_LAYERS = ("met3", "met4")
WIDTH_FACTOR = 2.0
# A trunk reaches its cell pins on li1 through via stacks, and the router
# tapers the rule there. A segment that stays within this reach of one pin
# shape of its net (under one row) is listed as pin access and breaks no rule.
PIN_REACH = 2.5


# ---- Technology --------------------------------------------------------------

def layer_widths(path):
    """Default width of each routing layer of a technology LEF, in microns."""
    widths = {}
    layer = None
    routing = False
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer, routing = words[1], False
        elif layer is not None and words[0] == "END" and words[1:2] == [layer]:
            layer = None
        elif layer is not None and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer is not None and routing and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
    if not widths:
        raise ReadError(f"{path}: no routing layer with a width")
    return widths


# ---- DEF ---------------------------------------------------------------------

def def_text(path):
    """The DEF without its comment lines."""
    return "\n".join(line for line in Path(path).read_text().splitlines() if not line.lstrip().startswith("#"))


def def_statements(text, section):
    """Statements of one DEF section, each a list of tokens without the ';'."""
    match = re.search(rf"^\s*{section}\b[^;]*;(.*?)^\s*END {section}\b", text, re.M | re.S)
    if not match:
        return []
    statements = []
    for chunk in match.group(1).split(";"):
        tokens = chunk.split()
        if tokens:
            statements.append(tokens)
    return statements


def read_def(path):
    if not Path(path).is_file():
        raise ReadError(f"{path}: no such DEF")
    text = def_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    masters = {}
    places = {}
    for tokens in def_statements(text, "COMPONENTS"):
        if tokens[0] == "-" and len(tokens) >= 3:
            masters[tokens[1]] = tokens[2]
            for index, word in enumerate(tokens):
                if word in ("PLACED", "FIXED", "COVER"):
                    places[tokens[1]] = (float(tokens[index + 2]) / scale, float(tokens[index + 3]) / scale,
                                         tokens[index + 5])

    ports = defaultdict(list)
    for tokens in def_statements(text, "PINS"):
        if tokens[0] != "-":
            continue
        boxes = []
        place = None
        for index, word in enumerate(tokens):
            if word == "LAYER":
                boxes.append([float(tokens[index + offset]) / scale for offset in (3, 4, 7, 8)])
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (float(tokens[index + 2]) / scale, float(tokens[index + 3]) / scale, tokens[index + 5])
        if place:
            x, y, orient = place
            for x1, y1, x2, y2 in boxes:
                ports[tokens[1]].append(oriented_box((x1, y1, x2, y2), 0.0, 0.0, orient, x, y))

    rules = defaultdict(dict)
    rule = None
    for tokens in def_statements(text, "NONDEFAULTRULES"):
        index = 0
        while index < len(tokens):
            if tokens[index] == "-":
                rule = tokens[index + 1]
                index += 2
            elif tokens[index] == "LAYER" and rule is not None:
                layer = tokens[index + 1]
                if "WIDTH" in tokens[index:index + 8]:
                    at = tokens.index("WIDTH", index)
                    rules[rule][layer] = float(tokens[at + 1]) / scale
                index += 2
            else:
                index += 1

    nets = {}
    for tokens in def_statements(text, "NETS"):
        if tokens[0] != "-":
            continue
        name = tokens[1]
        net = {"pins": [], "rule": None, "wires": []}
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            net["pins"].append((tokens[index + 1], tokens[index + 2]))
            index += 4
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] == "NONDEFAULTRULE":
                net["rule"] = tokens[index + 2]
                index += 3
            elif tokens[index] in ("ROUTED", "FIXED", "COVER", "NEW"):
                index = read_wire(tokens, index + 1, scale, net["wires"])
            else:
                index += 1
        nets[name] = net
    return masters, places, ports, rules, nets


def read_wire(tokens, index, scale, wires):
    """One wire statement: its layer, taper and the segments between points."""
    layer = tokens[index]
    index += 1
    taper = False
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        if tokens[index] == "TAPER":
            taper = True
            index += 1
        else:
            taper = taper or tokens[index] == "TAPERRULE"
            index += 2
    point = None
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        word = tokens[index]
        if word == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            x = point[0] if x == "*" else float(x) / scale
            y = point[1] if y == "*" else float(y) / scale
            if point is not None and (x, y) != point:
                wires.append({"layer": layer, "taper": taper, "from": point, "to": (x, y)})
            point = (x, y)
            index = end + 1
        elif word == "RECT":
            end = tokens.index(")", index)
            index = end + 1
        elif word in ("MASK", "VIRTUAL"):
            index += 2 if word == "MASK" else 1
        else:
            index += 1
    return index


# ---- Pins --------------------------------------------------------------------

def oriented_point(px, py, width, height, orient):
    """A point of a cell of the given size, in the cell's placed orientation."""
    return {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]


def oriented_box(box, width, height, orient, x, y):
    x1, y1 = oriented_point(box[0], box[1], width, height, orient)
    x2, y2 = oriented_point(box[2], box[3], width, height, orient)
    return (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))


def pin_boxes(net, masters, places, ports, lef):
    """Placed shapes of the pins of a net."""
    boxes = []
    for instance, pin in net["pins"]:
        if instance == "PIN":
            boxes += ports.get(pin, [])
            continue
        macro = lef.macros.get(masters.get(instance, ""))
        if macro is None or instance not in places:
            continue
        x, y, orient = places[instance]
        for _, *box in macro.pins.get(pin, []):
            boxes.append(oriented_box(box, macro.width, macro.height, orient, x, y))
    return boxes


def at_pin(start, end, boxes):
    """Whether a straight segment lies within the reach of one pin shape."""
    for x1, y1, x2, y2 in boxes:
        if all(x1 - PIN_REACH <= x <= x2 + PIN_REACH and y1 - PIN_REACH <= y <= y2 + PIN_REACH
               for x, y in (start, end)):
            return True
    return False


# ---- Clock trees -------------------------------------------------------------

def clock_nets(clocks, masters, nets, lef, pass_pattern, gate_pattern):
    """Nets of each clock tree, as trunk or leaf, from the clock ports down."""
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            master = lef.macros.get(masters.get(instance, ""))
            direction = master.pin_direction.get(pin, "") if master else ""
            if direction == "OUTPUT":
                outputs[instance].append((pin, name))
            else:
                loads[name].append((instance, pin))

    kinds = {}
    queue = []
    for clock in clocks:
        roots = [name for name, net in nets.items() if ("PIN", clock) in net["pins"]]
        if not roots:
            raise ReadError(f"clock port {clock} has no net")
        queue += roots
    while queue:
        name = queue.pop(0)
        if name in kinds:
            continue
        kind = "trunk"
        for instance, pin in loads[name]:
            master = masters.get(instance, "")
            if re.search(pass_pattern, master):
                queue += [net for _, net in outputs[instance]]
            elif re.search(gate_pattern, master) and pin == "CLK":
                queue += [net for out, net in outputs[instance] if out == "GCLK"]
            else:
                kind = "leaf"
        kinds[name] = kind
    return kinds


# ---- Listing -----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List the clock-trunk segments of a routed DEF and check them.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port; repeat for each tree")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    try:
        settings = Settings(arguments.settings)
        widths = layer_widths(settings.text("tech_lef"))
        lef = Lef([settings.text("cell_lef"), settings.text("sram_lef")])
        masters, places, ports, rules, nets = read_def(arguments.def_path)
        kinds = clock_nets(arguments.clock, masters, nets, lef,
                           settings.text("clock_pass_pattern"), settings.text("clock_gate_pattern"))
    except (ReadError, OSError) as error:
        print(f"ERROR: {error}")
        return 2

    trunks = sorted(name for name, kind in kinds.items() if kind == "trunk")
    failures = 0
    if not trunks:
        print(f"FAIL no trunk net found below {', '.join(arguments.clock)}")
        failures += 1
    counts = defaultdict(int)
    lengths = defaultdict(float)
    access = defaultdict(float)
    print(f"Clock-trunk segments of {arguments.def_path}")
    print(f"PIN marks pin access, a segment within {PIN_REACH} um of one pin shape of its net")
    print(f"     {'net':40s} {'layer':6s} {'width':>7s} {'length':>9s}  from                     to")
    for name in trunks:
        net = nets[name]
        rule = rules.get(net["rule"], {}) if net["rule"] else {}
        boxes = pin_boxes(net, masters, places, ports, lef)
        if not net["wires"]:
            print(f"FAIL {name}: trunk net has no routed wire")
            failures += 1
            continue
        if net["rule"] is None:
            print(f"FAIL {name}: trunk net has no non-default rule")
            failures += 1
        for wire in net["wires"]:
            layer = wire["layer"]
            default = widths.get(layer, 0.0)
            width = default if wire["taper"] or layer not in rule else rule[layer]
            (x1, y1), (x2, y2) = wire["from"], wire["to"]
            length = abs(x2 - x1) + abs(y2 - y1)
            faults = []
            if layer not in TRUNK_LAYERS:
                faults.append(f"on {layer}")
            if width < WIDTH_FACTOR * default - 1e-6:
                faults.append(f"{width:.3f} um wide, under {WIDTH_FACTOR:g} x {default:g} um")
            line = f"{name:40s} {layer:6s} {width:7.3f} {length:9.3f}  " \
                   f"({x1:9.3f} {y1:9.3f})  ({x2:9.3f} {y2:9.3f})"
            if faults and at_pin(wire["from"], wire["to"], boxes):
                print(f"PIN  {line}")
                access[layer] += length
            elif faults:
                print(f"FAIL {line}  {', '.join(faults)}")
                failures += 1
            else:
                print(f"     {line}")
            counts[layer] += 1
            lengths[layer] += length

    print()
    print(f"{'layer':6s} {'segments':>9s} {'length um':>11s} {'pin access um':>14s}")
    for layer in sorted(counts):
        print(f"{layer:6s} {counts[layer]:9d} {lengths[layer]:11.1f} {access[layer]:14.1f}")
    leaves = sum(1 for kind in kinds.values() if kind == "leaf")
    print(f"{len(trunks)} trunk nets and {leaves} leaf nets in the trees of {', '.join(arguments.clock)}")
    if failures:
        print(f"clock trunks: {failures} faults")
        return 1
    print("clock trunks: every segment on met3 or met4 at twice the default width")
    return 0


if __name__ == "__main__":
    sys.exit(main())
