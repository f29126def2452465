# Siljan-TXS sign-off, 900 MHz revision by timing ECO on the routed base
include = ["signoff/siljan_txs.limits.toml", "signoff/siljan_txs.common.toml"]

# The bench runs at the revision's period, from a copy of design.json that eco/design_900.patch
# gives the 1.1111 ns clock.
design = "build/eco900/design.json"

[vars]
variant = "eco900"

[files]
synth = "build/flow/synth/siljan_txs.v"
def = "build/eco900/final/6_final.def"
gds = "build/eco900/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1111.1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The locked clk entry binds the period check, so the revision's clock is held by the goal
# below and by the design's target_ns, against which sign-off checks the shortest period.
[[goal]]
figure = "period_ns"
max = 1.1111

# The rounds start from make's copy of the routed base. A round may resize cells, swap Vt and
# add or move data-path buffers. Round 1 only swapped Vt, which keeps every cell where it stood
# and every wire as it was, and an exception that matches nothing fails, so the placement
# holds without one.
[frozen]
start = "build/eco900/base/6_final.def"
keep = ["logic", "clock_tree", "pins", "outline", "placement"]
