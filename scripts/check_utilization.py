#!/usr/bin/env python3
"""Utilization of the placed core: cells, taps and SRAMs over the core area, fill left out."""

import argparse

from layout_data import Design, Masters

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--max", type=float, default=65.0, help="highest utilization in percent")
args = parser.parse_args()

masters = Masters()
design = Design(args.def_file)
core = design.core_box(masters)
core_area = (core[2] - core[0]) * (core[3] - core[1])
cells = sram = 0.0
for name, master, status, *_ in design.components:
    if status == "UNPLACED":
        raise SystemExit(f"FAIL: {name} is not placed")
    if masters.is_filler(master):
        continue
    if masters.is_sram(master):
        sram += masters.area(master)
    else:
        cells += masters.area(master)
utilization = 100.0 * (cells + sram) / core_area
print(f"cells {cells:.0f} um2, SRAMs {sram:.0f} um2, core {core_area:.0f} um2, utilization {utilization:.1f}%")
if utilization > args.max:
    raise SystemExit(f"FAIL: utilization {utilization:.1f}% is over {args.max}%")
