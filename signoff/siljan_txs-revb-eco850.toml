# Siljan-TXS sign-off, revision B at 850 MHz by timing ECO on revision B's routed layout
include = ["signoff/siljan_txs.limits.toml", "signoff/siljan_txs.common.toml"]

# The bench runs at the grade's period, from a copy of design.json that eco/design_850.patch
# gives the 1.1765 ns clock.
design = "build/revb-eco850/design.json"

[vars]
variant = "revb-eco850"

[files]
synth = "build/revb_flow/synth/siljan_txs.v"
def = "build/revb-eco850/final/6_final.def"
gds = "build/revb-eco850/final/6_final.gds"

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

# The rounds start from make's copy of revision B's routed layout, and may only swap Vt, size
# cells and add or move data-path buffers.
[frozen]
start = "build/revb-eco850/base/6_final.def"
keep = ["logic", "clock_tree", "pins", "outline", "placement"]
