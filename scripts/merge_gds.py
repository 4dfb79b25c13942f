#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's cell layouts. Usage: merge_gds.py LAYOUT.def OUT.gds"""

import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
VT_FLAVORS = ["R", "L", "SL"]
# The revision's SRAM masters, from the make rules
MACROS = os.environ.get("MACRO_MASTERS", "fakeram_256x64 fakeregfile_64x64 fakeram7_128x64").split()
LEFS = ([f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"]
        + [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VT_FLAVORS]
        + [f"{PLATFORM}/lef/{macro}.lef" for macro in MACROS])
CELL_LAYOUTS = [f"{PLATFORM}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in VT_FLAVORS]


def main():
    source, target = sys.argv[1:3]

    # The reader takes the layer map and options of the platform's technology file. Its LEF list is
    # replaced by full paths, because the file's own paths count from the DEF's folder and a missed LEF
    # drops the vias with only a warning.
    technology = db.Technology()
    technology.load(f"{PLATFORM}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = LEFS
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(source, options)
    top = layout.top_cell()
    print(f"{source}: top cell {top.name}, {len(list(top.each_inst()))} instances")

    # Cells from the kit's layouts fill the cells that the DEF places
    for path in CELL_LAYOUTS:
        layout.read(path)

    # The SRAMs have an abstract only. They stay empty cells, which sign-off takes as black boxes.
    missing = []
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            if cell.name in MACROS:
                cell.ghost_cell = False
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    # Library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # No time stamps, so that the same layout gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    used = len(list(top.each_child_cell()))
    print(f"{target}: {used} cells under {top.name}, {os.path.getsize(target)} bytes")


if __name__ == "__main__":
    main()
