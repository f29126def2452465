# Siljan-TXS sign-off, base variant (820 MHz)
include = "signoff/siljan_txs.limits.toml"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/synth/siljan_txs.v"
def = "build/flow/results/asap7/siljan_txs/base/6_final.def"
gds = "build/flow/results/asap7/siljan_txs/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Clocks, resets and scan pins have no functional budget; they take the interfaces' driver and load.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# Supply enters through 16 um bumps on M9, 50 um apart for each rail, in rows at y = 25, 75
# and 125 um; VSS bumps sit 25 um east of VDD bumps. The feed points are the middles of the
# M9 straps under each bump, as flow/ir_drop.tcl writes them.
[power]
mode = "func"
sources.VDD = [
  ["M9", 22.000, 25.000],
  ["M9", 30.000, 25.000],
  ["M9", 70.000, 25.000],
  ["M9", 78.000, 25.000],
  ["M9", 118.000, 25.000],
  ["M9", 126.000, 25.000],
  ["M9", 174.000, 25.000],
  ["M9", 182.000, 25.000],
  ["M9", 22.000, 75.000],
  ["M9", 30.000, 75.000],
  ["M9", 70.000, 75.000],
  ["M9", 78.000, 75.000],
  ["M9", 118.000, 75.000],
  ["M9", 126.000, 75.000],
  ["M9", 174.000, 75.000],
  ["M9", 182.000, 75.000],
  ["M9", 22.000, 125.000],
  ["M9", 30.000, 125.000],
  ["M9", 70.000, 125.000],
  ["M9", 78.000, 125.000],
  ["M9", 118.000, 125.000],
  ["M9", 126.000, 125.000],
  ["M9", 174.000, 125.000],
  ["M9", 182.000, 125.000],
]
sources.VSS = [
  ["M9", 42.000, 25.000],
  ["M9", 50.000, 25.000],
  ["M9", 58.000, 25.000],
  ["M9", 98.000, 25.000],
  ["M9", 106.000, 25.000],
  ["M9", 146.000, 25.000],
  ["M9", 154.000, 25.000],
  ["M9", 194.000, 25.000],
  ["M9", 202.000, 25.000],
  ["M9", 42.000, 75.000],
  ["M9", 50.000, 75.000],
  ["M9", 58.000, 75.000],
  ["M9", 98.000, 75.000],
  ["M9", 106.000, 75.000],
  ["M9", 146.000, 75.000],
  ["M9", 154.000, 75.000],
  ["M9", 194.000, 75.000],
  ["M9", 202.000, 75.000],
  ["M9", 42.000, 125.000],
  ["M9", 50.000, 125.000],
  ["M9", 58.000, 125.000],
  ["M9", 98.000, 125.000],
  ["M9", 106.000, 125.000],
  ["M9", 146.000, 125.000],
  ["M9", 154.000, 125.000],
  ["M9", 194.000, 125.000],
  ["M9", 202.000, 125.000],
]
