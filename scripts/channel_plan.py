#!/usr/bin/env python3
# ==============================================================================
# channel_plan.py  Tracks and nets across cuts and region edges
# ==============================================================================

import argparse
import json
import math
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from readers import Lef, ReadError, Settings  # noqa: E402

X_BANDS = ["w", "c1", "g12", "c2", "g23", "c3", "e"]
Y_BANDS = ["s", "S", "B", "M", "A", "N", "n"]
ROW_OF_BAND = {"S": "south", "M": "middle", "N": "north"}
COLUMN_OF_BAND = {"c1": "west", "c2": "middle", "c3": "east"}


# ---- Netlist -----------------------------------------------------------------

class Design:
    """Instances, pins and nets of a flat gate netlist."""

    def __init__(self, path, lef, top):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise ReadError(f"{path}: module {top} not found")
        body = match.group(1)
        self.masters = {}
        self.pins = defaultdict(list)      # instance -> [(pin, net, direction)]
        self.ports = {}                    # port bit -> direction
        alias = {}
        statements = re.split(r";", body)
        for statement in statements:
            words = statement.strip()
            if not words:
                continue
            declared = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", words, re.S)
            if declared:
                direction, msb, lsb, names = declared.groups()
                for name in [name.strip() for name in names.split(",") if name.strip()]:
                    if msb is None:
                        self.ports[name] = direction
                    else:
                        high, low = int(msb), int(lsb)
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                continue
            if re.match(r"(wire|reg)\b", words):
                continue
            assigned = re.match(r"assign\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[\w$']+(?:\s*\[\d+\])?)\s*$",
                                words, re.S)
            if assigned:
                alias[self._net(assigned.group(1))] = self._net(assigned.group(2))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", words, re.S)
            if not instance:
                continue
            master, name, connections = instance.groups()
            name = name.lstrip("\\")
            macro = lef.macros.get(master)
            if macro is None:
                raise ReadError(f"{master} of {name} is in no LEF")
            self.masters[name] = master
            bits = []
            for pin, concatenation, net in re.findall(
                    r"\.(\w+)\s*\(\s*(?:\{(.*?)\}|(\\\S+\s|[^(){}\s]+(?:\s*\[\d+\])?)?)\s*\)", connections, re.S):
                if concatenation:
                    parts = re.findall(r"\\\S+\s|[^,\s]+(?:\s*\[\d+\])?", concatenation)
                    bits += [(f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts)]
                else:
                    bits.append((pin, net))
            for pin, net in bits:
                if not net or re.match(r"\d+'", net.strip()):
                    continue
                direction = macro.pin_direction.get(pin, "INPUT")
                self.pins[name].append((pin, self._net(net), direction))
        self.nets = defaultdict(lambda: {"drivers": [], "loads": []})

        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        for name, pins in self.pins.items():
            resolved = []
            for pin, net, direction in pins:
                net = resolve(net)
                resolved.append((pin, net, direction))
                role = "drivers" if direction == "OUTPUT" else "loads"
                self.nets[net][role].append((name, pin))
            self.pins[name] = resolved
        for port, direction in self.ports.items():
            net = resolve(port)
            role = "drivers" if direction == "input" else "loads"
            self.nets[net][role].append(("port", port))

    @staticmethod
    def _net(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return re.sub(r"\s+", "", text)


# ---- Placed DEF --------------------------------------------------------------

class Placement:
    """Components, block pins and nets of a placed DEF."""

    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        scale = float(units.group(1)) if units else 1000.0
        placed = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)\s*(\w+)")
        self.components = {}
        for statement in self._section(text, "COMPONENTS", path):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
            place = placed.search(match.group(3)) if match else None
            if not place:
                raise ReadError(f"{path}: component '{statement[:60]}' is not placed")
            self.components[match.group(1)] = (match.group(2), float(place.group(1)) / scale,
                                               float(place.group(2)) / scale, place.group(3))
        self.ports = {}
        self.port_direction = {}
        for statement in self._section(text, "PINS", path):
            match = re.match(r"-\s+(\S+)", statement)
            place = placed.search(statement)
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            if match and direction:
                self.port_direction[match.group(1)] = direction.group(1)
            if match and place:
                self.ports[match.group(1)] = (float(place.group(1)) / scale, float(place.group(2)) / scale)
        self.nets = {}
        for statement in self._section(text, "NETS", path):
            match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
            if not match:
                continue
            connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
            use = re.search(r"\+\s*USE\s+(\w+)", match.group(2))
            self.nets[match.group(1)] = (re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections),
                                         use.group(1) if use else "SIGNAL")

    @staticmethod
    def _section(text, name, path):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
        if not match:
            raise ReadError(f"{path}: no {name} section")
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def placed_terminals(placement, lef, settings, boxes):
    """Points of every routed net of a placed DEF, its driver first: cells at
    their middles, macro pins where their wires leave the halo, block pins
    where placed."""
    halo = settings.numbers("macro_halo")
    supplies = {settings.text("power_net"), settings.text("ground_net")}
    terminals = {}
    clock_nets = set()
    for net, (connections, use) in placement.nets.items():
        if net in supplies or use in ("POWER", "GROUND"):
            continue
        points = []
        owners = []
        driver = None
        for component, pin in connections:
            if component == "PIN":
                if pin not in placement.ports:
                    raise ReadError(f"block pin {pin} of net {net} is not placed")
                if driver is None and placement.port_direction.get(pin) == "INPUT":
                    driver = len(points)
                points.append(placement.ports[pin])
                owners.append("port")
                continue
            if component not in placement.components:
                raise ReadError(f"net {net} reaches {component}, which is no component")
            master, x, y, orient = placement.components[component]
            macro = lef.macros.get(master)
            if macro is None:
                raise ReadError(f"{master} of {component} is in no LEF")
            if driver is None and macro.pin_direction.get(pin) == "OUTPUT":
                driver = len(points)
            if macro.cell_class.startswith("BLOCK"):
                if not macro.pins.get(pin):
                    raise ReadError(f"macro {master} has no pin {pin}")
                offset = pin_offset(macro, pin, orient)
                points.append(clear_of_macros((x + offset[0], y + offset[1]), boxes, halo))
            else:
                if orient in ("E", "W", "FE", "FW"):
                    points.append((x + macro.height / 2, y + macro.width / 2))
                else:
                    points.append((x + macro.width / 2, y + macro.height / 2))
            owners.append(component)
        if driver:
            points.insert(0, points.pop(driver))
            owners.insert(0, owners.pop(driver))
        if len(points) > 1:
            terminals[net] = (points, owners)
            if use == "CLOCK":
                clock_nets.add(net)
    return terminals, clock_nets


