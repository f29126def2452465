# Siljan-TXS sign-off, revision B at 900 MHz by timing ECO on revision B's routed layout
include = ["signoff/siljan_txs.limits.toml", "signoff/siljan_txs.common.toml"]

# The bench runs at the grade's period, from a copy of design.json that eco/design_900.patch
# gives the 1.1111 ns clock.
design = "build/revb-eco900/design.json"

[vars]
variant = "revb-eco900"

[files]
synth = "build/revb_flow/synth/siljan_txs.v"
def = "build/revb-eco900/final/6_final.def"
gds = "build/revb-eco900/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1111.1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The locked clk entry binds the period check, so the grade's clock is held by the goal below
# and by the design's target_ns, against which sign-off checks the shortest period.
[[goal]]
figure = "period_ns"
max = 1.1111

# The rounds start from make's copy of revision B's routed layout, and may only swap Vt, size
# cells and add or move data-path buffers.
[frozen]
start = "build/revb-eco900/base/6_final.def"
keep = ["logic", "clock_tree", "pins", "outline", "placement"]
