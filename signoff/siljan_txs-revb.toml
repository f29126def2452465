# Siljan-TXS sign-off, revision B at 820 MHz: the link disable by functional ECO on the routed base
include = ["signoff/siljan_txs.limits.toml", "signoff/siljan_txs.common.toml"]
design = "design.json"

[vars]
variant = "revb"

# equiv compares the layout's netlist with revision B's own synthesis, rtl with its RTL.
[files]
synth = "build/revb_flow/synth/siljan_txs.v"
def = "build/revb/final/6_final.def"
gds = "build/revb/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1219.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The round starts from make's copy of the routed base built from the frozen RTL. Its logic
# changes by design; its new cells go on free sites, so no start cell moves.
[frozen]
start = "build/revb/base/6_final.def"
keep = ["clock_tree", "pins", "outline", "placement"]
