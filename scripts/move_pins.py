#!/usr/bin/env python3
# ==============================================================================
# move_pins.py  Placed DEF copy with chosen pins moved
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

PLACEMENT = re.compile(r"(\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")


def pin_items(text):
    """Span of the PINS section and the span and name of each pin in it."""
    section = re.search(r"^PINS\s+\d+\s*;\s*$(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError("no PINS section")
    starts = [match for match in re.finditer(r"^\s*-\s+(\S+)", section.group(1), re.M)]
    items = []
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(section.group(1))
        items.append((match.group(1), section.start(1) + match.start(), section.start(1) + end))
    return items


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a placed DEF with some pins moved.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins", required=True, help="pin name pattern, such as 'bank_*'")
    parser.add_argument("--move", required=True, choices=("opposite", "reverse"),
                        help="mirror the pins onto the opposite edge, or reverse their order along their edge")
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    area = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    numbers = [int(value) for value in re.findall(r"-?\d+", area.group(1))] if area else []
    if len(numbers) < 4:
        print(f"move_pins: {arguments.def_file} has no DIEAREA", file=sys.stderr)
        return 1
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    # chosen pins and their first placement
    chosen = []
    for name, start, end in pin_items(text):
        if not fnmatch.fnmatchcase(name, arguments.pins):
            continue
        placement = PLACEMENT.search(text, start, end)
        if placement:
            x, y = int(placement.group(2)), int(placement.group(4))
            chosen.append({"name": name, "span": (start, end), "x": x, "y": y, "edge": edge_of(x, y, die)})
    if not chosen:
        print(f"move_pins: no placed pin matches '{arguments.pins}'", file=sys.stderr)
        return 1

    # new places
    moves = {}
    if arguments.move == "opposite":
        opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}
        for pin in chosen:
            if pin["edge"] in ("east", "west"):
                pin["new"] = (die[0] + die[2] - pin["x"], pin["y"])
            else:
                pin["new"] = (pin["x"], die[1] + die[3] - pin["y"])
            key = f"{pin['edge']} to {opposite[pin['edge']]}"
            moves[key] = moves.get(key, 0) + 1
    else:
        for edge in ("north", "east", "south", "west"):
            axis = "x" if edge in ("north", "south") else "y"
            row = sorted((pin for pin in chosen if pin["edge"] == edge), key=lambda pin: pin[axis])
            for pin, mirror in zip(row, reversed(row)):
                pin["new"] = (mirror["x"], pin["y"]) if axis == "x" else (pin["x"], mirror["y"])
            if row:
                moves[f"reversed on the {edge}"] = len(row)

    # Every placement of a pin shifts by the same offset, so that a pin of
    # several ports keeps its shape.
    pieces = []
    last = 0
    for pin in sorted(chosen, key=lambda pin: pin["span"]):
        dx, dy = pin["new"][0] - pin["x"], pin["new"][1] - pin["y"]
        start, end = pin["span"]

        def shift(match):
            return (f"{match.group(1)}{int(match.group(2)) + dx}{match.group(3)}"
                    f"{int(match.group(4)) + dy}{match.group(5)}")

        pieces += [text[last:start], PLACEMENT.sub(shift, text[start:end])]
        last = end
    pieces.append(text[last:])
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("".join(pieces))
    print(f"moved {len(chosen)} pins of '{arguments.pins}': "
          f"{', '.join(f'{count} {move}' for move, count in moves.items())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
