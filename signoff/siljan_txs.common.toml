# Siljan-TXS sign-off, shared by the base and the 850 and 900 MHz revisions

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# The scan chain ends are timed in func too, so that no endpoint is left unconstrained, at
# 40% of their chain's clock as in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and scan pins have no functional budget; they take the interfaces' driver and load.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# APB bridge: a four-phase request and acknowledge through two-flop synchronizers, with the
# request bank and the response held stable while the handshake is up.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge"]
modes = ["func"]
reason = "request and acknowledge of the APB bridge, each through a txs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_data", "u_apb.request_write"]
modes = ["func"]
reason = "request bank held from the launch until the request falls or an APB reset clears it, at least one pclk period later; the core reads it only while its synchronized request is high: in the cycle that it takes the request, which captures a context access's direction, field and data, and for a context access's direction again when it answers, an answer that the APB side never takes if the bank was cleared in the two cycles before"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
modes = ["func"]
reason = "response held while the acknowledge is high, loaded by the APB side only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first", "u_apb.u_core_reset_sync.first"]
modes = ["func"]
reason = "the core reset pin enters through txs_reset_sync, and the APB side sees the core's reset through a txs_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync.first"]
modes = ["func"]
reason = "the APB reset pin enters through txs_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# Supply enters through 16 um bumps on M9, 50 um apart for each rail, in rows at y = 25, 75
# and 125 um; VSS bumps sit 25 um east of VDD bumps. The feed points are the middles of the
# M9 straps under each bump, as flow/ir_drop.tcl writes them.
[power]
mode = "func"
sources.VDD = [
  ["M9", 17.000, 25.000],
  ["M9", 23.000, 25.000],
  ["M9", 29.000, 25.000],
  ["M9", 71.000, 25.000],
  ["M9", 77.000, 25.000],
  ["M9", 83.000, 25.000],
  ["M9", 119.000, 25.000],
  ["M9", 125.000, 25.000],
  ["M9", 131.000, 25.000],
  ["M9", 167.000, 25.000],
  ["M9", 173.000, 25.000],
  ["M9", 179.000, 25.000],
  ["M9", 17.000, 75.000],
  ["M9", 23.000, 75.000],
  ["M9", 29.000, 75.000],
  ["M9", 71.000, 75.000],
  ["M9", 77.000, 75.000],
  ["M9", 83.000, 75.000],
  ["M9", 119.000, 75.000],
  ["M9", 125.000, 75.000],
  ["M9", 131.000, 75.000],
  ["M9", 167.000, 75.000],
  ["M9", 173.000, 75.000],
  ["M9", 179.000, 75.000],
  ["M9", 17.000, 125.000],
  ["M9", 23.000, 125.000],
  ["M9", 29.000, 125.000],
  ["M9", 71.000, 125.000],
  ["M9", 77.000, 125.000],
  ["M9", 83.000, 125.000],
  ["M9", 119.000, 125.000],
  ["M9", 125.000, 125.000],
  ["M9", 131.000, 125.000],
  ["M9", 167.000, 125.000],
  ["M9", 173.000, 125.000],
  ["M9", 179.000, 125.000],
]
sources.VSS = [
  ["M9", 44.000, 25.000],
  ["M9", 50.000, 25.000],
  ["M9", 56.000, 25.000],
  ["M9", 92.000, 25.000],
  ["M9", 98.000, 25.000],
  ["M9", 104.000, 25.000],
  ["M9", 146.000, 25.000],
  ["M9", 152.000, 25.000],
  ["M9", 158.000, 25.000],
  ["M9", 194.000, 25.000],
  ["M9", 200.000, 25.000],
  ["M9", 206.000, 25.000],
  ["M9", 44.000, 75.000],
  ["M9", 50.000, 75.000],
  ["M9", 56.000, 75.000],
  ["M9", 92.000, 75.000],
  ["M9", 98.000, 75.000],
  ["M9", 104.000, 75.000],
  ["M9", 146.000, 75.000],
  ["M9", 152.000, 75.000],
  ["M9", 158.000, 75.000],
  ["M9", 194.000, 75.000],
  ["M9", 200.000, 75.000],
  ["M9", 206.000, 75.000],
  ["M9", 44.000, 125.000],
  ["M9", 50.000, 125.000],
  ["M9", 56.000, 125.000],
  ["M9", 92.000, 125.000],
  ["M9", 98.000, 125.000],
  ["M9", 104.000, 125.000],
  ["M9", 146.000, 125.000],
  ["M9", 152.000, 125.000],
  ["M9", 158.000, 125.000],
  ["M9", 194.000, 125.000],
  ["M9", 200.000, 125.000],
  ["M9", 206.000, 125.000],
]
