#!/usr/bin/env python3
"""Standard cells that an ECO added, removed, resized or moved, against the share allowed."""

import argparse

from layout_data import Design, Masters

parser = argparse.ArgumentParser()
parser.add_argument("start_def", help="routed database that the first round started from")
parser.add_argument("final_def", help="routed database of the last round")
parser.add_argument("--max", type=float, default=3.0, help="highest share of touched cells in percent")
parser.add_argument("--list", action="store_true", help="name every touched cell")
args = parser.parse_args()

masters = Masters()


def standard_cells(path):
    cells = {}
    for name, master, status, x, y, orient in Design(path).components:
        if masters.is_sram(master) or masters.is_filler(master) or masters.is_tap(master):
            continue
        if master not in masters.size:
            raise SystemExit(f"FAIL: {path}: {name} is a {master}, no cell of the kit")
        if status == "UNPLACED":
            raise SystemExit(f"FAIL: {path}: {name} is not placed")
        cells[name] = (master, x, y, orient)
    if not cells:
        raise SystemExit(f"FAIL: {path}: no standard cells")
    return cells


start = standard_cells(args.start_def)
final = standard_cells(args.final_def)

added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
kept = set(start) & set(final)
resized = sorted(name for name in kept if start[name][0] != final[name][0])
moved = sorted(name for name in kept if start[name][1:] != final[name][1:])
touched = set(added) | set(removed) | set(resized) | set(moved)

share = 100.0 * len(touched) / len(start)
print(f"{len(touched)} of {len(start)} standard cells touched ({share:.2f}%): {len(added)} added, "
      f"{len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
if args.list:
    for name in added:
        print(f"added {name} {final[name][0]}")
    for name in removed:
        print(f"removed {name} {start[name][0]}")
    for name in resized:
        print(f"resized {name} {start[name][0]} {final[name][0]}")
    for name in moved:
        print(f"moved {name} {final[name][0]}")
if share > args.max:
    raise SystemExit(f"FAIL: {share:.2f}% of the standard cells touched, over {args.max}%")
