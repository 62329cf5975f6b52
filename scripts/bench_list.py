#!/usr/bin/env python3
"""File list or run list of the top-level testbench, from design.json."""
import json
import os
import sys

design = json.load(open("design.json"))
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
macros = ["RM_IHPSG13_1P_core_behavioral_bm_bist"] + design["macros"]

if sys.argv[1:] == ["files"]:
    print("+define+FUNCTIONAL")
    for name in design["files"]:
        print(name)
    for macro in macros:
        print(os.path.join(kit, macro + ".v"))
    print("tb/models/sg13g2_slgcp_1.v")
    for name in design["bench"]["files"]:
        print(name)
elif sys.argv[1:] == ["runs"]:
    for plusargs in design["bench"]["plusargs"]:
        print(plusargs)
else:
    sys.exit("usage: bench_list.py files|runs")
