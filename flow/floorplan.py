#!/usr/bin/env python3
# ==============================================================================
# floorplan.py  Outline, macro slots and channels from the netlist
# ==============================================================================

import argparse
import itertools
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from readers import Lef, Netlist, ReadError, Settings, fail  # noqa: E402


# ---- Geometry ----------------------------------------------------------------

def snap(value, pitch):
    return round(round(value / pitch) * pitch, 6)


def bus_names(pins):
    """Pin names folded into buses, such as dout1[31:0]."""
    buses = {}
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(pin, None)
    names = []
    for name, bits in buses.items():
        if bits is None:
            names.append(name)
        else:
            bits.sort()
            runs = []
            for bit in bits:
                if runs and bit == runs[-1][1] + 1:
                    runs[-1][1] = bit
                else:
                    runs.append([bit, bit])
            names += [f"{name}[{high}:{low}]" if high != low else f"{name}[{low}]"
                      for low, high in reversed(runs)]
    return names


def pin_edges(macro, unused=None):
    """Signal pins of a macro by the edge that they touch in R0."""
    edges = {"bottom": [], "top": [], "west": [], "east": []}
    for name, shapes in macro.pins.items():
        if macro.pin_use[name] in ("POWER", "GROUND"):
            continue
        if unused and re.match(unused, name):
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        distances = {"bottom": y1, "top": macro.height - y2, "west": x1, "east": macro.width - x2}
        edge = min(distances, key=distances.get)
        edges[edge].append((name, layer, (x1 + x2) / 2, (y1 + y2) / 2))
    return edges


def oriented_edge(edge, orient):
    """Side that an R0 edge faces once the macro is placed in orient."""
    flips = {"R0": {}, "MX": {"top": "bottom", "bottom": "top"},
             "MY": {"west": "east", "east": "west"},
             "R180": {"top": "bottom", "bottom": "top", "west": "east", "east": "west"}}
    return flips[orient].get(edge, edge)


def window_points(target, pitch, low, high, manufacturing_grid, reach=3):
    """Candidate top edges near target that lie low..high above a multiple of pitch."""
    base = math.floor(target / pitch)
    points = set()
    for step in range(base - reach, base + reach + 1):
        start = step * pitch + low
        end = step * pitch + high
        inside = min(max(target, start), end)
        for point in (start, end, inside):
            point = math.ceil(point / manufacturing_grid - 1e-6) * manufacturing_grid
            if point <= end + 1e-9:
                points.add(round(point, 6))
    return sorted(points)


