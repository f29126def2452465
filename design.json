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
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
