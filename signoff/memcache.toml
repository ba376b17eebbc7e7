# ==============================================================================
#  memcache.toml    sign-off configuration of the memory-cache slice
# ==============================================================================

include = "signoff/memcache.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
#  Files
# ------------------------------------------------------------------------------
# The early check reads the placed design, the whole run the routed one.
[vars]
placed_def = "build/memcache/3_3_place.def"

[files]
synth = "build/memcache/1_synth.v"
def   = "build/memcache/5_2_route.def"
gds   = "build/memcache/6_final.gds"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/memcache.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/memcache.shift.sdc"]

# ------------------------------------------------------------------------------
#  Port budgets beyond the specification's
# ------------------------------------------------------------------------------
# Scan ports have half a cycle of the core clock outside the block in either
# mode, and in shift mode the other ports keep their functional budgets.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.60975]
output_ns = [0.0, 0.60975]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["req_*", "rsp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["coh_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["ext_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
# The project's own model, so that the bench, gate simulation and the
# project's simulator runs read one model of each macro.
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# The kit ships no model of this macro.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after the floorplan"

# ------------------------------------------------------------------------------
#  Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words, and the interface ignores the byte bits of apb_addr"

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each raw reset reaches only two-stage reset_sync chains, and presetn also a sync_2ff into clk for the epoch rule"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.bridge_req*", "u_registers.bridge_ack*", "u_registers.core_busy*"]
reason = "four-phase APB handshake: request into clk, acknowledgment and busy into pclk, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.bridge_addr*", "u_apb_bridge.bridge_write*", "u_apb_bridge.bridge_wdata*",
          "u_registers.bridge_rdata*", "u_registers.bridge_err*"]
reason = "held while the synchronised request or acknowledgment is high"

[[crossing]]
scheme = "static"
from   = ["segment"]
reason = "tied at the cluster and never changes while the clocks run"

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------
# One feed point a bump, on the M9 straps, for bumps of each rail 43.2 um
# apart across and 48 um up the block. The points hold while the core keeps
# its origin, mesh offset and pitch and stays at least 420 x 270 um.
[power]
sources.VDD = [
    ["M9", 18.36, 28.0], ["M9", 61.56, 28.0], ["M9", 104.76, 28.0], ["M9", 147.96, 28.0], ["M9", 191.16, 28.0], ["M9", 234.36, 28.0], ["M9", 277.56, 28.0], ["M9", 320.76, 28.0], ["M9", 363.96, 28.0], ["M9", 407.16, 28.0],
    ["M9", 18.36, 76.0], ["M9", 61.56, 76.0], ["M9", 104.76, 76.0], ["M9", 147.96, 76.0], ["M9", 191.16, 76.0], ["M9", 234.36, 76.0], ["M9", 277.56, 76.0], ["M9", 320.76, 76.0], ["M9", 363.96, 76.0], ["M9", 407.16, 76.0],
    ["M9", 18.36, 124.0], ["M9", 61.56, 124.0], ["M9", 104.76, 124.0], ["M9", 147.96, 124.0], ["M9", 191.16, 124.0], ["M9", 234.36, 124.0], ["M9", 277.56, 124.0], ["M9", 320.76, 124.0], ["M9", 363.96, 124.0], ["M9", 407.16, 124.0],
    ["M9", 18.36, 172.0], ["M9", 61.56, 172.0], ["M9", 104.76, 172.0], ["M9", 147.96, 172.0], ["M9", 191.16, 172.0], ["M9", 234.36, 172.0], ["M9", 277.56, 172.0], ["M9", 320.76, 172.0], ["M9", 363.96, 172.0], ["M9", 407.16, 172.0],
    ["M9", 18.36, 220.0], ["M9", 61.56, 220.0], ["M9", 104.76, 220.0], ["M9", 147.96, 220.0], ["M9", 191.16, 220.0], ["M9", 234.36, 220.0], ["M9", 277.56, 220.0], ["M9", 320.76, 220.0], ["M9", 363.96, 220.0], ["M9", 407.16, 220.0],
    ["M9", 18.36, 268.0], ["M9", 61.56, 268.0], ["M9", 104.76, 268.0], ["M9", 147.96, 268.0], ["M9", 191.16, 268.0], ["M9", 234.36, 268.0], ["M9", 277.56, 268.0], ["M9", 320.76, 268.0], ["M9", 363.96, 268.0], ["M9", 407.16, 268.0],
]
sources.VSS = [
    ["M9", 29.16, 28.0], ["M9", 72.36, 28.0], ["M9", 115.56, 28.0], ["M9", 158.76, 28.0], ["M9", 201.96, 28.0], ["M9", 245.16, 28.0], ["M9", 288.36, 28.0], ["M9", 331.56, 28.0], ["M9", 374.76, 28.0], ["M9", 417.96, 28.0],
    ["M9", 29.16, 76.0], ["M9", 72.36, 76.0], ["M9", 115.56, 76.0], ["M9", 158.76, 76.0], ["M9", 201.96, 76.0], ["M9", 245.16, 76.0], ["M9", 288.36, 76.0], ["M9", 331.56, 76.0], ["M9", 374.76, 76.0], ["M9", 417.96, 76.0],
    ["M9", 29.16, 124.0], ["M9", 72.36, 124.0], ["M9", 115.56, 124.0], ["M9", 158.76, 124.0], ["M9", 201.96, 124.0], ["M9", 245.16, 124.0], ["M9", 288.36, 124.0], ["M9", 331.56, 124.0], ["M9", 374.76, 124.0], ["M9", 417.96, 124.0],
    ["M9", 29.16, 172.0], ["M9", 72.36, 172.0], ["M9", 115.56, 172.0], ["M9", 158.76, 172.0], ["M9", 201.96, 172.0], ["M9", 245.16, 172.0], ["M9", 288.36, 172.0], ["M9", 331.56, 172.0], ["M9", 374.76, 172.0], ["M9", 417.96, 172.0],
    ["M9", 29.16, 220.0], ["M9", 72.36, 220.0], ["M9", 115.56, 220.0], ["M9", 158.76, 220.0], ["M9", 201.96, 220.0], ["M9", 245.16, 220.0], ["M9", 288.36, 220.0], ["M9", 331.56, 220.0], ["M9", 374.76, 220.0], ["M9", 417.96, 220.0],
    ["M9", 29.16, 268.0], ["M9", 72.36, 268.0], ["M9", 115.56, 268.0], ["M9", 158.76, 268.0], ["M9", 201.96, 268.0], ["M9", 245.16, 268.0], ["M9", 288.36, 268.0], ["M9", 331.56, 268.0], ["M9", 374.76, 268.0], ["M9", 417.96, 268.0],
]
