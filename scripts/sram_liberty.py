#!/usr/bin/env python3
# ===========================================================================
# sram_liberty.py : run-time SRAM view with a reachable pin transition limit
# ===========================================================================
"""Write a copy of the SRAM macro's Liberty view for the layout flow.

The kit's view limits the transition at the address and mask pins to
0.04 ns, which no standard cell meets, so that repair stops at the slow
corner. The copy raises that limit to the value below and changes nothing
else. Sign-off keeps the kit's view and lists these pins as macro pins.
"""

import argparse
import os
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
KIT_VIEW = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/lib" / f"{MACRO}_TT_1p8V_25C.lib"
LIMITED_BUSES = ("addr0", "wmask0", "addr1")

# The clock-net limit of the grade change, which keeps the edges at the
# macro nearer the range that its tables cover than the 0.8 ns data limit.
PIN_TRANSITION_NS = 0.4


def relax(text):
    changed = []

    def replace(match):
        changed.append(match.group(1))
        return match.group(0).replace(match.group(2), f"max_transition : {PIN_TRANSITION_NS};")

    pattern = r"\bbus\s*\(\s*(" + "|".join(LIMITED_BUSES) + r")\s*\)\s*\{[^{}]*?(max_transition\s*:\s*0\.04\s*;)"
    text = re.sub(pattern, replace, text)
    if sorted(changed) != sorted(LIMITED_BUSES):
        raise ValueError(f"expected a 0.04 ns limit on {', '.join(LIMITED_BUSES)}; found it on {', '.join(changed) or 'none'}")
    if re.search(r"max_transition\s*:\s*0\.04\s*;", text):
        raise ValueError("a 0.04 ns limit remains outside the address and mask buses")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", type=Path)
    parser.add_argument("--source", type=Path, default=KIT_VIEW)
    args = parser.parse_args()
    try:
        text = relax(args.source.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"sram_liberty.py: {error}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