# ---- Floorplan tiles ---------------------------------------------------------

class Tiles:
    """The 7 x 7 grid of channels, gaps, macro slots and the court."""

    def __init__(self, floorplan):
        self.floorplan = floorplan
        gaps = floorplan["gaps"]
        channels = floorplan["channels"]
        width = floorplan["macro"]["width"]
        height = floorplan["macro"]["height"]
        columns = sorted({place["x"] for place in floorplan["slots"].values()})
        rows = sorted({place["y"] for place in floorplan["slots"].values()})
        self.x = {"w": (gaps[0]["from"], gaps[0]["to"]), "g12": (gaps[1]["from"], gaps[1]["to"]),
                  "g23": (gaps[2]["from"], gaps[2]["to"]), "e": (gaps[3]["from"], gaps[3]["to"])}
        self.y = {"s": (channels[0]["from"], channels[0]["to"]), "B": (channels[1]["from"], channels[1]["to"]),
                  "A": (channels[2]["from"], channels[2]["to"]), "n": (channels[3]["from"], channels[3]["to"])}
        for band, left in zip(["c1", "c2", "c3"], columns):
            self.x[band] = (left, left + width)
        for band, bottom in zip(["S", "M", "N"], rows):
            self.y[band] = (bottom, bottom + height)
        self.macro_tiles = {}
        for slot, place in floorplan["slots"].items():
            xband = X_BANDS[[COLUMN_OF_BAND.get(band) for band in X_BANDS].index(place["column"])]
            yband = Y_BANDS[[ROW_OF_BAND.get(band) for band in Y_BANDS].index(place["row"])]
            self.macro_tiles[(xband, yband)] = slot

    def free(self, xband, yband):
        return (xband, yband) not in self.macro_tiles

    def free_at(self, x, y):
        """Whether the tile at a point is free of macros, None off the die."""
        xband = next((band for band in X_BANDS if self.x[band][0] <= x < self.x[band][1]), None)
        yband = next((band for band in Y_BANDS if self.y[band][0] <= y < self.y[band][1]), None)
        if xband is None or yband is None:
            return None
        return self.free(xband, yband)

    def macro_boxes(self):
        return [(self.x[xband][0], self.y[yband][0], self.x[xband][1], self.y[yband][1])
                for xband, yband in self.macro_tiles]

    def band_at(self, bands, table, value):
        for band in bands:
            low, high = table[band]
            if low - 1e-6 <= value <= high + 1e-6:
                return band
        raise ReadError(f"{value} lies in no band")

    def regions(self, spec):
        """Rectangles of a union such as 'M:c3@0-0.4|A:c3'."""
        return [self.region(part) for part in spec.split("|")]

    def region(self, spec):
        """Rectangle of a region such as 'A:c1..g12', 'M:c3@0-0.4' or 'B..A:g12'."""
        match = re.fullmatch(r"([sSBMANn])(?:\.\.([sSBMANn]))?:(\w+)(?:\.\.(\w+))?(?:@([\d.]+)-([\d.]+))?"
                             r"(?:/([\d.]+)-([\d.]+))?", spec)
        if not match:
            raise ReadError(f"region '{spec}' is not of the form ROW[..ROW]:COLUMN[..COLUMN][@x0-x1][/y0-y1]")
        y0, y1, x0, x1, fx0, fx1, fy0, fy1 = match.groups()
        y1 = y1 or y0
        x1 = x1 or x0
        for band in (x0, x1):
            if band not in X_BANDS:
                raise ReadError(f"region '{spec}': no column band {band}")
        left, right = self.x[x0][0], self.x[x1][1]
        bottom, top = self.y[y0][0], self.y[y1][1]
        for xband in X_BANDS[X_BANDS.index(x0):X_BANDS.index(x1) + 1]:
            for yband in Y_BANDS[Y_BANDS.index(y0):Y_BANDS.index(y1) + 1]:
                if not self.free(xband, yband):
                    raise ReadError(f"region '{spec}' covers macro {self.macro_tiles[(xband, yband)]}")
        if fx0 is not None:
            left, right = left + (right - left) * float(fx0), left + (right - left) * float(fx1)
        if fy0 is not None:
            bottom, top = bottom + (top - bottom) * float(fy0), bottom + (top - bottom) * float(fy1)
        return (left, bottom, right, top)


# ---- Capacity ----------------------------------------------------------------

