#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  Floorplan and scan targets of a placed DEF
# ==============================================================================

import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from readers import Lef, ReadError, Settings  # noqa: E402

ORIENT_NAMES = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E"}
PASS_CELLS = r"^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)"
EDGES = ("north", "east", "south", "west")
BANK_WIDTHS = {"bank_valid": 1, "bank_index": 6, "bank_weight": 4, "bank_ts": 4, "bank_ready": 1}


# ---- DEF reader --------------------------------------------------------------

class Def:
    SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS",
                "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES", "PINPROPERTIES",
                "SCANCHAINS"}

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise ReadError(f"{path}: no such DEF")
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}   # name -> dict(master, status, x, y, orient, halo)
        self.pins = {}         # name -> dict(net, direction, use, layers, x, y)
        self.nets = {}         # name -> list of (instance or PIN, pin)
        self.net_layers = {}   # name -> set of routing layers
        self.special_layers = {}
        self._parse(self._tokens())
        if self.units is None or self.die is None:
            raise ReadError(f"{path}: no UNITS or DIEAREA")

    def _tokens(self):
        tokens = []
        for line in self.path.read_text().splitlines():
            if line.lstrip().startswith("#"):
                continue
            for token in line.split():
                if len(token) > 1 and token.endswith(";") and not token.endswith("\\;"):
                    tokens += [token[:-1], ";"]
                else:
                    tokens.append(token)
        return tokens

    def _parse(self, tokens):
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word in self.SECTIONS:
                end = index
                while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == word):
                    end += 1
                if end + 1 >= len(tokens):
                    raise ReadError(f"{self.path}: section {word} has no END")
                body = tokens[index:end]
                start = body.index(";") + 1 if ";" in body else len(body)
                if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    self._section(word, body[start:])
                index = end + 2
                continue
            end = index
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            self._statement(tokens[index:end])
            index = end + 1

    def _statement(self, words):
        if not words:
            return
        try:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[12]) if len(words) > 12 else 0
                self.rows.append((words[2], x, y, count_x, count_y, step_x))
        except (IndexError, ValueError) as error:
            raise ReadError(f"{self.path}: cannot read {' '.join(words[:6])}") from error

    @staticmethod
    def _items(body):
        item = []
        for token in body:
            if token == ";":
                if item:
                    yield item
                item = []
            else:
                item.append(token)
        if item:
            raise ReadError("an item does not end with ';'")

    def _section(self, name, body):
        try:
            for item in self._items(body):
                if item[0] != "-":
                    raise ReadError(f"{self.path}: {name} item does not start with '-'")
                if name == "COMPONENTS":
                    self._component(item)
                elif name == "PINS":
                    self._pin(item)
                elif name == "NETS":
                    self._net(item, self.nets, self.net_layers)
                elif name == "SPECIALNETS":
                    self._net(item, None, self.special_layers)
        except (IndexError, ValueError) as error:
            raise ReadError(f"{self.path}: cannot read {name}") from error

    def _component(self, item):
        component = {"master": item[2], "status": None, "x": None, "y": None, "orient": None, "halo": None,
                     "source": None}
        index = 3
        while index < len(item):
            if item[index] == "+" and item[index + 1] == "SOURCE":
                component["source"] = item[index + 2]
                index += 3
            elif item[index] == "+" and item[index + 1] in ("PLACED", "FIXED", "COVER"):
                component["status"] = item[index + 1]
                component["x"], component["y"] = int(item[index + 3]), int(item[index + 4])
                component["orient"] = item[index + 6]
                index += 7
            elif item[index] == "+" and item[index + 1] == "HALO":
                offset = index + 2 + (item[index + 2] == "SOFT")
                component["halo"] = tuple(int(value) for value in item[offset:offset + 4])
                index = offset + 4
            else:
                index += 1
        self.components[item[1]] = component

    def _pin(self, item):
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": set(), "x": None, "y": None}
        index = 2
        while index < len(item):
            word = item[index]
            if word == "+" and item[index + 1] in ("NET", "DIRECTION", "USE"):
                pin[item[index + 1].lower()] = item[index + 2]
                index += 3
            elif word == "+" and item[index + 1] == "LAYER":
                pin["layers"].add(item[index + 2])
                index += 3
            elif word == "+" and item[index + 1] in ("PLACED", "FIXED", "COVER"):
                if pin["x"] is None:
                    pin["x"], pin["y"] = int(item[index + 3]), int(item[index + 4])
                index += 7
            else:
                index += 1
        self.pins[item[1]] = pin

    @staticmethod
    def _net(item, connections, layers):
        name = item[1]
        index = 2
        members = []
        while index < len(item) and item[index] == "(":
            members.append((item[index + 1], item[index + 2]))
            index += 4 if item[index + 3] == ")" else 5
        used = set()
        while index < len(item):
            if item[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(item):
                used.add(item[index + 1])
            index += 1
        if connections is not None:
            connections[name] = members
        layers.setdefault(name, set()).update(used)


# ---- Pin table of the plan ---------------------------------------------------

class PinPlan:
    """Port groups, their edges and the bank order from the plan's pin table."""

    TITLE = re.compile(r"^\d+(\.\d+)*\.?\s+Pins\s*$")
    BORDER = re.compile(r"^=+( +=+)*\s*$")
    BANK_ORDER = re.compile(r"\bbank (\d+) to bank (\d+) from the (north|east|south|west)\b")

    def __init__(self, path):
        self.path = Path(path)
        self.groups = []       # dict(name, patterns, edge, order)
        self.bank_order = None  # (group, first, last, from)
        self.problems = []
        try:
            lines = self.path.read_text().splitlines()
        except OSError as error:
            self.problems.append(f"{path}: cannot read the plan ({error.strerror})")
            return
        section = self._section(lines)
        if section is not None:
            rows = self._table(lines, *section)
            if rows is not None:
                self._groups(rows)

    def problem(self, text):
        self.problems.append(f"{self.path}: {text}")

    @staticmethod
    def _is_title(lines, index):
        if index + 1 >= len(lines) or not lines[index].strip():
            return False
        underline = lines[index + 1].rstrip()
        return bool(re.fullmatch(r"([-=~^\"'`#*+])\1+", underline)) and len(underline) >= len(lines[index].rstrip())

    def _section(self, lines):
        starts = [index for index, line in enumerate(lines) if self.TITLE.match(line) and self._is_title(lines, index)]
        if len(starts) != 1:
            self.problem(f"{len(starts)} numbered sections titled 'Pins', not 1")
            return None
        start = starts[0] + 2
        end = next((index for index in range(start, len(lines)) if self._is_title(lines, index)), len(lines))
        return start, end

    def _table(self, lines, start, end):
        borders = [index for index in range(start, end) if self.BORDER.match(lines[index])]
        for first in range(0, len(borders) - 2, 3):
            top, middle, bottom = borders[first:first + 3]
            spans = [match.span() for match in re.finditer(r"=+", lines[top])]
            if any([match.span() for match in re.finditer(r"=+", lines[index])] != spans for index in (middle, bottom)):
                self.problem(f"the table at line {top + 1} has borders of different columns")
                return None
            header = [" ".join(self._cells(lines[index], spans)[column] for index in range(top + 1, middle)).split()
                      for column in range(len(spans))]
            names = [" ".join(words).lower() for words in header]
            if "group" not in names or "edge" not in names:
                continue
            missing = [name for name in ("ports", "order") if name not in names]
            if missing:
                self.problem(f"the pin table at line {top + 1} has no column {', '.join(missing)}")
                return None
            rows = []
            for index in range(middle + 1, bottom):
                line = lines[index]
                if not line.strip():
                    continue
                gaps = [line[spans[column][1]:spans[column + 1][0]] for column in range(len(spans) - 1)]
                if any(gap.strip() for gap in gaps):
                    self.problem(f"the pin table crosses a column edge at line {index + 1}")
                    return None
                cells = self._cells(line, spans)
                if cells[0].strip():
                    rows.append({name: cell.strip() for name, cell in zip(names, cells)})
                elif not rows:
                    self.problem(f"the pin table opens with a continuation line at line {index + 1}")
                    return None
                else:
                    for name, cell in zip(names, cells):
                        if cell.strip():
                            rows[-1][name] = f"{rows[-1][name]} {cell.strip()}".strip()
            if not rows:
                self.problem(f"the pin table at line {top + 1} has no rows")
                return None
            return rows
        self.problem("the section 'Pins' holds no table with columns Group, Ports, Edge and Order")
        return None

    @staticmethod
    def _cells(line, spans):
        cells = [line[low:high] for low, high in spans[:-1]]
        return cells + [line[spans[-1][0]:]]

    def _groups(self, rows):
        for row in rows:
            name = row["group"]
            patterns = re.findall(r"``([^`]+)``", row["ports"])
            edge = row["edge"].lower()
            if not patterns:
                self.problem(f"pin group '{name}' names no port")
                continue
            if edge not in EDGES:
                self.problem(f"pin group '{name}' names no edge ('{row['edge']}')")
                edge = None
            group = {"name": name, "patterns": patterns, "edge": edge, "order": row["order"]}
            self.groups.append(group)
            match = self.BANK_ORDER.search(row["order"])
            if match:
                if self.bank_order is not None:
                    self.problem(f"pin groups '{self.bank_order[0]['name']}' and '{name}' both give a bank order")
                    continue
                self.bank_order = (group, int(match.group(1)), int(match.group(2)), match.group(3))
        if self.groups and self.bank_order is None:
            self.problem("no pin group gives a bank order ('bank A to bank B from the EDGE')")

    def group_of(self, name):
        base = re.sub(r"\[\d+\]$", "", name)
        found = [group for group in self.groups
                 if any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern)
                        for pattern in group["patterns"])]
        return found


