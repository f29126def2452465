# Siljan-TXS sign-off, compact derivative at 850 MHz: the same routed layout in the faster bin
include = ["signoff/siljan_txs_compact.limits.toml", "signoff/siljan_txs_compact.common.toml"]

# The bench runs at the grade's period, from a copy of design.json that eco/design_850.patch
# gives the 1.1765 ns clock.
design = "build/compact/design_850.json"


[files]
synth = "build/compact/synth/siljan_txs.v"
def = "build/compact/results/asap7/siljan_txs/base/6_final.def"
gds = "build/compact/results/asap7/siljan_txs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1176.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The locked clk entry binds the period check, so the grade's clock is held by the goal below
# and by the design's target_ns, against which sign-off checks the shortest period.
[[goal]]
figure = "period_ns"
max = 1.1765
