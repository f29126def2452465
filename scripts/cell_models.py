#!/usr/bin/env python3
"""Writes the kit's cell models for simulation in every Vt flavor the netlists use."""

import glob
import os
import re
import sys

STDCELL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")

# The kit models the RVT cells only; LVT and SLVT cells behave alike and differ in name alone.
sources = sorted(glob.glob(os.path.join(STDCELL, "asap7sc7p5t_*_RVT_TT_*.v")))
if not sources:
    raise SystemExit(f"no cell models in {STDCELL}")
with open(sys.argv[1], "w") as out:
    for path in sources:
        with open(path) as file:
            text = file.read()
        out.write(text)
        modules = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.M | re.S)
        for flavor in ("L", "SL"):
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", modules))
