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

    settings = Settings(arguments.settings)
    floorplan = json.loads(Path(arguments.floorplan).read_text())
    netlist = Netlist(arguments.netlist)
    ports = netlist.port_bits(settings.text("design_name"))
    width, height = floorplan["die"][2], floorplan["die"][3]
    slots = floorplan["slots"]
    gaps = {gap["name"]: gap for gap in floorplan["gaps"]}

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

    north_layer = settings.text("pin_layer_north")
    side_layer = settings.text("pin_layer_side")
    north_offset, north_track = tracks(settings.text("track_script"), north_layer)["x"]
    side_offset, side_track = tracks(settings.text("track_script"), side_layer)["y"]
    north_pitch = settings.number("pin_pitch_north")
    west_pitch = settings.number("pin_pitch_west")
    places = []

    # APB and scan in one row over one gap on the north edge

    gap = gaps[settings.text("north_pin_gap")]
    center = on_track((gap["from"] + gap["to"]) / 2, north_offset, north_track)
    row = groups["apb_in"] + [single["pclk"], single["presetn"]] + groups["apb_out"]
    row += groups["scan_in"] + [single["clk"], single["rst_n"]] + groups["scan_out"]
    start = center - north_pitch * (len(row) - 1) / 2
    for index, name in enumerate(row):
        x = on_track(start + north_pitch * index, north_offset, north_track)
        places.append((name, north_layer, x, height, "north"))

    # Spike link beside L0 on the west edge

    spike_center = slots["L0"]["y"] + floorplan["macro"]["height"] / 2
    for name, y in centered(groups["spike"], spike_center, -west_pitch):
        places.append((name, side_layer, 0.0, on_track(y, side_offset, side_track), "west"))

    # Bank ports on the east edge, bank 0 north

    widths = {"bank_valid": 1, "bank_ready": 1, "bank_index": 6, "bank_weight": 4, "bank_ts": 4}
    banks = {}
    for name in groups["bank"]:
        base = base_name(name)
        index = bit_index(name)
        if base not in widths or index < 0:
            raise ReadError(f"bank port {name} is not a bit of a known bank bus")
        banks.setdefault(index // widths[base], []).append(name)
    order = ["bank_valid", "bank_index", "bank_weight", "bank_ts", "bank_ready"]
    bank_gap = int(settings.number("bank_pin_gap"))
    slots_east = []
    for bank in sorted(banks):
        pins = sorted(banks[bank], key=lambda name: (order.index(base_name(name)), bit_index(name)))
        if bank:
            slots_east += [None] * bank_gap
        slots_east += pins
    channels = {channel["name"]: channel for channel in floorplan["channels"]}
    south_top = channels["channel B"]["from"]
    north_bottom = channels["channel A"]["to"]
    span = north_bottom - south_top
    pitch = math.floor(span / len(slots_east) / side_track) * side_track
    if pitch < side_track:
        pitch = side_track
    east_center = (south_top + north_bottom) / 2
    for name, y in centered(slots_east, east_center, -pitch):
        if name is not None:
            places.append((name, side_layer, width, on_track(y, side_offset, side_track), "east"))

    # Checks

    placed = [place[0] for place in places]
    if sorted(placed) != sorted(name for name, _ in ports):
        raise ReadError("pin list and port list differ")
    for edge in ("north", "west", "east"):
        along = [place[2] if edge == "north" else place[3] for place in places if place[4] == edge]
        if len(set(along)) != len(along):
            raise ReadError(f"two pins share a track on the {edge} edge")
        limit = width if edge == "north" else height
        if min(along) < 0 or max(along) > limit:
            raise ReadError(f"a pin on the {edge} edge lies beyond the corner")

    # Output

    lines = []
    for name, layer, x, y, _ in places:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     "-force_to_die_boundary")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    counts = {edge: sum(1 for place in places if place[4] == edge) for edge in ("north", "west", "east")}
    print(f"pins: {len(places)} signal pins, north {counts['north']}, west {counts['west']}, "
          f"east {counts['east']} at {pitch:.2f} um")


if __name__ == "__main__":
    try:
        main()
    except ReadError as error:
        fail(str(error))
