# Siljan-TXS sign-off of the ECO routing trial on a copy of the routed base
include = ["signoff/siljan_txs.limits.toml", "signoff/siljan_txs.common.toml"]
design = "design.json"

[vars]
variant = "trial"

[files]
synth = "build/flow/synth/siljan_txs.v"
def = "build/eco_trial/trial/6_final.def"

# The figure counts every net whose wires differ from the base's, touched nets included. The
# trial routes 46 touched nets, so any other net rewired would show above that.
[[goal]]
figure = "nets_rerouted"
max = 46

# Legalization shifts four of the resized cells by a site or a row.
[frozen]
start = "build/eco_trial/base/6_final.def"
keep = ["logic", "clock_tree", "pins", "outline", "placement"]
except = ["_070008_", "_080995_", "_091540_", "rebuffer5778"]
reason = "resized cells that the trial legalizes beside their old sites"
