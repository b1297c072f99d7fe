#!/usr/bin/env python3
# ==============================================================================
# 10_gds.py  Final GDS streamed from the routed DEF
# ==============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from readers import ReadError, Settings  # noqa: E402

# metal layers whose pin shapes also go on the drawing datatype
PIN_LAYERS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
PIN_DATATYPE = 16
# nwell, diff and tap, poly, li1
DEVICE_LAYERS = {64, 65, 66, 67}
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="Stream the routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        settings = Settings(arguments.settings)
        tech_path = settings.text("klayout_tech")
        lef_files = [settings.text("tech_lef"), settings.text("cell_lef"), settings.text("sram_antenna_lef")]
        gds_files = [settings.text("cell_gds"), settings.text("sram_gds")]
    except ReadError as error:
        print(f"ERROR: {error}")
        return 2
    for path in [tech_path, arguments.def_path, *lef_files, *gds_files]:
        if not Path(path).is_file():
            print(f"ERROR: {path}: no such file")
            return 2

    # ---- Read --------------------------------------------------------------

    # The technology's LEF list counts from the DEF's folder, and a DEF read
    # from elsewhere loses its vias with a warning only, so every LEF is
    # named here by its full path and none is looked up beside the DEF.
    technology = db.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(Path(path).resolve()) for path in lef_files]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [str(Path(path).resolve()) for path in gds_files]
    # The SRAM's LEF names no FOREIGN cell, so every macro is taken from the
    # layouts, never from its LEF view.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_path, options)
    top = layout.top_cell()

    # ---- Cells -------------------------------------------------------------

    # Every placed master must come with its own layout, not the LEF view,
    # which has no well, diffusion, poly or li1 shapes.
    device_layers = [index for index in layout.layer_indexes()
                     if layout.get_info(index).layer in DEVICE_LAYERS]
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        if not any(not cell.bbox(layer).empty() for layer in device_layers):
            empty.append(cell.name)
    if empty:
        print(f"ERROR: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
        return 1

    # ---- Pins --------------------------------------------------------------

    # The top's pin shapes are written on the pin datatype alone, so they are
    # copied to the drawing datatype, where the checks and a parent see metal.
    copied = 0
    for number in PIN_LAYERS:
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(target).insert(shapes)

    layout.write(arguments.out)
    print(f"wrote {arguments.out}: top cell {top.name}, {top.child_instances()} instances, "
          f"{copied} pin shapes copied to datatype {DRAWING_DATATYPE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
