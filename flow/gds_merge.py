#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's cell and SRAM layouts merged in.

Usage: gds_merge.py DEF GDS
"""

import os
import sys

import klayout.db as db

MACROS = [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]

# Metal layers whose pin shapes must also stand as drawn metal
METAL_LAYERS = [8, 10, 30, 50, 67, 126, 134]
PIN_DATATYPE = 2
DRAWN_DATATYPE = 0


def main():
    def_path, gds_path = sys.argv[1:3]
    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    tech_folder = os.path.join(pdk, "libs.tech", "klayout", "tech")
    cells = os.path.join(pdk, "libs.ref", "sg13g2_stdcell")
    srams = os.path.join(pdk, "libs.ref", "sg13g2_sram")

    # The same LEF views as the layout, so that every via and pin finds its master
    lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    ]
    for macro in MACROS:
        platform_lef = os.path.join(platform, "lef", macro + ".lef")
        lef_files.append(platform_lef if os.path.exists(platform_lef) else os.path.join(srams, "lef", macro + ".lef"))

    technology = db.Technology()
    technology.load(os.path.join(tech_folder, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(tech_folder, "sg13g2.map")
    config.lef_files = lef_files
    config.read_lef_with_def = False
    # Cells and macros come from the kit's GDS, not from their LEF abstracts.
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")] + [
        os.path.join(srams, "gds", macro + ".gds") for macro in MACROS
    ]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds merge: {len(top)} top cells in {def_path}")
    top = top[0]

    # Masters of the DEF that came without a layout (the SRAMs' own subcells may be empty)
    empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
    if empty:
        sys.exit(f"gds merge: no layout for {', '.join(sorted(empty)[:10])}")

    # Pin shapes of the top cell must also stand as drawn metal, which the DRC
    # reads. The kit's map already draws them so, and only a pin that lacks its
    # drawn twin is copied.
    copied = 0
    for layer_number in METAL_LAYERS:
        pins = layout.find_layer(layer_number, PIN_DATATYPE)
        if pins is None:
            continue
        drawn = layout.layer(layer_number, DRAWN_DATATYPE)
        missing = db.Region(top.shapes(pins)) - db.Region(top.shapes(drawn))
        for polygon in missing.each():
            top.shapes(drawn).insert(polygon)
            copied += 1

    layout.write(gds_path)
    print(f"gds merge: {top.name}, {layout.cells()} cells, {copied} pin shapes without drawn metal copied")


if __name__ == "__main__":
    main()