# ---- Main --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Derive the outline, macro slots and channels.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--area", help="standard-cell area of the synthesized netlist (JSON)")
    parser.add_argument("--out", required=True, help="folder for floorplan.json, floorplan.tcl and the report")
    parser.add_argument("--arrangement", help="macro arrangement of the settings (default: FLOORPLAN or the settings')")
    parser.add_argument("--utilization", type=float,
                        help="build the outline at this utilization, not the arrangement's layout utilization")
    parser.add_argument("--target", action="store_true", help="build the target outline")
    arguments = parser.parse_args()

    settings = Settings(arguments.settings, arguments.arrangement)
    out = Path(arguments.out)
    (out / "reports").mkdir(parents=True, exist_ok=True)

    lef = Lef([settings.text("tech_lef"), settings.text("cell_lef"), settings.text("sram_lef")])
    site_width, row_height = lef.sites[settings.text("site_name")]
    grid = lef.manufacturing_grid or 0.005
    sram = lef.macros[settings.text("sram_master")]

    # Standard-cell area of the scan-inserted netlist

    netlist = Netlist(arguments.netlist)
    counts = netlist.leaf_counts(settings.text("design_name"))
    macro_count = 0
    cell_area = 0.0
    scan_delta = 0.0
    flop_count = 0
    pattern = settings.text("scan_swap_pattern")
    replacement = settings.text("scan_swap_replacement")
    for master, count in sorted(counts.items()):
        if master not in lef.macros:
            raise ReadError(f"{master} in the netlist is in no LEF")
        if lef.macros[master].cell_class.startswith("BLOCK"):
            if master != sram.name:
                raise ReadError(f"unexpected block {master} in the netlist")
            macro_count += count
            continue
        cell_area += count * lef.area(master)
        if re.match(pattern, master):
            twin = re.sub(pattern, replacement, master)
            scan_delta += count * (lef.area(twin) - lef.area(master))
            flop_count += count

    slots = settings.table("macro_slots")
    if macro_count != len(slots):
        raise ReadError(f"the netlist has {macro_count} {sram.name} instances, the slots table {len(slots)}")

    synthesis_area = None
    if arguments.area and Path(arguments.area).is_file():
        data = json.loads(Path(arguments.area).read_text())
        for key in ("std_cell_area_um2", "cell_area_um2", "area_um2"):
            if isinstance(data.get(key), (int, float)):
                synthesis_area = float(data[key])
                break

    # Outline

    utilization = settings.number("utilization")
    layout_utilization = settings.number("layout_utilization")
    if arguments.utilization is not None:
        layout_utilization = arguments.utilization
    if arguments.target:
        layout_utilization = utilization
    ratio = settings.number("aspect_ratio")
    scan_area = cell_area + scan_delta
    macro_area = macro_count * sram.width * sram.height

    def outline_at(share):
        core = macro_area + scan_area / share
        side = snap(math.sqrt(ratio * core), site_width)
        return side, snap(side / ratio, row_height)

    # The outline frozen with the RTL is the target; later netlists keep it.
    target_width, target_height = outline_at(utilization)
    if settings.items("frozen_outline"):
        target_width, target_height = settings.numbers("frozen_outline")
    target_achieved = scan_area / (target_width * target_height - macro_area)
    width, height = outline_at(layout_utilization)
    if abs(layout_utilization - utilization) < 1e-9:
        width, height = target_width, target_height
    free_area = width * height - macro_area
    achieved = scan_area / free_area

    # Columns

    halo_x = settings.numbers("macro_halo")[0]
    row_min = settings.number("row_min_width")
    gap_first = settings.numbers("gap_first")
    gap_names = ["west gap", "gap 1/2", "gap 2/3", "east gap"]
    slack_x = width - 3 * sram.width
    scale_x = slack_x / sum(gap_first)
    column_x = []
    position = 0.0
    for column in range(3):
        position += gap_first[column] * scale_x
        column_x.append(snap(position, site_width))
        position += sram.width
    gap_edges = [(0.0, column_x[0])]
    gap_edges += [(column_x[i] + sram.width, column_x[i + 1]) for i in range(2)]
    gap_edges += [(column_x[2] + sram.width, width)]
    gaps = [round(right - left, 3) for left, right in gap_edges]

    # Rows on the SRAM edge grid

    channel_first = settings.numbers("channel_first")
    channel_names = ["south edge", "channel B", "channel A", "north edge"]
    slack_y = height - 3 * sram.height
    scale_y = slack_y / sum(channel_first)
    pitch = settings.number("sram_edge_pitch")
    low, high = settings.numbers("sram_edge_window")
    targets = []
    position = 0.0
    for row in range(3):
        position += channel_first[row] * scale_y + sram.height
        targets.append(position)
    candidates = [window_points(target, pitch, low, high, grid) for target in targets]
    best = None
    for tops in itertools.product(*candidates):
        bottoms = [top - sram.height for top in tops]
        spans = [bottoms[0], bottoms[1] - tops[0], bottoms[2] - tops[1], height - tops[2]]
        if min(spans) < 0:
            continue
        cost = sum((top - target) ** 2 for top, target in zip(tops, targets))
        if best is None or cost < best[0]:
            best = (cost, tops)
    if best is None:
        raise ReadError("no row positions on the SRAM edge grid fit the outline")
    row_top = list(best[1])
    row_bottom = [round(top - sram.height, 6) for top in row_top]
    channel_edges = [(0.0, row_bottom[0]), (row_top[0], row_bottom[1]),
                     (row_top[1], row_bottom[2]), (row_top[2], height)]
    channels = [round(upper - lower, 3) for lower, upper in channel_edges]

    # Slots

    row_names = ["south", "middle", "north"]
    column_names = ["west", "middle", "east"]
    placements = {}
    for slot, (row, column, orient) in slots.items():
        row_index = row_names.index(row)
        column_index = column_names.index(column)
        placements[slot] = {"row": row, "column": column, "orient": orient,
                            "x": column_x[column_index], "y": row_bottom[row_index],
                            "top": row_top[row_index]}
    taken = {(place["row"], place["column"]) for place in placements.values()}
    free = [(row, column) for row in row_names for column in column_names if (row, column) not in taken]
    if len(free) != 1:
        raise ReadError(f"the slots table leaves {len(free)} slots free, not one")
    court_row, court_column = free[0]
    court = [column_x[column_names.index(court_column)], row_bottom[row_names.index(court_row)],
             column_x[column_names.index(court_column)] + sram.width, row_top[row_names.index(court_row)]]

    # met4 strap pairs in the channels and gaps

    strap_width = settings.number("strap_width")
    strap_spacing = settings.number("strap_spacing")
    strap_pitch = settings.number("strap_pitch")
    pair = 2 * strap_width + strap_spacing
    strap_pairs = []
    for column in range(3):
        left = column_x[column]
        count = int((sram.width - pair) // strap_pitch) + 1
        first = left + (sram.width - pair - (count - 1) * strap_pitch) / 2
        strap_pairs += [first + strap_pitch * index for index in range(count)]
    for index, (left, right) in enumerate(gap_edges):
        row_left = left + (halo_x if index > 0 else 0.0)
        row_right = right - (halo_x if index < 3 else 0.0)
        if row_right - row_left < max(row_min, pair):
            continue
        count = max(1, int((row_right - row_left) // strap_pitch))
        step = (row_right - row_left) / count
        strap_pairs += [row_left + step * (index + 0.5) - pair / 2 for index in range(count)]
    strap_pairs = sorted(snap(x, grid) for x in strap_pairs)

    # Pins facing each channel

    edges = pin_edges(sram, settings.text("sram_port1_pins"))
    facing = {name: [] for name in channel_names + gap_names}
    for slot, place in placements.items():
        row_index = row_names.index(place["row"])
        column_index = column_names.index(place["column"])
        for edge, pins in edges.items():
            side = oriented_edge(edge, place["orient"])
            if side == "bottom":
                key = channel_names[row_index]
            elif side == "top":
                key = channel_names[row_index + 1]
            elif side == "west":
                key = gap_names[column_index]
            else:
                key = gap_names[column_index + 1]
            facing[key].append((slot, [pin[0] for pin in pins]))

    # Miss

    miss = []
    if abs(layout_utilization - utilization) > 1e-9:
        miss.append(f"utilization: the layout is built at {layout_utilization * 100:.0f}%, not at the "
                    f"{utilization * 100:.0f}% target ({target_width:.2f} x {target_height:.2f} um)")
    if slack_x < sum(gap_first) - 1e-6:
        miss.append(f"width: the gaps need {sum(gap_first):.2f} um, the outline leaves {slack_x:.2f} um "
                    f"({sum(gap_first) - slack_x:.2f} um short)")
    if slack_y < sum(channel_first) - 1e-6:
        miss.append(f"height: the channels need {sum(channel_first):.2f} um, the outline leaves {slack_y:.2f} um "
                    f"({sum(channel_first) - slack_y:.2f} um short)")
    fit_area = (3 * sram.width + sum(gap_first)) * (3 * sram.height + sum(channel_first))
    fit_utilization = scan_area / (fit_area - macro_area) if fit_area > macro_area else 0.0

    # Report

    lines = []
    lines.append(f"Floorplan of {settings.text('design_name')} from {arguments.netlist}, "
                 f"arrangement {settings.text('arrangement')}")
    lines.append("")
    lines.append("Standard-cell area")
    lines.append(f"  {'synthesized cells':<34}{cell_area:>14,.1f} um2")
    if synthesis_area is not None:
        lines.append(f"  {'synthesis report':<34}{synthesis_area:>14,.1f} um2")
    lines.append(f"  {'scan twins of ' + str(flop_count) + ' cells':<34}{scan_delta:>14,.1f} um2")
    lines.append(f"  {'scan-inserted cells':<34}{scan_area:>14,.1f} um2")
    lines.append(f"  {'macros':<34}{macro_area:>14,.1f} um2")
    lines.append("")
    lines.append(f"Target outline at {utilization * 100:.0f}% utilization")
    lines.append(f"  {'core = die':<34}{target_width:>10.2f} x {target_height:.2f} um")
    lines.append(f"  {'area':<34}{target_width * target_height:>14,.1f} um2")
    lines.append(f"  {'utilization outside macros':<34}{target_achieved * 100:>10.2f} %")
    lines.append("")
    lines.append(f"Layout outline at {layout_utilization * 100:.0f}% utilization")
    lines.append(f"  {'core = die':<34}{width:>10.2f} x {height:.2f} um")
    lines.append(f"  {'area':<34}{width * height:>14,.1f} um2")
    lines.append(f"  {'aspect ratio':<34}{width / height:>10.4f}")
    lines.append(f"  {'utilization outside macros':<34}{achieved * 100:>10.2f} %")
    lines.append(f"  {'macro share of core':<34}{macro_area / (width * height) * 100:>10.2f} %")
    lines.append("")
    lines.append(f"Channels, south to north (SRAM top edges {low}..{high} um above a multiple of {pitch} um)")
    lines.append(f"  {'channel':<12}{'first um':>10}{'derived um':>12}{'from y':>10}{'to y':>10}   facing macro pins")
    for index, name in enumerate(channel_names):
        lower, upper = channel_edges[index]
        pins = "; ".join(f"{slot}: {', '.join(bus_names(names))}" for slot, names in facing[name]) or "-"
        lines.append(f"  {name:<12}{channel_first[index]:>10.2f}{channels[index]:>12.2f}"
                     f"{lower:>10.2f}{upper:>10.2f}   {pins}")
    lines.append("")
    lines.append("Gaps, west to east")
    lines.append(f"  {'gap':<12}{'first um':>10}{'derived um':>12}{'from x':>10}{'to x':>10}   rows   facing macro pins")
    for index, name in enumerate(gap_names):
        left, right = gap_edges[index]
        halos = halo_x if index in (0, 3) else 2 * halo_x
        rows = "yes" if gaps[index] - halos >= row_min else "none"
        pins = "; ".join(f"{slot}: {', '.join(bus_names(names))}" for slot, names in facing[name]) or "-"
        lines.append(f"  {name:<12}{gap_first[index]:>10.2f}{gaps[index]:>12.2f}{left:>10.2f}{right:>10.2f}"
                     f"   {rows:<5}  {pins}")
    lines.append("")
    lines.append("Macro slots")
    lines.append(f"  {'slot':<6}{'row':<8}{'column':<8}{'orient':<8}{'x':>10}{'y':>10}{'top':>10}{'top mod pitch':>15}")
    for slot, place in placements.items():
        lines.append(f"  {slot:<6}{place['row']:<8}{place['column']:<8}{place['orient']:<8}{place['x']:>10.3f}"
                     f"{place['y']:>10.3f}{place['top']:>10.3f}{math.fmod(place['top'], pitch):>15.3f}")
    lines.append(f"  {'court':<6}{court_row:<8}{court_column:<8}{'-':<8}{court[0]:>10.3f}{court[1]:>10.3f}{court[3]:>10.3f}")
    lines.append("")
    lines.append(f"SRAM pin map in R0 ({sram.name}, {sram.width} x {sram.height} um)")
    for edge, pins in edges.items():
        if not pins:
            continue
        layers = sorted({pin[1] for pin in pins})
        along = [pin[2] if edge in ("bottom", "top") else pin[3] for pin in pins]
        lines.append(f"  {edge:<7}{'/'.join(layers):<11}{min(along):>8.2f} .. {max(along):<8.2f} "
                     f"{', '.join(bus_names([pin[0] for pin in pins]))}")
    miss_lines = []
    if miss:
        miss_lines.append("FLOORPLAN MISS: the layout outline is not the target outline, or the macro array "
                          f"with its channels does not fit the outline at {layout_utilization * 100:.0f}% utilization.")
        miss_lines += [f"  {text}" for text in miss]
        if slack_x < sum(gap_first) - 1e-6 or slack_y < sum(channel_first) - 1e-6:
            miss_lines.append(f"  The array with its first channels would need {fit_area / 1e6:.4f} mm2, "
                              f"{fit_utilization * 100:.1f}% utilization.")
            miss_lines.append("  The utilization is kept, and the channels are scaled down to fit on the SRAM edge grid.")
        lines += [""] + miss_lines
    report = "\n".join(lines) + "\n"
    print(report, end="")
    (out / "reports" / "floorplan.txt").write_text(report)
    miss_file = out / "floorplan_miss.txt"
    if miss:
        miss_file.write_text("\n".join(miss_lines) + "\n")
    elif miss_file.exists():
        miss_file.unlink()

    # Outputs

    data = {
        "design": settings.text("design_name"),
        "arrangement": settings.text("arrangement"),
        "die": [0.0, 0.0, width, height],
        "core": [0.0, 0.0, width, height],
        "site": [site_width, row_height],
        "cell_area_um2": round(cell_area, 3),
        "scan_area_um2": round(scan_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "utilization": round(achieved, 5),
        "target_utilization": utilization,
        "target_die": [0.0, 0.0, target_width, target_height],
        "macro": {"master": sram.name, "width": sram.width, "height": sram.height},
        "slots": placements,
        "court": court,
        "channels": [{"name": name, "first": channel_first[i], "derived": channels[i],
                      "from": channel_edges[i][0], "to": channel_edges[i][1]} for i, name in enumerate(channel_names)],
        "gaps": [{"name": name, "first": gap_first[i], "derived": gaps[i],
                  "from": gap_edges[i][0], "to": gap_edges[i][1]} for i, name in enumerate(gap_names)],
        "miss": miss,
    }
    (out / "floorplan.json").write_text(json.dumps(data, indent=1) + "\n")

    def numbers(values):
        return " ".join(f"{value:.3f}" for value in values)

    tcl = [f"set die_area     {{{numbers([0, 0, width, height])}}}",
           f"set core_area    {{{numbers([0, 0, width, height])}}}",
           f"set court_area   {{{numbers(court)}}}"]
    for slot, place in placements.items():
        tcl.append(f"set slot_place({slot}) {{{numbers([place['x'], place['y']])} {place['orient']}}}")
    tcl.append(f"set gap_area     {{{' '.join(f'{{{numbers(edge)}}}' for edge in gap_edges)}}}")
    tcl.append(f"set channel_area {{{' '.join(f'{{{numbers(edge)}}}' for edge in channel_edges)}}}")
    tcl.append(f"set strap_pairs  {{{numbers(strap_pairs)}}}")
    (out / "floorplan.tcl").write_text("\n".join(tcl) + "\n")


if __name__ == "__main__":
    try:
        main()
    except ReadError as error:
        fail(str(error))
