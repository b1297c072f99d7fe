#!/usr/bin/env python3
# ===========================================================================
# sram_lef.py : run-time SRAM LEF with antenna gate areas
# ===========================================================================
"""Write a copy of the SRAM macro's LEF with a gate area on each input pin.

The kit's LEF states no antenna values, so the antenna check and repair
would pass wires into the macro that break the rule in the GDS. The copy adds
the gate area below to every input pin and changes nothing else. The layout
flow and sign-off both read the copy.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from readers import ReadError, Settings  # noqa: E402


def add_gate_areas(text, gate_area):
    lines = []
    inputs = 0
    for line in text.splitlines():
        lines.append(line)
        match = re.match(r"^(\s*)DIRECTION\s+INPUT\s*;", line)
        if match:
            lines.append(f"{match.group(1)}ANTENNAGATEAREA {gate_area} ;")
            inputs += 1
    if "ANTENNAGATEAREA" in text:
        raise ValueError("the source LEF already has antenna gate areas")
    if inputs == 0:
        raise ValueError("the source LEF has no input pin")
    return "\n".join(lines) + "\n", inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", type=Path)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    try:
        settings = Settings(args.settings)
        gate_area = settings.number("sram_antenna_gate_area")
        text, inputs = add_gate_areas(Path(settings.text("sram_lef")).read_text(), gate_area)
    except (OSError, ValueError, ReadError) as error:
        sys.exit(f"sram_lef.py: {error}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"sram_lef.py: {gate_area} um2 of gate area on {inputs} input pins in {args.output}")


if __name__ == "__main__":
    main()
