# Siljan-TXS sign-off, 850 MHz revision by timing ECO on the routed base
include = ["signoff/siljan_txs.limits.toml", "signoff/siljan_txs.common.toml"]

# The bench runs at the revision's period, from a copy of design.json that eco/design_850.patch
# gives the 1.1765 ns clock.
design = "build/eco850/design.json"

[vars]
variant = "eco850"

[files]
synth = "build/flow/synth/siljan_txs.v"
def = "build/eco850/final/6_final.def"
gds = "build/eco850/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1176.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The locked clk entry binds the period check, so the revision's clock is held by the goal
# below and by the design's target_ns, against which sign-off checks the shortest period.
[[goal]]
figure = "period_ns"
max = 1.1765

# The rounds start from make's copy of the routed base. A round may resize cells, swap Vt and
# add or move data-path buffers, so cells, wires and fill may differ. Round 1 moved no start
# cell, and an exception that matches nothing fails, so the placement holds without one.
[frozen]
start = "build/eco850/base/6_final.def"
keep = ["logic", "clock_tree", "pins", "outline", "placement"]
