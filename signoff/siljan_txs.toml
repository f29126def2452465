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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

[power]
mode = "func"
