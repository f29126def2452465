{
  "top": "siljan_txs",
  "files": [
    "rtl/txs_pkg.sv",
    "rtl/txs_sync.sv",
    "rtl/txs_reset_sync.sv",
    "rtl/txs_clock_gate.sv",
    "rtl/txs_sram_256x64.sv",
    "rtl/txs_sram_256x32.sv",
    "rtl/txs_sram_256x128.sv",
    "rtl/txs_sched.sv",
    "rtl/txs_elig.sv",
    "rtl/txs_token_lane.sv",
    "rtl/txs_list_lane.sv",
    "rtl/txs_desc_bank.sv",
    "rtl/txs_grant.sv",
    "rtl/txs_enq.sv",
    "rtl/txs_ratectl.sv",
    "rtl/txs_credit.sv",
    "rtl/txs_apb.sv",
    "rtl/txs_regs.sv",
    "rtl/siljan_txs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.2195, "target_ns": 1.2195},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_siljan_txs",
    "files": ["model/txs_model.sv", "tb/tb_siljan_txs.sv"],
    "inc": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_link +seed=2",
      "+test=fairness +seed=3",
      "+test=alarm +seed=4",
      "+test=push +seed=5",
      "+test=refill +seed=6",
      "+test=credit +seed=7",
      "+test=core_reset +seed=8",
      "+test=apb_reset +seed=9",
      "+test=random_start +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=mixed +seed=11",
      "+test=ports +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/txs_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
