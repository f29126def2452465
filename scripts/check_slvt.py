#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells, taps and fill left out."""

import argparse

from layout_data import Design, Masters

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--max", type=float, default=25.0, help="highest SLVT share in percent")
args = parser.parse_args()

masters = Masters()
design = Design(args.def_file)
flavors = {}
for _, master, *_ in design.components:
    if masters.is_sram(master) or masters.is_filler(master) or masters.is_tap(master):
        continue
    if master not in masters.size:
        raise SystemExit(f"FAIL: {master} is no cell of the kit")
    flavor = master.rsplit("_", 1)[-1]
    flavors[flavor] = flavors.get(flavor, 0) + 1
total = sum(flavors.values())
if not total:
    raise SystemExit("FAIL: no standard cells")
share = 100.0 * flavors.get("SL", 0) / total
print(" ".join(f"{flavor} {count}" for flavor, count in sorted(flavors.items())) + f", SLVT {share:.1f}%")
if share > args.max:
    raise SystemExit(f"FAIL: SLVT share {share:.1f}% is over {args.max}%")
