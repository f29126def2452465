# Siljan-TXS sign-off of the ECO routing trial on a copy of the routed base
include = ["signoff/siljan_txs.limits.toml", "signoff/siljan_txs.common.toml"]
design = "design.json"

[vars]
variant = "trial"

[files]
synth = "build/flow/synth/siljan_txs.v"
def = "build/eco_trial/trial/6_final.def"

# Only the frozen check runs on the trial. Its nets_rerouted figure is held to the trial's
# touched nets by scripts/rerouted_nets.py.
# Legalization shifts four of the resized cells by a site or a row.
[frozen]
start = "build/eco_trial/base/6_final.def"
keep = ["logic", "clock_tree", "pins", "outline", "placement"]
except = ["_070008_", "_080995_", "_091540_", "rebuffer5778"]
reason = "resized cells that the trial legalizes beside their old sites"
