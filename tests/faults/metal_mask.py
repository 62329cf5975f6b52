#!/usr/bin/env python3
"""Copy of a patched GDS with one standard cell moved one site to the east.

Usage: metal_mask.py PATCHED_GDS OUT_GDS [--master NAME]
"""

import argparse

import klayout.db as db

SITE_UM = 0.48

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--master", default="sg13g2_nand2_1")
options = parser.parse_args()

layout = db.Layout()
layout.read(options.source)
top = layout.top_cells()[0]
master = layout.cell(options.master)
if master is None:
    raise SystemExit(f"metal mask fault: no cell {options.master} in {options.source}")
placements = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
if not placements:
    raise SystemExit(f"metal mask fault: {options.master} is not placed in {top.name}")
# The placement nearest the die's lower left corner
instance = min(placements, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
place = instance.trans.disp
instance.transform(db.Trans(round(SITE_UM / layout.dbu), 0))
layout.write(options.target)
print(f"{options.master} at ({place.x * layout.dbu:.2f}, {place.y * layout.dbu:.2f}) um moved {SITE_UM} um east")
