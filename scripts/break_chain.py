#!/usr/bin/env python3
"""Copies a netlist with one scan flop's scan input tied low, which breaks its chain."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()
scan_inputs = list(re.finditer(r"\.SI\(([^)]*)\)", text))
if len(scan_inputs) < 1000:
    raise SystemExit(f"{source}: only {len(scan_inputs)} scan inputs")
cut = scan_inputs[len(scan_inputs) // 2]
with open(target, "w") as file:
    file.write(text[:cut.start()] + ".SI(1'b0)" + text[cut.end():])
print(f"scan input tied low in place of {cut.group(1)}")
