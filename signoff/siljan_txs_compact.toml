# Siljan-TXS sign-off, compact derivative at 820 MHz: revision B in the 27,000 um2 outline
include = ["signoff/siljan_txs_compact.limits.toml", "signoff/siljan_txs_compact.common.toml"]
design = "design.json"


[files]
synth = "build/compact/synth/siljan_txs.v"
def = "build/compact/results/asap7/siljan_txs/base/6_final.def"
gds = "build/compact/results/asap7/siljan_txs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1219.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
