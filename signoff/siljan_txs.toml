# Siljan-TXS sign-off, base variant (820 MHz)
include = ["signoff/siljan_txs.limits.toml", "signoff/siljan_txs.common.toml"]
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/synth/siljan_txs.v"
def = "build/flow/results/asap7/siljan_txs/base/6_final.def"
gds = "build/flow/results/asap7/siljan_txs/base/6_final.gds"

# The flow repairs at the 850 MHz period through CLK_PERIOD_PS; sign-off reads the base's.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1219.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