# ---- Checker -----------------------------------------------------------------

class Checker:
    def __init__(self, settings, lef, design):
        self.settings = settings
        self.lef = lef
        self.design = design
        self.failures = []
        self.keys = []
        self.layout_utilization = settings.number("layout_utilization")
        self.notes = []
        self.scale = design.units

    def fail(self, text, key=None):
        self.failures.append(text)
        self.keys.append(key)

    def note(self, text):
        self.notes.append(text)

    def um(self, value):
        return value / self.scale

    def box(self, name):
        component = self.design.components[name]
        macro = self.lef.macros[component["master"]]
        width, height = macro.width, macro.height
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = self.um(component["x"]), self.um(component["y"])
        return x, y, x + width, y + height

    def sram_names(self):
        master = self.settings.text("sram_master")
        return sorted(name for name, component in self.design.components.items() if component["master"] == master)

    def is_cell(self, master):
        macro = self.lef.macros.get(master)
        return macro is not None and not macro.cell_class.startswith("BLOCK") and \
            not re.search(r"WELLTAP|SPACER|ENDCAP", macro.cell_class) and \
            not re.search(r"__(fill|decap|tapvpwrvgnd|diode)_", master)

    @staticmethod
    def slot_of(name):
        for part in reversed(re.split(r"[/.|]", name.replace("\\", ""))):
            match = re.search(r"(?:^|[^a-z0-9])(p[01]|l[01]|w[0-3])(?:[^a-z0-9]|$)", part, re.I)
            if match:
                return match.group(1).upper()
        return None

    # Utilization and outline

    def outline(self):
        x1, y1, x2, y2 = (self.um(value) for value in self.design.die)
        width, height = x2 - x1, y2 - y1
        site_width, row_height = self.lef.sites[self.settings.text("site_name")]
        ratio = self.settings.number("aspect_ratio")
        if abs(width - ratio * height) > ratio * row_height + site_width:
            self.fail(f"aspect ratio {width / height:.4f} is not {ratio} within a row and a site "
                      f"({width:.2f} x {height:.2f} um)")
        self.note(f"outline {width:.2f} x {height:.2f} um, aspect ratio {width / height:.4f}")

        # Starting utilization counts the cells of the netlist. Buffers that
        # repair, the clock tree and hold fixing add carry SOURCE TIMING.
        cell_area = 0.0
        macro_area = 0.0
        inserted_area = 0.0
        for name, component in self.design.components.items():
            macro = self.lef.macros.get(component["master"])
            if macro is None:
                raise ReadError(f"component {name} has master {component['master']}, which no LEF defines")
            if macro.cell_class.startswith("BLOCK"):
                macro_area += macro.width * macro.height
            elif self.is_cell(component["master"]):
                if component["source"] == "TIMING":
                    inserted_area += macro.width * macro.height
                else:
                    cell_area += macro.width * macro.height
        free = width * height - macro_area
        utilization = cell_area / free if free > 0 else 0.0
        target = self.settings.number("utilization")
        tolerance = self.settings.number("utilization_tolerance")
        layout = self.layout_utilization
        if abs(utilization - layout) > tolerance:
            self.fail(f"utilization {utilization * 100:.2f}% is not the layout's {layout * 100:.0f}% "
                      f"within {tolerance * 100:.1f} points")
        if abs(utilization - target) > tolerance:
            self.fail(f"utilization {utilization * 100:.2f}% is not {target * 100:.0f}% "
                      f"within {tolerance * 100:.1f} points", key="floorplan-utilization")
        self.note(f"utilization {utilization * 100:.2f}% ({cell_area:.0f} um2 of cells, {free:.0f} um2 free)")
        if inserted_area:
            self.note(f"{inserted_area:.0f} um2 of inserted buffers left out, {(cell_area + inserted_area) / free * 100:.2f}% "
                      "with them")

    # Macros and keep-outs

    def macros(self):
        names = self.sram_names()
        slots = self.settings.table("macro_slots")
        if len(names) != len(slots):
            self.fail(f"{len(names)} SRAMs for {len(slots)} slots")
        grid = self.lef.manufacturing_grid or 0.005
        step = round(grid * self.scale)
        halo_x, halo_y = self.settings.numbers("macro_halo")
        pitch = self.settings.number("sram_edge_pitch")
        low, high = self.settings.numbers("sram_edge_window")
        die = [self.um(value) for value in self.design.die]

        boxes = {}
        found = {}
        for name in names:
            component = self.design.components[name]
            slot = self.slot_of(name)
            if slot not in slots:
                self.fail(f"SRAM {name} matches no slot")
                continue
            if slot in found:
                self.fail(f"SRAMs {found[slot]} and {name} both match slot {slot}")
            found[slot] = name
            if component["status"] not in ("FIXED", "COVER"):
                self.fail(f"SRAM {name} is {component['status']}, not FIXED")
                continue
            box = self.box(name)
            boxes[slot] = box
            if component["x"] % step or component["y"] % step:
                self.fail(f"SRAM {name} is off the manufacturing grid")
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                self.fail(f"SRAM {name} lies outside the core")
            expected = ORIENT_NAMES[slots[slot][2]]
            if component["orient"] != expected:
                self.fail(f"SRAM {name} (slot {slot}) is {component['orient']}, not {expected}")
            offset = (box[3] + 1e-6) % pitch
            if not low - 1e-3 <= offset <= high + 1e-3:
                self.fail(f"SRAM {name} top edge {box[3]:.3f} um is {offset:.3f} um above the {pitch} um grid, "
                          f"not {low} to {high}")
            halo = component["halo"]
            if halo is None:
                self.fail(f"SRAM {name} has no halo")
            elif min(self.um(halo[0]), self.um(halo[2])) < halo_x - 1e-6 or \
                    min(self.um(halo[1]), self.um(halo[3])) < halo_y - 1e-6:
                self.fail(f"SRAM {name} halo {[self.um(value) for value in halo]} is under {halo_x} x {halo_y} um")

        slot_list = sorted(boxes)
        for first in range(len(slot_list)):
            for second in range(first + 1, len(slot_list)):
                a, b = boxes[slot_list[first]], boxes[slot_list[second]]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    self.fail(f"SRAMs of slots {slot_list[first]} and {slot_list[second]} overlap")

        # rows and columns by place
        if len(boxes) == len(slots):
            for axis, key, labels in ((1, 1, ("south", "middle", "north")), (0, 0, ("west", "middle", "east"))):
                starts = sorted({round(box[axis], 1) for box in boxes.values()})
                if len(starts) != 3:
                    self.fail(f"SRAMs stand in {len(starts)} {'rows' if axis else 'columns'}, not 3")
                    continue
                for slot, box in boxes.items():
                    place = labels[starts.index(round(box[axis], 1))]
                    wanted = slots[slot][0] if axis else slots[slot][1]
                    if place != wanted:
                        self.fail(f"SRAM of slot {slot} stands in the {place} "
                                  f"{'row' if axis else 'column'}, not the {wanted}")

        # no cell inside a halo
        keep_outs = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]
        intruders = 0
        for name, component in self.design.components.items():
            if component["master"] == self.settings.text("sram_master") or component["x"] is None:
                continue
            box = self.box(name)
            for area in keep_outs:
                if box[0] < area[2] - 1e-6 and area[0] < box[2] - 1e-6 and \
                        box[1] < area[3] - 1e-6 and area[1] < box[3] - 1e-6:
                    intruders += 1
                    if intruders <= 5:
                        self.fail(f"cell {name} lies inside an SRAM halo")
                    break
        if intruders > 5:
            self.fail(f"{intruders - 5} more cells lie inside SRAM halos")
        self.columns = sorted({(box[0], box[2]) for box in boxes.values()})
        self.boxes = boxes

    # Pins

    def pins(self, plan):
        die = self.design.die
        sides = {}
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["x"] is None:
                self.fail(f"pin {name} is not placed")
                continue
            distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                         "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
            side = min(distances, key=distances.get)
            if distances[side] > 2 * self.scale:
                self.fail(f"pin {name} is not on the die edge")
            sides[name] = side
            wanted = self.settings.text("pin_layer_north" if side in ("north", "south") else "pin_layer_side")
            if pin["layers"] != {wanted}:
                self.fail(f"pin {name} on the {side} edge is on {sorted(pin['layers'])}, not {wanted}")

        # Edges of the plan's pin table
        for text in plan.problems:
            self.fail(text)
        ungrouped = []
        misplaced = {}
        sizes = {}
        for name, side in sides.items():
            groups = plan.group_of(name)
            if not groups:
                ungrouped.append(name)
                continue
            sizes[groups[0]["name"]] = sizes.get(groups[0]["name"], 0) + 1
            edges = {group["edge"] for group in groups}
            if len(edges) > 1:
                self.fail(f"pin {name} is in pin groups {[group['name'] for group in groups]} of different edges")
                continue
            edge = edges.pop()
            if edge is not None and side != edge:
                misplaced.setdefault(groups[0]["name"], []).append((name, side, edge))
        if plan.groups and ungrouped:
            self.fail(f"{len(ungrouped)} pins are in no group of the plan's pin table, such as "
                      f"{', '.join(sorted(ungrouped)[:4])}")
        for group, pins in misplaced.items():
            counts = {}
            for _, side, _ in pins:
                counts[side] = counts.get(side, 0) + 1
            found = ", ".join(f"{count} on the {side}" for side, count in sorted(counts.items()))
            self.fail(f"{len(pins)} of the {sizes[group]} pins of the {group} are not on the {pins[0][2]} edge "
                      f"({found}), such as {min(pins)[0]}")

        # Bank order along its edge
        bank_pins = 0
        if plan.bank_order is not None:
            bank_pins = self.bank_order(sides, plan)

        # clocks over an inner gap, resets beside them
        for name in ("clk", "rst_n", "pclk", "presetn"):
            if name not in self.design.pins:
                self.fail(f"pin {name} is missing")
        columns = getattr(self, "columns", [])
        if len(columns) == 3:
            gaps = {"gap 1/2": (columns[0][1], columns[1][0]), "gap 2/3": (columns[1][1], columns[2][0])}
            for clock in ("pclk", "clk"):
                if sides.get(clock) in ("north", "south"):
                    x = self.um(self.design.pins[clock]["x"])
                    if not any(left <= x <= right for left, right in gaps.values()):
                        self.fail(f"pin {clock} at x {x:.2f} um is over neither inner gap "
                                  f"({gaps['gap 1/2'][0]:.2f} to {gaps['gap 1/2'][1]:.2f}, "
                                  f"{gaps['gap 2/3'][0]:.2f} to {gaps['gap 2/3'][1]:.2f})")
        near = 4 * self.settings.number("pin_pitch_north")
        for reset, clock in (("rst_n", "clk"), ("presetn", "pclk")):
            if reset in self.design.pins and clock in self.design.pins:
                distance = abs(self.design.pins[reset]["x"] - self.design.pins[clock]["x"]) / self.scale
                if distance > near:
                    self.fail(f"pin {reset} is {distance:.2f} um from {clock}, over {near:.2f}")
        self.note(f"{len(sides)} signal pins, {bank_pins} bank pins on their edge, edges from {plan.path}, "
                  f"arrangement {self.settings.text('arrangement')}")

    def bank_order(self, sides, plan):
        group, first, last, start = plan.bank_order
        edge = group["edge"]
        if edge is None:
            return 0
        if {edge, start} <= {"north", "south"} or {edge, start} <= {"east", "west"}:
            self.fail(f"the plan orders the banks from the {start}, which does not run along the {edge} edge")
            return 0

        def bank_of(name):
            match = re.match(r"^(bank_\w+)\[(\d+)\]$", name)
            if not match or match.group(1) not in BANK_WIDTHS:
                return None
            return int(match.group(2)) // BANK_WIDTHS[match.group(1)]

        # every pin on the edge, from the plan's starting end
        members = {name for name in sides if any(candidate is group for candidate in plan.group_of(name))}
        along = {"north": lambda pin: -pin["y"], "south": lambda pin: pin["y"],
                 "east": lambda pin: -pin["x"], "west": lambda pin: pin["x"]}[start]
        for name in sorted(members):
            if bank_of(name) is None:
                self.fail(f"pin {name} of the {group['name']} is no bit of a bank bus")
        sequence = []
        for name, side in sides.items():
            if side == edge:
                bank = bank_of(name) if name in members else None
                sequence.append((along(self.design.pins[name]), -1 if bank is None else bank, name))
        sequence.sort()
        banked = [index for index, item in enumerate(sequence) if item[1] >= 0]
        if not banked:
            self.fail(f"the {edge} edge holds no bank pins, not banks {first} to {last} from the {start}")
            return 0
        sequence = sequence[banked[0]:banked[-1] + 1]

        runs = []
        for _, bank, _ in sequence:
            if not runs or runs[-1][0] != bank:
                runs.append([bank, 0])
            runs[-1][1] += 1
        strangers = [name for _, bank, name in sequence if bank < 0]
        if strangers:
            self.fail(f"bank pins on the {edge} edge have other pins between them: {', '.join(strangers[:4])}")
        found = [run[0] for run in runs if run[0] >= 0]
        split = sorted({bank for bank in found if found.count(bank) > 1})
        if split:
            self.fail(f"the pins of banks {split[:8]} are not together on the {edge} edge")
        step = 1 if last >= first else -1
        wanted = list(range(first, last + step, step))
        if not split and found != wanted:
            self.fail(f"the {edge} edge holds banks {found[:20]} from the {start}, not {first} to {last}")
        size = sum(BANK_WIDTHS.values())
        counts = {}
        for bank, count in runs:
            if bank >= 0:
                counts[bank] = counts.get(bank, 0) + count
        short = {bank: count for bank, count in counts.items() if count != size}
        if short:
            self.fail(f"banks on the {edge} edge do not hold {size} pins each: "
                      f"{', '.join(f'bank {bank} {count}' for bank, count in sorted(short.items())[:8])}")
        return len(sequence) - len(strangers)

    # Scan chains

    def chains(self, path):
        try:
            data = json.loads(Path(path).read_text())
            chains = data["chains"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise ReadError(f"{path}: cannot read the scan chains ({error})") from error

        loads = {}
        drivers = {}
        for net, members in self.design.nets.items():
            for instance, pin in members:
                if instance == "PIN":
                    direction = self.design.pins.get(pin, {}).get("direction")
                    if direction == "INPUT":
                        drivers[net] = ("PIN", pin)
                    continue
                master = self.lef.macros.get(self.design.components.get(instance, {}).get("master"))
                if master is None:
                    raise ReadError(f"net {net} names {instance}, which is no placed component")
                loads[(instance, pin)] = net
                if master.pin_direction.get(pin) == "OUTPUT":
                    drivers[net] = (instance, pin)
        port_nets = {}
        for net, members in self.design.nets.items():
            for instance, pin in members:
                if instance == "PIN":
                    port_nets[pin] = net

        def source(net, through_gates=False):
            inverted = 0
            for _ in range(64):
                if net not in drivers:
                    return None, inverted
                instance, pin = drivers[net]
                if instance == "PIN":
                    return ("PIN", pin), inverted
                master = self.design.components[instance]["master"]
                if re.match(PASS_CELLS, master):
                    inverted ^= "inv" in master
                    net = loads.get((instance, "A"))
                elif through_gates and re.match(self.settings.text("clock_gate_pattern"), master):
                    net = loads.get((instance, "CLK"))
                else:
                    return (instance, pin), inverted
            return None, inverted

        def describe(found):
            if found is None:
                return "nothing"
            return f"port {found[1]}" if found[0] == "PIN" else f"{found[0]}/{found[1]}"

        scan_chains = self.settings.items("scan_chains")
        wanted = {scan_chains[i]: int(scan_chains[i + 1]) for i in range(0, len(scan_chains), 2)}
        counts = {}
        lengths = {}
        seen = {}
        enable = self.settings.text("scan_enable_port")
        sync = self.settings.text("sync_flop_pattern")
        in_port = self.settings.text("scan_in_port")
        out_port = self.settings.text("scan_out_port")
        for chain in chains:
            index, clock, flops = chain["index"], chain["clock"], chain["flops"]
            counts[clock] = counts.get(clock, 0) + 1
            lengths.setdefault(clock, []).append(len(flops))
            if chain["scan_in"] != f"{in_port}[{index}]" or chain["scan_out"] != f"{out_port}[{index}]":
                self.fail(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
            if not flops:
                self.fail(f"chain {index} is empty")
                continue
            for flop in flops:
                if flop in seen:
                    self.fail(f"flop {flop} is in chains {seen[flop]} and {index}")
                seen[flop] = index
            previous = ("PIN", chain["scan_in"])
            for flop in flops:
                if flop not in self.design.components:
                    self.fail(f"chain {index} names {flop}, which the DEF lacks")
                    break
                found, inverted = source(loads.get((flop, "SCD")))
                if found != previous or inverted:
                    self.fail(f"chain {index}: {flop}/SCD is driven by {describe(found)}, not {describe(previous)}")
                    break
                found, inverted = source(loads.get((flop, "SCE")))
                if found != ("PIN", enable) or inverted:
                    self.fail(f"chain {index}: {flop}/SCE is not on {enable}")
                    break
                clock_pin = "CLK" if (flop, "CLK") in loads else "CLK_N"
                found, _ = source(loads.get((flop, clock_pin)), through_gates=True)
                if found != ("PIN", clock):
                    self.fail(f"chain {index} on {clock} holds {flop}, clocked from {describe(found)}")
                    break
                previous = (flop, "Q")
            else:
                found, inverted = source(port_nets.get(chain["scan_out"]))
                if found != previous or inverted:
                    self.fail(f"chain {index}: {chain['scan_out']} is driven by {describe(found)}, not by the last flop")
            if re.search(sync, flops[-1].split(".")[-1].split("/")[-1]):
                self.fail(f"chain {index} ends on synchronizer flop {flops[-1]}")

        if counts != wanted:
            self.fail(f"chains by clock are {counts}, not {wanted}")
        for clock, values in lengths.items():
            if max(values) - min(values) > 1:
                self.fail(f"chains on {clock} are not balanced within one flop: {values}")
        pattern = self.settings.text("scan_flop_pattern")
        flops = {name for name, component in self.design.components.items() if re.match(pattern, component["master"])}
        missing = flops - set(seen)
        if missing:
            self.fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
        self.note(f"{len(chains)} chains, lengths {lengths}")

    # Routing layers

    def layers(self):
        signal = self.settings.text("signal_layers")
        match = re.fullmatch(r"(\w+)-(\w+)", signal)
        order = [layer for layer in self.lef.layers if re.fullmatch(r"li1|met\d", layer)]
        if not match or match.group(1) not in order or match.group(2) not in order:
            self.fail(f"signal layers '{signal}' are not a layer range")
            return
        allowed = order[order.index(match.group(1)):order.index(match.group(2)) + 1]
        if allowed[0] != "met1" or allowed[-1] != "met4":
            self.fail(f"signal layers are {allowed[0]} to {allowed[-1]}, not met1 to met4")
        mesh = self.settings.text("mesh_layer")
        if mesh != "met5":
            self.fail(f"the supply mesh is on {mesh}, not met5")
        supplies = {self.settings.text("power_net"), self.settings.text("ground_net")}
        for net, layers in self.design.net_layers.items():
            beyond = layers - set(allowed) - {"li1"}
            if beyond:
                self.fail(f"signal net {net} is routed on {sorted(beyond)}")
        for net, layers in self.design.special_layers.items():
            if mesh in layers and net not in supplies:
                self.fail(f"special net {net} uses {mesh}, which is for supplies")
        for name, pin in self.design.pins.items():
            if pin["use"] not in ("POWER", "GROUND") and pin["layers"] - set(allowed):
                self.fail(f"signal pin {name} is on {sorted(pin['layers'])}")

    # Spare cells

    def spares(self):
        slots = self.settings.table("macro_slots")
        boxes = getattr(self, "boxes", {})
        spares = sorted(name for name, component in self.design.components.items()
                        if name.startswith("spare_") and component["x"] is not None)
        if len(boxes) != len(slots):
            self.fail(f"{len(spares)} spare cells are not counted by region, since the SRAMs do not fill their slots")
            return

        # rows and columns of the array by the macros in them
        def span(axis, place):
            members = [box for slot, box in boxes.items() if slots[slot][0 if axis else 1] == place]
            return min(box[axis] for box in members), max(box[axis + 2] for box in members)

        south, middle, north = (span(1, row) for row in ("south", "middle", "north"))
        centre, east = span(0, "middle"), span(0, "east")

        def region(x, y):
            if x >= east[1]:
                return "band"
            if middle[1] <= y <= north[0]:
                return "channel A"
            if south[1] <= y <= middle[0]:
                return "channel B"
            if centre[0] <= x <= centre[1] and middle[0] <= y <= middle[1]:
                return "court"
            nearest = min(boxes, key=lambda slot: math.hypot(max(boxes[slot][0] - x, 0, x - boxes[slot][2]),
                                                           max(boxes[slot][1] - y, 0, y - boxes[slot][3])))
            return f"wrapper {nearest}"

        def named(text):
            if text.startswith("sram_"):
                return f"wrapper {text[5:].upper()}"
            return {"channel_a": "channel A", "channel_b": "channel B"}.get(text, text)

        wanted = []
        for name, values in self.settings.table("spare_regions").items():
            if int(values[0]) > 0:
                wanted += [f"wrapper {slot}" for slot in slots] if name == "sram" else [named(name)]
        counts = dict.fromkeys(wanted, 0)
        strays = []
        for name in spares:
            x1, y1, x2, y2 = self.box(name)
            found = region((x1 + x2) / 2, (y1 + y2) / 2)
            counts[found] = counts.get(found, 0) + 1
            match = re.fullmatch(r"spare_(\w+?)_\d+_[a-z0-9]+_\d+", name)
            if not match:
                self.fail(f"spare cell {name} does not name its region, cluster and kind")
            elif named(match.group(1)) != found:
                strays.append((name, named(match.group(1)), found))
        if strays:
            name, text, found = strays[0]
            self.fail(f"{len(strays)} spare cells stand outside the region of their name, such as {name} "
                      f"(named for {text}) in {found}")

        # every cluster holds the planned cells and its tie
        content = {master: int(values[0]) for master, values in self.settings.table("spare_cluster").items()}
        content[self.settings.text("tie_cell")] = 1
        clusters = {}
        for name in spares:
            match = re.fullmatch(r"(spare_\w+?_\d+)_[a-z0-9]+_\d+", name)
            if match:
                masters = clusters.setdefault(match.group(1), {})
                master = self.design.components[name]["master"]
                masters[master] = masters.get(master, 0) + 1
        short = sorted(cluster for cluster, masters in clusters.items() if masters != content)
        if short:
            cluster = short[0]
            missing = {master: count - clusters[cluster].get(master, 0) for master, count in content.items()
                       if clusters[cluster].get(master, 0) != count}
            self.fail(f"{len(short)} spare clusters differ from the planned content, such as {cluster} "
                      f"({', '.join(f'{master} {count:+d} short' for master, count in missing.items())})")
        planned = sum(int(values[0]) * (len(slots) if name == "sram" else 1)
                      for name, values in self.settings.table("spare_regions").items())
        self.note(f"spare clusters {len(clusters)} of {planned} planned")
        if len(clusters) != planned:
            self.fail(f"{len(clusters)} spare clusters stand in the layout, not the {planned} planned")

        for name, count in counts.items():
            self.note(f"spare cells  {name:<12} {count:5d}")
            if not count:
                self.fail(f"region {name} holds no spare cells")
        placed = sum(1 for component in self.design.components.values()
                     if component["x"] is not None and self.is_cell(component["master"]))
        share = len(spares) / placed if placed else 0.0
        floor = self.settings.number("spare_share_floor")
        self.note(f"spare cells  {len(spares)} of {placed} placed cells, {share * 100:.2f}%")
        if share < floor:
            self.fail(f"{len(spares)} spare cells are {share * 100:.2f}% of the {placed} placed cells, "
                      f"under {floor * 100:.1f}%")


# ---- Main --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.json of the placement")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--plan", default="doc/plan.rst", help="plan whose pin table gives the pin edges")
    parser.add_argument("--layout-utilization", type=float,
                        help="utilization that the layout is built at, in place of the settings' value")
    parser.add_argument("--pending", default="signoff/pending",
                        help="open items; a failure under a listed key is reported as open")
    arguments = parser.parse_args()

    try:
        settings = Settings(arguments.settings)
        lef = Lef([settings.text("tech_lef"), settings.text("cell_lef"), settings.text("sram_lef")])
        design = Def(arguments.def_file)
        checker = Checker(settings, lef, design)
        if arguments.layout_utilization is not None:
            checker.layout_utilization = arguments.layout_utilization
        checker.outline()
        checker.macros()
        checker.pins(PinPlan(arguments.plan))
        checker.chains(arguments.chains)
        checker.layers()
        checker.spares()
    except ReadError as error:
        print(f"ERROR: {error}")
        print("floorplan check: cannot run")
        return 2

    listed = set()
    if Path(arguments.pending).is_file():
        for line in Path(arguments.pending).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                listed.add(line.split()[0])

    # A failure under a key in the open items stays a miss and is printed as
    # such, so that work can land with it, as sign-off treats its own rows.
    for text in checker.notes:
        print(f"  {text}")
    failed = 0
    open_items = 0
    for text, key in zip(checker.failures, checker.keys):
        if key is not None and key in listed:
            print(f"OPEN: {text} (listed as {key})")
            open_items += 1
        else:
            print(f"FAIL: {text}")
            failed += 1
    if failed:
        print(f"floorplan check: {failed} failed, {open_items} open")
        return 1
    if open_items:
        print(f"floorplan check: {open_items} open, nothing else failed")
        return 0
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
