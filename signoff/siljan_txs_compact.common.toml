# Siljan-TXS compact derivative sign-off, shared by its 820 and 850 MHz configurations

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

# Supply enters through the derivative's own bump array: 16 um bumps 50 um apart for each rail,
# three rows and eight alternating VDD and VSS columns centred on the die. The feed points are
# the M9 straps under each bump, as flow/compact/ir_drop.tcl writes them.
[power]
mode = "func"
sources.VDD = [
  ["M9", 11.000, 14.800],
  ["M9", 11.000, 64.800],
  ["M9", 11.000, 114.800],
  ["M9", 17.000, 14.800],
  ["M9", 17.000, 64.800],
  ["M9", 17.000, 114.800],
  ["M9", 23.000, 14.800],
  ["M9", 23.000, 64.800],
  ["M9", 23.000, 114.800],
  ["M9", 59.000, 14.800],
  ["M9", 59.000, 64.800],
  ["M9", 59.000, 114.800],
  ["M9", 65.000, 14.800],
  ["M9", 65.000, 64.800],
  ["M9", 65.000, 114.800],
  ["M9", 71.000, 14.800],
  ["M9", 71.000, 64.800],
  ["M9", 71.000, 114.800],
  ["M9", 113.000, 14.800],
  ["M9", 113.000, 64.800],
  ["M9", 113.000, 114.800],
  ["M9", 119.000, 14.800],
  ["M9", 119.000, 64.800],
  ["M9", 119.000, 114.800],
  ["M9", 161.000, 14.800],
  ["M9", 161.000, 64.800],
  ["M9", 161.000, 114.800],
  ["M9", 167.000, 14.800],
  ["M9", 167.000, 64.800],
  ["M9", 167.000, 114.800],
  ["M9", 173.000, 14.800],
  ["M9", 173.000, 64.800],
  ["M9", 173.000, 114.800],
]
sources.VSS = [
  ["M9", 38.000, 14.800],
  ["M9", 38.000, 64.800],
  ["M9", 38.000, 114.800],
  ["M9", 44.000, 14.800],
  ["M9", 44.000, 64.800],
  ["M9", 44.000, 114.800],
  ["M9", 86.000, 14.800],
  ["M9", 86.000, 64.800],
  ["M9", 86.000, 114.800],
  ["M9", 92.000, 14.800],
  ["M9", 92.000, 64.800],
  ["M9", 92.000, 114.800],
  ["M9", 98.000, 14.800],
  ["M9", 98.000, 64.800],
  ["M9", 98.000, 114.800],
  ["M9", 134.000, 14.800],
  ["M9", 134.000, 64.800],
  ["M9", 134.000, 114.800],
  ["M9", 140.000, 14.800],
  ["M9", 140.000, 64.800],
  ["M9", 140.000, 114.800],
  ["M9", 146.000, 14.800],
  ["M9", 146.000, 64.800],
  ["M9", 146.000, 114.800],
  ["M9", 188.000, 14.800],
  ["M9", 188.000, 64.800],
  ["M9", 188.000, 114.800],
  ["M9", 194.000, 14.800],
  ["M9", 194.000, 64.800],
  ["M9", 194.000, 114.800],
]
