#!/usr/bin/env python3
# ==============================================================================
# pins.py  Pin places on the block edges
# ==============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from readers import Netlist, ReadError, Settings, fail  # noqa: E402


# ---- Tracks and rows ---------------------------------------------------------

def tracks(script, layer):
    """Offset and pitch of a layer's tracks across its preferred direction."""
    for line in Path(script).read_text().splitlines():
        words = line.split()
        if words[:2] == ["make_tracks", layer]:
            options = dict(zip(words[2::2], words[3::2]))
            return {"x": (float(options["-x_offset"]), float(options["-x_pitch"])),
                    "y": (float(options["-y_offset"]), float(options["-y_pitch"]))}
    raise ReadError(f"{script}: no tracks for {layer}")


def on_track(value, offset, pitch):
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def centered(names, center, pitch):
    """Places for names in a row, centered on center."""
    first = center - pitch * (len(names) - 1) / 2
    return [(name, first + pitch * index) for index, name in enumerate(names)]


# ---- Main --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Place the block pins by interface.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of floorplan.py")
    parser.add_argument("--out", required=True, help="Tcl file of place_pin commands")
    arguments = parser.parse_args()

    floorplan = json.loads(Path(arguments.floorplan).read_text())
    settings = Settings(arguments.settings, floorplan.get("arrangement"))
    netlist = Netlist(arguments.netlist)
    ports = netlist.port_bits(settings.text("design_name"))
    width, height = floorplan["die"][2], floorplan["die"][3]
    slots = floorplan["slots"]
    gaps = {gap["name"]: gap for gap in floorplan["gaps"]}
    channels = {channel["name"]: channel for channel in floorplan["channels"]}
    macro_width, macro_height = floorplan["macro"]["width"], floorplan["macro"]["height"]

    # Interfaces by name

    groups = {"spike": [], "bank": [], "apb_in": [], "apb_out": [], "scan_in": [], "scan_out": []}
    single = {}
    for name, direction in ports:
        base = base_name(name)
        if base in ("clk", "rst_n", "pclk", "presetn"):
            single[base] = name
        elif base.startswith("spk_"):
            groups["spike"].append(name)
        elif base.startswith("bank_"):
            groups["bank"].append(name)
        elif base.startswith("apb_"):
            groups["apb_in" if direction == "input" else "apb_out"].append(name)
        elif base.startswith("scan_"):
            groups["scan_in" if direction == "input" else "scan_out"].append(name)
        else:
            raise ReadError(f"port {name} belongs to no interface")
    missing = {"clk", "rst_n", "pclk", "presetn"} - set(single)
    if missing:
        raise ReadError(f"ports {sorted(missing)} are missing")

    # Bank buses by bank, each in bus order

    widths = {"bank_valid": 1, "bank_ready": 1, "bank_index": 6, "bank_weight": 4, "bank_ts": 4}
    order = ["bank_valid", "bank_index", "bank_weight", "bank_ts", "bank_ready"]
    banks = {}
    for name in groups["bank"]:
        base = base_name(name)
        index = bit_index(name)
        if base not in widths or index < 0:
            raise ReadError(f"bank port {name} is not a bit of a known bank bus")
        banks.setdefault(index // widths[base], []).append(name)
    for bank in banks:
        banks[bank].sort(key=lambda name: (order.index(base_name(name)), bit_index(name)))

    north_layer = settings.text("pin_layer_north")
    side_layer = settings.text("pin_layer_side")
    north_offset, north_track = tracks(settings.text("track_script"), north_layer)["x"]
    side_offset, side_track = tracks(settings.text("track_script"), side_layer)["y"]
    north_pitch = settings.number("pin_pitch_north")
    west_pitch = settings.number("pin_pitch_west")
    bank_gap = int(settings.number("bank_pin_gap"))
    edges = ("north", "south", "west", "east")

    def anchor_of(anchor, edge):
        """Middle of a gap or slot along the edge, or the span of two channels."""
        along_x = edge in ("north", "south")
        if anchor in gaps:
            if not along_x:
                raise ReadError(f"pin row anchor '{anchor}' is a gap, which a {edge} edge row cannot face")
            return (gaps[anchor]["from"] + gaps[anchor]["to"]) / 2, None
        if anchor in slots:
            slot = slots[anchor]
            if along_x:
                return slot["x"] + macro_width / 2, None
            return slot["y"] + macro_height / 2, None
        if ".." in anchor:
            first, last = anchor.split("..")
            if along_x or first not in channels or last not in channels:
                raise ReadError(f"pin row anchor '{anchor}' names no two channels beside a side edge")
            low, high = channels[first]["from"], channels[last]["to"]
            return (low + high) / 2, high - low
        raise ReadError(f"pin row anchor '{anchor}' is no gap, slot or channel span")

    # Pin rows of the arrangement

    # Rows on the same edge and anchor join into one, in the order given.
    joined = {}
    placed_banks = []
    for row in settings.items("pin_rows"):
        words = list(settings.tcl.splitlist(row))
        if len(words) not in (3, 4):
            raise ReadError(f"pin row '{row}' needs an interface, an edge, an anchor and, for banks, a range")
        interface, edge, anchor = words[:3]
        if edge not in edges:
            raise ReadError(f"pin row '{row}': no edge {edge}")
        if interface == "apb":
            # The clocks stand in the middle of the row, since the row is
            # wider than the gap under it on the smaller outlines and the
            # trunks start down the gap.
            space = [None] * int(settings.number("clock_pin_space"))
            names = groups["apb_in"] + space + [single["pclk"], single["presetn"]] + space
            names += [single["clk"], single["rst_n"]] + space
            names += groups["apb_out"] + groups["scan_in"] + groups["scan_out"]
        elif interface == "spike":
            names = list(groups["spike"])
        elif interface == "bank":
            match = re.fullmatch(r"(\d+)-(\d+)", words[3] if len(words) == 4 else "")
            if not match:
                raise ReadError(f"pin row '{row}': a bank row needs a range such as 0-7 or 7-0")
            first, last = int(match.group(1)), int(match.group(2))
            step = 1 if last >= first else -1
            names = []
            for bank in range(first, last + step, step):
                if bank not in banks:
                    raise ReadError(f"pin row '{row}': no bank {bank}")
                if names:
                    names += [None] * bank_gap
                names += banks[bank]
                placed_banks.append(bank)
        else:
            raise ReadError(f"pin row '{row}': no interface {interface}")
        key = (edge, anchor)
        if key in joined:
            joined[key][1].append(interface)
            joined[key][0].extend([None] * bank_gap + names)
        else:
            joined[key] = (names, [interface])

    places = []
    counts = {edge: 0 for edge in edges}
    pitches = {}
    for (edge, anchor), (names, interfaces) in joined.items():
        center, span = anchor_of(anchor, edge)
        if edge in ("north", "south"):
            layer, offset, track, pitch = north_layer, north_offset, north_track, north_pitch
        else:
            layer, offset, track, pitch = side_layer, side_offset, side_track, west_pitch
            if span is not None:
                pitch = max(track, math.floor(span / len(names) / track) * track)
            # side rows run from north to south
            pitch = -pitch
        pitches[f"{'+'.join(interfaces)} {edge}"] = abs(pitch)
        # The row starts on a track, so that a pitch of one track never
        # rounds two places onto the same track.
        row = centered(names, center, pitch)
        shift = on_track(row[0][1], offset, track) - row[0][1]
        for name, along in row:
            if name is None:
                continue
            along = on_track(along + shift, offset, track)
            if edge == "north":
                places.append((name, layer, along, height, edge))
            elif edge == "south":
                places.append((name, layer, along, 0.0, edge))
            elif edge == "west":
                places.append((name, layer, 0.0, along, edge))
            else:
                places.append((name, layer, width, along, edge))
            counts[edge] += 1
    if sorted(placed_banks) != sorted(banks):
        raise ReadError(f"the pin rows place banks {sorted(placed_banks)}, not each of {sorted(banks)} once")

    # Checks

    placed = [place[0] for place in places]
    if sorted(placed) != sorted(name for name, _ in ports):
        raise ReadError("pin list and port list differ")
    for edge in edges:
        along = [place[2] if edge in ("north", "south") else place[3] for place in places if place[4] == edge]
        if not along:
            continue
        if len(set(along)) != len(along):
            raise ReadError(f"two pins share a track on the {edge} edge")
        limit = width if edge in ("north", "south") else height
        if min(along) < 0 or max(along) > limit:
            raise ReadError(f"a pin on the {edge} edge lies beyond the corner")

    # Output

    lines = []
    for name, layer, x, y, _ in places:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     "-force_to_die_boundary")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"pins: {len(places)} signal pins, " + ", ".join(f"{edge} {count}" for edge, count in counts.items())
          + "; pitch " + ", ".join(f"{row} {value:.2f} um" for row, value in pitches.items()))


if __name__ == "__main__":
    try:
        main()
    except ReadError as error:
        fail(str(error))