class Capacity:
    """Tracks that cross a cut line, after the rails, straps, halos and trunks."""

    def __init__(self, settings, tiles):
        self.tiles = tiles
        self.pitch = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
        adjustments = settings.items("route_layer_adjustments")
        self.kept = {adjustments[i]: float(adjustments[i + 1]) for i in range(0, len(adjustments), 2)}
        # a rail takes two of the eight met1 tracks of a row
        self.rail_share = 2 / 8
        self.halo = settings.numbers("macro_halo")
        strap = settings.number("strap_width")
        spacing = settings.number("strap_spacing")
        self.strap_pair = 2 * strap + spacing + 2 * 0.92
        self.trunk_tracks = 3
        self.trunk_bands = set(settings.items("trunk_bands"))

    def horizontal(self, yband):
        """met1 and met3 tracks along one free band, before and after what is kept back."""
        low, high = self.tiles.y[yband]
        height = high - low
        met1 = height / self.pitch["met1"] * (1 - self.rail_share)
        macro_sides = 0
        if yband in ("s", "B", "A", "n"):
            index = Y_BANDS.index(yband)
            macro_sides = sum(1 for neighbour in (index - 1, index + 1) if 0 <= neighbour < len(Y_BANDS))
        met3 = max(0.0, height - macro_sides * self.halo[1]) / self.pitch["met3"]
        trunks = self.trunk_tracks if yband in self.trunk_bands else 0
        met3 = max(0.0, met3 - trunks)
        return {"met1": met1, "met3": met3,
                "usable": met1 * (1 - self.kept.get("met1", 0)) + met3 * (1 - self.kept.get("met3", 0))}

    def vertical(self, xband, strap_pairs):
        low, high = self.tiles.x[xband]
        width = high - low
        pairs = sum(1 for x in strap_pairs if low - 1e-6 <= x <= high + 1e-6)
        met2 = width / self.pitch["met2"]
        met4 = max(0.0, width - pairs * self.strap_pair) / self.pitch["met4"]
        trunks = self.trunk_tracks if xband in self.trunk_bands else 0
        met4 = max(0.0, met4 - trunks)
        return {"met2": met2, "met4": met4,
                "usable": met2 * (1 - self.kept.get("met2", 0)) + met4 * (1 - self.kept.get("met4", 0))}

    def across(self, box, strap_pairs):
        """Usable tracks across the edge of a rectangle, as global routing
        counts them: horizontal layers across its west and east sides and
        vertical layers across its south and north sides, wherever the tiles
        on both sides of the edge are free. A side on the die edge has none."""
        left, bottom, right, top = box
        step = 0.01
        tracks = {"horizontal": 0.0, "vertical": 0.0}
        for x in (left, right):
            for yband in Y_BANDS:
                low, high = self.tiles.y[yband]
                span = min(top, high) - max(bottom, low)
                if span <= 1e-6:
                    continue
                middle = (max(bottom, low) + min(top, high)) / 2
                if self.tiles.free_at(x - step, middle) and self.tiles.free_at(x + step, middle):
                    tracks["horizontal"] += self.horizontal(yband)["usable"] * span / (high - low)
        for y in (bottom, top):
            for xband in X_BANDS:
                low, high = self.tiles.x[xband]
                span = min(right, high) - max(left, low)
                if span <= 1e-6:
                    continue
                middle = (max(left, low) + min(right, high)) / 2
                if self.tiles.free_at(middle, y - step) and self.tiles.free_at(middle, y + step):
                    tracks["vertical"] += self.vertical(xband, strap_pairs)["usable"] * span / (high - low)
        tracks["usable"] = tracks["horizontal"] + tracks["vertical"]
        return tracks


# ---- Groups ------------------------------------------------------------------

def macro_pin_places(lef, floorplan, design, master, unused):
    """Place of each macro pin that the layout wires, by instance and pin."""
    macro = lef.macros[master]
    places = {}
    slot_of = {}
    for name, cell in design.masters.items():
        if cell == master:
            match = re.match(r"u_sram_(\w+)\.", name)
            if not match:
                raise ReadError(f"macro instance {name} names no slot")
            slot = match.group(1).upper()
            if slot not in floorplan["slots"]:
                raise ReadError(f"macro instance {name}: slot {slot} is not in the floorplan")
            slot_of[name] = slot
    for name, slot in slot_of.items():
        place = floorplan["slots"][slot]
        for pin, shapes in macro.pins.items():
            if shapes and not re.match(unused, pin):
                x, y = pin_offset(macro, pin, place["orient"])
                places[(name, pin)] = (place["x"] + x, place["y"] + y)
    return places, slot_of


def pin_offset(macro, pin, orient):
    """Middle of a pin's first shape from the macro's origin, in the
    orientation of the floorplan (R0, MX, MY, R180) or of a DEF (N, FS, FN, S)."""
    _, x1, y1, x2, y2 = macro.pins[pin][0]
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    if orient in ("MX", "FS", "R180", "S"):
        y = macro.height - y
    if orient in ("MY", "FN", "R180", "S"):
        x = macro.width - x
    return x, y


def clear_of_macros(point, boxes, halo):
    """A point inside a macro moved out across the macro's nearest edge and
    past its halo, where the wire from a pin on that edge starts."""
    x, y = point
    for left, bottom, right, top in boxes:
        if left < x < right and bottom < y < top:
            exits = [(x - left, (left - halo[0], y)), (right - x, (right + halo[0], y)),
                     (y - bottom, (x, bottom - halo[1])), (top - y, (x, top + halo[1]))]
            return min(exits)[1]
    return point


def assign_groups(design, groups):
    """Group of every instance: by name, then through its cone of logic."""
    group_of = {}
    for name in design.masters:
        for group, pattern, _ in groups:
            if re.fullmatch(pattern, name):
                group_of[name] = group
                break
    named = set(group_of)

    # Logic joins the unit of the register that it feeds, nearest first.
    queue = deque(name for name in design.masters if name in group_of)
    while queue:
        name = queue.popleft()
        for pin, net, direction in design.pins[name]:
            if direction == "OUTPUT":
                continue
            for driver, _ in design.nets[net]["drivers"]:
                if driver != "port" and driver not in group_of:
                    group_of[driver] = group_of[name]
                    queue.append(driver)

    # A gate fed mostly by one wrapper's registers, such as a readback
    # stage, sits beside that wrapper's macro.
    beside_pins = {group for group, _, region in groups if region == "pins"}
    for name in design.masters:
        if name in named:
            continue
        inputs = [group_of.get(driver) for _, net, direction in design.pins[name] if direction != "OUTPUT"
                  for driver, _ in design.nets[net]["drivers"] if driver != "port" and driver in named]
        for group in beside_pins:
            if inputs and inputs.count(group) * 2 > len(inputs):
                group_of[name] = group

    # Logic that feeds only ports joins the unit that drives it.
    forward = deque(name for name in design.masters if name in group_of)
    while forward:
        name = forward.popleft()
        for pin, net, direction in design.pins[name]:
            if direction == "OUTPUT":
                for load, _ in design.nets[net]["loads"]:
                    if load != "port" and load not in group_of:
                        group_of[load] = group_of[name]
                        forward.append(load)
    return group_of


def middle(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def region_middle(boxes):
    """Area-weighted middle of a union of rectangles."""
    total = sum((right - left) * (top - bottom) for left, bottom, right, top in boxes)
    x = sum((right - left) * (top - bottom) * (left + right) / 2 for left, bottom, right, top in boxes) / total
    y = sum((right - left) * (top - bottom) * (bottom + top) / 2 for left, bottom, right, top in boxes) / total
    return (x, y)


# ---- Repair estimate ---------------------------------------------------------

# Design repair puts a buffer on every 600 um of a net's tree, each load
# counting as 15 um of wire, and each buffered stretch is a net. This finds
# 99% of the nets that repair added in runs R35, CE45, CE45S2, CP45 and CC45,
# and adds 20 to 40% to column 2 + gaps of the centre arrangement (16 to 35%
# in runs T36 to T45).
REPAIR_SPACING = 600.0
REPAIR_PIN = 15.0
REPAIR_GRID = 40.0


def spanning_tree(points):
    """Parent and wire length of each point of a rectilinear spanning tree
    rooted at the first point."""
    count = len(points)
    parent = [0] * count
    length = [0.0] * count
    best = [math.inf] * count
    best[0] = 0.0
    left = set(range(count))
    order = []
    while left:
        node = min(left, key=best.__getitem__)
        left.discard(node)
        order.append(node)
        length[node] = best[node]
        x, y = points[node]
        for other in left:
            distance = abs(points[other][0] - x) + abs(points[other][1] - y)
            if distance < best[other]:
                best[other] = distance
                parent[other] = node
    return parent, length, order


def along(start, end, distance):
    """The point at a distance along the rectilinear path from start to end,
    horizontal first."""
    dx = end[0] - start[0]
    if distance <= abs(dx):
        return (start[0] + math.copysign(distance, dx), start[1])
    return (end[0], start[1] + math.copysign(distance - abs(dx), end[1] - start[1]))


def repaired_terminals(terminals, boxes, halo):
    """Terminals of every net split where design repair would buffer it."""
    repaired = {}
    for net, (points, owners) in terminals.items():
        # Points that share a place, and on a large net points that share a
        # grid square, join one tree node, so the tree stays small.
        grid = REPAIR_GRID if len(points) > 64 else 0.0
        keys = [(round(x / grid), round(y / grid)) if grid else (x, y) for x, y in points]
        node_of = {}
        nodes = []
        load = []
        for key, point in zip(keys, points):
            if key not in node_of:
                node_of[key] = len(nodes)
                nodes.append(point)
                load.append(0.0)
            node = node_of[key]
            load[node] += REPAIR_PIN + abs(point[0] - nodes[node][0]) + abs(point[1] - nodes[node][1])
        load[0] -= REPAIR_PIN
        parent, length, order = spanning_tree(nodes)
        if sum(length) + sum(load) < REPAIR_SPACING:
            repaired[net] = (points, owners)
            continue

        # Buffers from the loads upwards, on an edge or where branches meet
        below = load[:]
        edge_buffers = [[] for _ in nodes]
        node_buffer = [False] * len(nodes)
        for node in reversed(order[1:]):
            if below[node] >= REPAIR_SPACING:
                node_buffer[node] = True
                below[node] = 0.0
            distance = REPAIR_SPACING - below[node]
            while distance <= length[node]:
                edge_buffers[node].append(length[node] - distance)
                distance += REPAIR_SPACING
            below[parent[node]] += (below[node] + length[node]) % REPAIR_SPACING

        # Stretches from the driver downwards
        stretches = [([nodes[0]], [owners[0]])]
        stretch_of = [0] * len(nodes)
        for node in order[1:]:
            current = stretch_of[parent[node]]
            places = [clear_of_macros(along(nodes[parent[node]], nodes[node], distance), boxes, halo)
                      for distance in sorted(edge_buffers[node])]
            if node_buffer[node]:
                places.append(nodes[node])
            for place in places:
                stretches[current][0].append(place)
                stretches[current][1].append(owners[0])
                stretches.append(([place], [owners[0]]))
                current = len(stretches) - 1
            stretch_of[node] = current
        for key, point, owner in zip(keys[1:], points[1:], owners[1:]):
            stretch = stretches[stretch_of[node_of[key]]]
            stretch[0].append(point)
            stretch[1].append(owner)
        for number, (stretch_points, stretch_owners) in enumerate(stretches):
            if len(stretch_points) > 1:
                repaired[f"{net}#{number}"] = (stretch_points, stretch_owners)
    return repaired


# ---- Crossings ---------------------------------------------------------------

def crossing(terminals, inside):
    """Nets with points on both sides of a boundary, and the largest
    contributors: the driver's owner against the owners across from it."""
    count = 0
    pairs = defaultdict(int)
    for points, owners in terminals.values():
        sides = [inside(point) for point in points]
        if any(sides) and not all(sides):
            count += 1
            others = sorted({owner for owner, side in zip(owners, sides) if side != sides[0]})
            pairs[f"{owners[0]} > {'+'.join(others[:2])}"] += 1
    return count, sorted(pairs.items(), key=lambda item: -item[1])


def share_of(nets, tracks):
    if tracks > 0:
        return nets / tracks
    return math.inf if nets else 0.0


def cut_counts(tiles, capacity, strap_pairs, terminals, repaired):
    """Nets across the line through the middle of each macro column and row,
    as synthesized and after the repair estimate."""
    results = []
    for band in ("c1", "c2", "c3", "S", "M", "N"):
        axis = "x" if band in tiles.x else "y"
        if axis == "x":
            low, high = tiles.x[band]
            free = [yband for yband in Y_BANDS if tiles.free(band, yband)]
            tracks = {"met1": 0.0, "met3": 0.0, "usable": 0.0}
            for yband in free:
                for key, value in capacity.horizontal(yband).items():
                    tracks[key] += value
            name = f"column {band[1]}"
        else:
            low, high = tiles.y[band]
            free = [xband for xband in X_BANDS if tiles.free(xband, band)]
            tracks = {"met2": 0.0, "met4": 0.0, "usable": 0.0}
            for xband in free:
                for key, value in capacity.vertical(xband, strap_pairs).items():
                    tracks[key] += value
            name = f"{ROW_OF_BAND[band]} row"
        position = (low + high) / 2
        coordinate = 0 if axis == "x" else 1
        nets, pairs = crossing(terminals, lambda point: point[coordinate] < position)
        with_repair, _ = crossing(repaired, lambda point: point[coordinate] < position)
        results.append({"cut": name, "axis": axis, "at": round(position, 2), "free": free,
                        "tracks": {key: round(value) for key, value in tracks.items()},
                        "nets": nets, "share": share_of(nets, tracks["usable"]),
                        "repaired": with_repair, "repaired_share": share_of(with_repair, tracks["usable"]),
                        "pairs": pairs})
    return results


def edge_regions(tiles, die):
    """Regions whose edge global routing counts: each macro column with the
    gaps on its sides and each macro row with the channels on its sides,
    over the whole die, every free slot of the array (the court), and the
    edge channels and outer gaps as bands."""
    left, bottom, right, top = die
    regions = []
    for number, column in enumerate(("c1", "c2", "c3"), start=1):
        index = X_BANDS.index(column)
        regions.append((f"column {number} + gaps",
                        (tiles.x[X_BANDS[index - 1]][0], bottom, tiles.x[X_BANDS[index + 1]][1], top)))
    courts = [(xband, yband) for yband in ("S", "M", "N") for xband in ("c1", "c2", "c3") if tiles.free(xband, yband)]
    for xband, yband in courts:
        name = "court" if len(courts) == 1 else f"court {ROW_OF_BAND[yband]} {COLUMN_OF_BAND[xband]}"
        regions.append((name, (tiles.x[xband][0], tiles.y[yband][0], tiles.x[xband][1], tiles.y[yband][1])))
    for row in ("S", "M", "N"):
        index = Y_BANDS.index(row)
        regions.append((f"{ROW_OF_BAND[row]} row + channels",
                        (left, tiles.y[Y_BANDS[index - 1]][0], right, tiles.y[Y_BANDS[index + 1]][1])))
    regions.append(("south edge channel", (left, tiles.y["s"][0], right, tiles.y["s"][1])))
    regions.append(("north edge channel", (left, tiles.y["n"][0], right, tiles.y["n"][1])))
    regions.append(("west gap", (tiles.x["w"][0], bottom, tiles.x["w"][1], top)))
    regions.append(("east gap", (tiles.x["e"][0], bottom, tiles.x["e"][1], top)))
    return regions


def edge_counts(regions, capacity, strap_pairs, terminals, repaired, clock_nets=frozenset()):
    """Nets with pins inside and outside each region against the usable
    tracks across its edge, as synthesized and after the repair estimate."""
    results = []
    for name, box in regions:
        left, bottom, right, top = box
        inside = lambda point: left <= point[0] <= right and bottom <= point[1] <= top  # noqa: E731
        nets, pairs = crossing(terminals, inside)
        with_repair, _ = crossing(repaired, inside)
        clocks, _ = crossing({net: terminals[net] for net in clock_nets}, inside)
        tracks = capacity.across(box, strap_pairs)
        results.append({"region": name, "box": [round(value, 2) for value in box], "nets": nets, "clock_nets": clocks,
                        "tracks": {key: round(value) for key, value in tracks.items()},
                        "share": share_of(nets, tracks["usable"]),
                        "repaired": with_repair, "repaired_share": share_of(with_repair, tracks["usable"]),
                        "pairs": pairs[:12]})
    return results


def area_box(text):
    try:
        values = [float(value) for value in text.split(",")]
    except ValueError:
        values = []
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise argparse.ArgumentTypeError(f"'{text}' is not X0,Y0,X1,Y1 with X0 < X1 and Y0 < Y1")
    return tuple(values)


# ---- Candidates --------------------------------------------------------------

def misses(data, cut_bar, region_bar):
    """Reasons why an arrangement misses the plan's bars, none if it meets them."""
    reasons = [f"{result['cut']} at {result['share'] * 100:.0f}%" for result in data["cuts"]
               if result["share"] > cut_bar]
    reasons += [f"edge of {result['region']} at {result['share'] * 100:.0f}%" for result in data.get("edges", [])
                if result["share"] > cut_bar]
    if data.get("regions"):
        region, density = max(data["regions"].items(), key=lambda item: item[1])
        if density > region_bar:
            reasons.append(f"region {region} at {density * 100:.0f}%")
    return reasons


def summarize(paths, settings):
    """Table of candidate arrangements: every cut and region edge against
    its tracks, the densest unit region, and whether the arrangement meets
    the plan's bars."""
    cut_bar = settings.number("channel_plan_cut_share")
    region_bar = settings.number("channel_plan_region_density")
    candidates = []
    for path in paths:
        try:
            data = json.loads(Path(path).read_text())
            candidates.append((data["arrangement"], data))
        except (OSError, ValueError, KeyError) as error:
            raise ReadError(f"{path}: no channel plan figures ({error})") from error
    cuts = [result["cut"] for result in candidates[0][1]["cuts"]]
    edges = []
    for _, data in candidates:
        edges += [result["region"] for result in data.get("edges", []) if result["region"] not in edges]

    def cell(result):
        if result is None:
            return f"{'-':>22}"
        text = f"{result['nets']}/{result['tracks']['usable']} ({result['share'] * 100:.0f}%)"
        return f"{text:>22}"

    lines = [f"Candidate arrangements: nets / usable tracks across each cut and region edge (share), bars "
             f"{cut_bar * 100:.0f}% of a cut or edge and {region_bar * 100:.0f}% region density", ""]
    lines.append(f"  {'cut':<22}" + "".join(f"{name:>22}" for name, _ in candidates))
    for cut in cuts:
        row = f"  {cut:<22}"
        for name, data in candidates:
            result = next((item for item in data["cuts"] if item["cut"] == cut), None)
            if result is None:
                raise ReadError(f"arrangement {name} has no cut '{cut}'")
            row += cell(result)
        lines.append(row)
    lines.append("")
    lines.append("  region edge")
    for edge in edges:
        lines.append(f"  {edge:<22}" + "".join(cell(next((item for item in data.get("edges", [])
                                                              if item["region"] == edge), None))
                                               for _, data in candidates))
    lines.append("")
    worst = {}
    for name, data in candidates:
        results = data["cuts"] + data.get("edges", [])
        if any("repaired_share" not in result for result in results):
            raise ReadError(f"arrangement {name} has no repair estimate; count it again")
        worst[name] = [max(results, key=lambda result: result[key]) for key in ("share", "repaired_share")]
    for label, index, key in (("worst share", 0, "share"), ("worst with repair", 1, "repaired_share")):
        lines.append(f"  {label:<22}" + "".join(f"{worst[name][index][key] * 100:>21.0f}%" for name, _ in candidates))
    row = f"  {'densest region':<22}"
    for name, data in candidates:
        density = max(data["regions"].values()) if data["regions"] else 0.0
        row += f"{density * 100:>21.0f}%"
    lines.append(row)
    lines.append(f"  {'outline um':<22}" + "".join(f"{data['die'][2]:>13.2f} x {data['die'][3]:<7.2f}"
                                                   for _, data in candidates))
    lines.append("")
    for name, data in candidates:
        reasons = misses(data, cut_bar, region_bar)
        plain, repaired = worst[name]
        lines.append(f"  {name}: worst {plain.get('cut') or plain.get('region')} at {plain['share'] * 100:.0f}%, "
                     f"with repair {repaired.get('cut') or repaired.get('region')} at "
                     f"{repaired['repaired_share'] * 100:.0f}%; "
                     + ("meets both bars" if not reasons else "misses: " + "; ".join(reasons)))
    print("\n".join(lines))


# ---- Planned places ----------------------------------------------------------

def plan_units(arguments, settings, lef, floorplan, tiles, boxes):
    """Terminals of every net with each unit's cells in its planned region,
    and the units' figures for the report."""
    design = Design(arguments.netlist, lef, settings.text("design_name"))
    master = settings.text("sram_master")
    halo = settings.numbers("macro_halo")

    # Terminals

    port_places = {}
    for line in Path(arguments.pins).read_text().splitlines():
        match = re.search(r"-pin_name \{?([^ }]+)\}? .*-location \{([\d.]+) ([\d.]+)\}", line)
        if match:
            port_places[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [port for port in design.ports if port not in port_places]
    if missing:
        raise ReadError(f"{len(missing)} ports have no place, such as {missing[0]}")
    # The layout takes port 1's pins off their nets and ties each chip select
    # beside its pin, so none of them crosses a cut or region edge.
    port1 = settings.text("sram_port1_pins")
    macro_places, slot_of = macro_pin_places(lef, floorplan, design, master, port1)
    # Wires leave a macro pin on the far side of the halo, so a region whose
    # edge runs along the macro holds the pins that face into it.
    macro_places = {key: clear_of_macros(place, boxes, halo) for key, place in macro_places.items()}

    table = settings.items("place_groups")
    if len(table) % 3:
        raise ReadError("place_groups needs group, pattern and region triples")
    groups = [(table[i], table[i + 1], table[i + 2]) for i in range(0, len(table), 3)]
    # A region written ~REGION is where the unit is planned, without a fence.
    region_of = {}
    unfenced = set()
    for group, _, region in groups:
        if region.startswith("~"):
            unfenced.add(group)
            region = region[1:]
        region_of[group] = None if region == "pins" else tiles.regions(region)
    group_of = assign_groups(design, groups)
    for name in slot_of:
        group_of[name] = "macro"
    unassigned = [name for name in design.masters if name not in group_of]
    if unassigned:
        raise ReadError(f"{len(unassigned)} instances joined no group, such as {unassigned[0]}")

    # Cell places: the region's middle, or beside the macro pins that the cell reaches

    # Clocks, resets and scan mode reach every macro and place nothing.
    shared = {net for net, nodes in design.nets.items()
              if len({other for other, pin in nodes["drivers"] + nodes["loads"] if (other, pin) in macro_places}) > 1}
    place_of = {}
    pending = []
    for name, group in group_of.items():
        if group == "macro":
            continue
        if region_of[group] is not None:
            place_of[name] = region_middle(region_of[group])
            continue
        reached = [macro_places[(other, pin)] for _, net, _ in design.pins[name] if net not in shared
                   for nodes in (design.nets[net]["drivers"], design.nets[net]["loads"])
                   for other, pin in nodes if (other, pin) in macro_places]
        if reached:
            place_of[name] = middle(reached)
        else:
            pending.append(name)
    for _ in range(8):
        left_over = []
        for name in pending:
            near = [place_of[other] for _, net, _ in design.pins[name]
                    for nodes in (design.nets[net]["drivers"], design.nets[net]["loads"])
                    for other, _ in nodes if other in place_of and group_of.get(other) == group_of[name]]
            if near:
                place_of[name] = middle(near)
            else:
                left_over.append(name)
        pending = left_over
    for name in pending:
        near = [place for other, place in place_of.items() if group_of[other] == group_of[name]]
        if not near:
            raise ReadError(f"{name} of {group_of[name]} found no place beside the macro pins")
        place_of[name] = middle(near)
    place_of = {name: clear_of_macros(place, boxes, halo) for name, place in place_of.items()}

    # Group areas against their regions

    area = defaultdict(float)
    count = defaultdict(int)
    for name, group in group_of.items():
        if group != "macro":
            area[group] += lef.area(design.masters[name])
            count[group] += 1
    pattern = settings.text("scan_swap_pattern")
    replacement = settings.text("scan_swap_replacement")
    scan_area = defaultdict(float)
    for name, group in group_of.items():
        master_name = design.masters[name]
        if group != "macro" and re.match(pattern, master_name):
            twin = re.sub(pattern, replacement, master_name)
            scan_area[group] += lef.area(twin) - lef.area(master_name)

    # Nets and their terminals

    clock_ports = set(settings.items("clock_ports"))
    terminals = {}
    for net, nodes in design.nets.items():
        if net in clock_ports:
            continue
        points = []
        owners = []
        for name, pin in nodes["drivers"] + nodes["loads"]:
            if name == "port":
                points.append(port_places[pin])
                owners.append("port:" + re.sub(r"\[\d+\]$", "", pin).split("_")[0])
            elif name in slot_of and re.match(port1, pin):
                continue
            elif (name, pin) in macro_places:
                points.append(macro_places[(name, pin)])
                owners.append(slot_of[name])
            else:
                points.append(place_of[name])
                owners.append(group_of[name])
        if len(points) > 1:
            terminals[net] = (points, owners)
    clock_gate = settings.text("clock_gate_pattern")
    gated = set()
    for name, master_name in design.masters.items():
        if re.match(clock_gate, master_name):
            for pin, net, direction in design.pins[name]:
                if direction == "OUTPUT":
                    gated.add(net)
    for net in gated:
        terminals.pop(net, None)

    buses = defaultdict(int)
    for net, (points, owners) in terminals.items():
        for owner in sorted(set(owners[1:])):
            if owner != owners[0]:
                buses[(owners[0], owner)] += 1

    region_area = defaultdict(float)
    for group, _, region in groups:
        if region_of[group] is not None:
            region_area[region] = sum((right - left) * (top - bottom) for left, bottom, right, top in region_of[group])
    region_load = defaultdict(float)
    for group, _, region in groups:
        region_load[region] += area[group] + scan_area[group]
    return {"terminals": terminals, "groups": groups, "region_of": region_of, "unfenced": unfenced,
            "group_of": group_of, "area": area, "count": count, "scan_area": scan_area, "buses": buses,
            "region_area": region_area, "region_load": region_load}


# ---- Main --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count the nets across each cut and region edge of the floorplan.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--netlist")
    parser.add_argument("--floorplan", help="floorplan.json of the outline")
    parser.add_argument("--pins", help="place_pin commands of the outline")
    parser.add_argument("--placed", metavar="DEF",
                        help="count from the cells and nets of a placed DEF in place of the planned regions")
    parser.add_argument("--area", action="append", default=[], type=area_box, metavar="X0,Y0,X1,Y1",
                        help="count the edge of this rectangle (um) too, outside the bars; may be repeated")
    parser.add_argument("--summary", nargs="+", metavar="JSON",
                        help="compare the figures of several arrangements and write the table of candidates")
    parser.add_argument("--groups", help="Tcl file to write: unit regions and their members")
    parser.add_argument("--json", help="file to write: the figures")
    parser.add_argument("--check", action="store_true",
                        help="exit with 1 if a cut or region edge is over the bar or a planned region too dense")
    arguments = parser.parse_args()
    if arguments.summary:
        summarize(arguments.summary, Settings(arguments.settings))
        return 0
    needed = ["floorplan"] if arguments.placed else ["netlist", "floorplan", "pins"]
    for option in needed:
        if getattr(arguments, option) is None:
            parser.error(f"--{option} is required")
    if arguments.placed and arguments.groups:
        parser.error("--groups needs the planned regions, not --placed")

    try:
        floorplan = json.loads(Path(arguments.floorplan).read_text())
    except (OSError, ValueError) as error:
        raise ReadError(f"{arguments.floorplan}: no floorplan ({error})") from error
    settings = Settings(arguments.settings, floorplan.get("arrangement"))
    lef = Lef([settings.text("tech_lef"), settings.text("cell_lef"), settings.text("sram_lef")])
    tiles = Tiles(floorplan)
    capacity = Capacity(settings, tiles)
    boxes = tiles.macro_boxes()
    strap_pairs = []
    floorplan_tcl = Path(arguments.floorplan).with_name("floorplan.tcl")
    if floorplan_tcl.is_file():
        match = re.search(r"set strap_pairs\s+\{([^}]*)\}", floorplan_tcl.read_text())
        if match:
            strap_pairs = [float(value) for value in match.group(1).split()]

    if arguments.placed:
        terminals, clock_nets = placed_terminals(Placement(arguments.placed), lef, settings, boxes)
        units = None
    else:
        units = plan_units(arguments, settings, lef, floorplan, tiles, boxes)
        terminals, clock_nets = units["terminals"], frozenset()

    repaired = repaired_terminals(terminals, boxes, settings.numbers("macro_halo"))
    cuts = cut_counts(tiles, capacity, strap_pairs, terminals, repaired)
    edges = edge_counts(edge_regions(tiles, floorplan["die"]), capacity, strap_pairs, terminals, repaired,
                        clock_nets)
    areas = edge_counts([(f"area {number}", box) for number, box in enumerate(arguments.area, start=1)],
                        capacity, strap_pairs, terminals, repaired, clock_nets)

    # Report

    basis = f"cells as placed in {arguments.placed}" if arguments.placed else "cells in their planned regions"
    lines = [f"Channel plan of {settings.text('design_name')}, arrangement {settings.text('arrangement')}, "
             f"on {floorplan['die'][2]:.2f} x {floorplan['die'][3]:.2f} um, {basis}", ""]
    lines.append("Horizontal channels: tracks along the channel (met1 after the rails, met3 after halos and trunks)")
    lines.append(f"  {'channel':<12}{'height um':>10}{'met1':>8}{'met3':>8}{'usable':>8}")
    for yband, label in (("s", "south edge"), ("B", "channel B"), ("A", "channel A"), ("n", "north edge")):
        tracks = capacity.horizontal(yband)
        low, high = tiles.y[yband]
        lines.append(f"  {label:<12}{high - low:>10.2f}{tracks['met1']:>8.0f}{tracks['met3']:>8.0f}{tracks['usable']:>8.0f}")
    lines.append("")
    lines.append("Vertical gaps: tracks along the gap (met2, met4 after the straps and trunk)")
    lines.append(f"  {'gap':<12}{'width um':>10}{'met2':>8}{'met4':>8}{'usable':>8}")
    for xband, label in (("w", "west gap"), ("g12", "gap 1/2"), ("g23", "gap 2/3"), ("e", "east gap")):
        tracks = capacity.vertical(xband, strap_pairs)
        low, high = tiles.x[xband]
        lines.append(f"  {label:<12}{high - low:>10.2f}{tracks['met2']:>8.0f}{tracks['met4']:>8.0f}{tracks['usable']:>8.0f}")
    lines.append("")
    if units:
        groups, region_of = units["groups"], units["region_of"]
        area, scan_area, count = units["area"], units["scan_area"], units["count"]
        region_area, region_load = units["region_area"], units["region_load"]
        lines.append("Groups: synthesized cells, area with scan, region and its density")
        lines.append(f"  {'group':<16}{'cells':>7}{'area um2':>11}{'region':>20}{'region um2':>12}{'density':>9}")
        for group, _, region in groups:
            total = area[group] + scan_area[group]
            if region_of[group] is None:
                lines.append(f"  {group:<16}{count[group]:>7}{total:>11,.0f}{'beside pins':>20}")
            else:
                lines.append(f"  {group:<16}{count[group]:>7}{total:>11,.0f}{region:>20}{region_area[region]:>12,.0f}"
                             f"{region_load[region] / region_area[region] * 100:>8.0f}%")
        lines.append(f"  {'all':<16}{sum(count.values()):>7}{sum(area.values()) + sum(scan_area.values()):>11,.0f}")
        lines.append("")
        lines.append("Buses between units: nets from a driver in the first to loads in the second (16 or more)")
        for (source, target), value in sorted(units["buses"].items(), key=lambda item: (-item[1], item[0])):
            if value >= 16:
                lines.append(f"  {source:<12}> {target:<12}{value:>6}")
        lines.append("")
    lines.append("Cuts: nets with pins on both sides against the usable tracks across the cut, and the same "
                 "with the estimated repair buffers (repaired)")
    lines.append(f"  {'cut':<14}{'at um':>9}{'nets':>7}{'tracks':>8}{'share':>8}{'repaired':>10}{'share':>8}"
                 f"   largest contributors")
    for result in cuts:
        top = "" if arguments.placed else ", ".join(f"{key} {value}" for key, value in result["pairs"][:6])
        lines.append(f"  {result['cut']:<14}{result['at']:>9.1f}{result['nets']:>7}{result['tracks']['usable']:>8}"
                     f"{result['share'] * 100:>7.0f}%{result['repaired']:>10}{result['repaired_share'] * 100:>7.0f}%"
                     f"   {top}")
    lines.append("")
    lines.append("Region edges: nets with pins inside and outside the region against the usable tracks across its "
                 "edge (horizontal layers across the west and east sides, vertical across the south and north), "
                 "and the same with the estimated repair buffers (repaired)")
    clock_column = f"{'clock':>7}" if arguments.placed else ""
    lines.append(f"  {'region':<22}{'west':>8}{'south':>8}{'east':>8}{'north':>8}{'nets':>7}{clock_column}"
                 f"{'horizontal':>11}{'vertical':>9}{'tracks':>8}{'share':>8}{'repaired':>10}{'share':>8}"
                 f"   largest contributors")
    for result in edges + areas:
        left, bottom, right, top = result["box"]
        clocks = f"{result['clock_nets']:>7}" if arguments.placed else ""
        contributors = "" if arguments.placed else ", ".join(f"{key} {value}" for key, value in result["pairs"][:4])
        lines.append(f"  {result['region']:<22}{left:>8.1f}{bottom:>8.1f}{right:>8.1f}{top:>8.1f}{result['nets']:>7}"
                     f"{clocks}{result['tracks']['horizontal']:>11}{result['tracks']['vertical']:>9}"
                     f"{result['tracks']['usable']:>8}{result['share'] * 100:>7.0f}%{result['repaired']:>10}"
                     f"{result['repaired_share'] * 100:>7.0f}%   {contributors}")
    figures = {"arrangement": settings.text("arrangement"), "die": floorplan["die"],
               "utilization": floorplan["utilization"],
               "slots": {slot: [place["row"], place["column"], place["orient"]]
                         for slot, place in floorplan["slots"].items()},
               "regions": ({region: round(units["region_load"][region] / units["region_area"][region], 4)
                            for region in units["region_area"]} if units else {}),
               "cuts": cuts, "edges": edges, "areas": areas}
    cut_bar = settings.number("channel_plan_cut_share")
    region_bar = settings.number("channel_plan_region_density")
    reasons = misses(figures, cut_bar, region_bar)
    lines.append("")
    lines.append(f"Bars ({cut_bar * 100:.0f}% of a cut or region edge, {region_bar * 100:.0f}% region density): "
                 + ("met" if not reasons else "missed by " + "; ".join(reasons)))
    print("\n".join(lines))

    if arguments.groups:
        # Units that share a region share one fence.
        fence_of = {}
        first_of_region = {}
        for group, _, region in units["groups"]:
            if units["region_of"][group] is not None and group not in units["unfenced"]:
                fence_of[group] = first_of_region.setdefault(region, group)
        with open(arguments.groups, "w") as handle:
            handle.write("# unit regions of the channel plan, written by scripts/channel_plan.py\n")
            handle.write("set unit_regions {\n")
            for region, fence in first_of_region.items():
                rectangles = " ".join("{" + " ".join(f"{value:.3f}" for value in box) + "}"
                                      for box in units["region_of"][fence])
                handle.write(f"    {fence:<12}{{{rectangles}}}\n")
            handle.write("}\n")
            handle.write("set unit_members {\n")
            for name in sorted(units["group_of"]):
                if units["group_of"][name] in fence_of:
                    handle.write(f"    {{{name}}} {fence_of[units['group_of'][name]]}\n")
            handle.write("}\n")
    if arguments.json:
        if units:
            figures["groups"] = {group: {"cells": units["count"][group],
                                         "area_um2": round(units["area"][group] + units["scan_area"][group], 1)}
                                 for group, _, _ in units["groups"]}
        Path(arguments.json).write_text(json.dumps(figures, indent=1) + "\n")
    if arguments.check and reasons:
        for reason in reasons:
            print(f"FAIL: {reason}")
        print(f"channel plan check: {len(reasons)} over the bars")
        return 1
    if arguments.check:
        print("channel plan check: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError) as error:
        # 1 is kept for a plan over its bars, so an input that cannot be read ends with 2.
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
