# ==============================================================================
#  memcache_eco.toml    sign-off configuration of the 850 MHz ECO
# ==============================================================================

include = "signoff/memcache.limits.toml"
design  = "design.json"

# The timing audit of one mode ran past its 60 minutes at the default
# patience on run I2, with 1,330 ports timed one at a time.
patience = 9

# ------------------------------------------------------------------------------
#  Files
# ------------------------------------------------------------------------------
# The ECO changes no function, so the base's synthesized netlist stays the
# reference of the equivalence check.
[vars]
base_build = "build/memcache"
eco_build  = "build/memcache_eco"

[files]
synth = "$base_build/1_synth.v"
def   = "$eco_build/8_2_eco.def"
gds   = "$eco_build/9_final.gds"

# ------------------------------------------------------------------------------
#  Clock target and frozen design
# ------------------------------------------------------------------------------
# The core clock is raised from 820 to 850 MHz on the routed base.
[[goal]]
figure = "period_ns"
max    = 1.1765

# Netlist, outline, pins, macros, power grid and clock trees are frozen at the
# base. Standard cells may be resized, swapped to another Vt, buffered and
# moved, so neither the netlist nor the placement is kept whole. The ECO's own
# check holds the macros to their places and counts the changed cells. M8 and
# M9 and the vias from M7 up carry the power mesh alone; the grid's rails and
# straps below share their layers with signal wires.
[frozen]
start  = "$base_build/5_2_route.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "timing ECO from 820 to 850 MHz: resize, Vt swap, buffers and moved standard cells only"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------
# The shift mode runs both clocks at 10 ns, as in the base.
[[mode]]
name = "func"
sdc  = ["constraints/memcache_eco.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/memcache.shift.sdc"]

# ------------------------------------------------------------------------------
#  Port budgets beyond the specification's
# ------------------------------------------------------------------------------
# Scan ports keep the base's budget of half an 820 MHz cycle outside the block
# in the functional mode, and half the shift cycle in shift mode, where the
# other ports keep their functional budgets.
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
#  Committed views
# ------------------------------------------------------------------------------
# The text views in views/eco/ must equal those that make eco-views has just
# built.
[[rebuilt]]
committed = "views/eco/memcache.lef"
built     = "$eco_build/views/memcache.lef"

[[rebuilt]]
committed = "views/eco/memcache_*.lib"
built     = "$eco_build/views/memcache_*.lib"

[[rebuilt]]
committed = "views/eco/memcache.func.sdc"
built     = "$eco_build/views/memcache.func.sdc"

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
from   = ["u_apb_bridge.bridge_addr*", "u_apb_bridge.bridge_write*", "u_apb_bridge.bridge_wdata*"]
reason = "written only when the request rises and held until the synchronised acknowledgment falls"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.bridge_rdata*", "u_registers.bridge_err*"]
reason = "written once per request before the acknowledgment rises and held, across a core reset too, until the synchronised request falls"

[[crossing]]
scheme = "static"
from   = ["segment"]
reason = "tied at the cluster and never changes while the clocks run"

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------
# Bumps of each rail stand 43.2 um apart across the block and 44 um up it,
# the two rails' columns 10.8 um apart, from 7.56 um off the west edge. Each
# bump is given as three points 6 um apart on the M9 strap under its 16 um
# pad. The points hold while the core keeps its origin, mesh offset and pitch.
[power]
# The workload runs the core clock at the ECO's period, as the power check
# times it at the functional mode's clock.
workload = "test=workload,order=all,seed=1 +period_ns=1.1765"
sources.VDD = [
    ["M9", 18.36, 16.0], ["M9", 18.36, 22.0], ["M9", 18.36, 28.0], ["M9", 61.56, 16.0], ["M9", 61.56, 22.0], ["M9", 61.56, 28.0],
    ["M9", 104.76, 16.0], ["M9", 104.76, 22.0], ["M9", 104.76, 28.0], ["M9", 147.96, 16.0], ["M9", 147.96, 22.0], ["M9", 147.96, 28.0],
    ["M9", 191.16, 16.0], ["M9", 191.16, 22.0], ["M9", 191.16, 28.0], ["M9", 234.36, 16.0], ["M9", 234.36, 22.0], ["M9", 234.36, 28.0],
    ["M9", 277.56, 16.0], ["M9", 277.56, 22.0], ["M9", 277.56, 28.0], ["M9", 320.76, 16.0], ["M9", 320.76, 22.0], ["M9", 320.76, 28.0],
    ["M9", 363.96, 16.0], ["M9", 363.96, 22.0], ["M9", 363.96, 28.0], ["M9", 407.16, 16.0], ["M9", 407.16, 22.0], ["M9", 407.16, 28.0],
    ["M9", 18.36, 60.0], ["M9", 18.36, 66.0], ["M9", 18.36, 72.0], ["M9", 61.56, 60.0], ["M9", 61.56, 66.0], ["M9", 61.56, 72.0],
    ["M9", 104.76, 60.0], ["M9", 104.76, 66.0], ["M9", 104.76, 72.0], ["M9", 147.96, 60.0], ["M9", 147.96, 66.0], ["M9", 147.96, 72.0],
    ["M9", 191.16, 60.0], ["M9", 191.16, 66.0], ["M9", 191.16, 72.0], ["M9", 234.36, 60.0], ["M9", 234.36, 66.0], ["M9", 234.36, 72.0],
    ["M9", 277.56, 60.0], ["M9", 277.56, 66.0], ["M9", 277.56, 72.0], ["M9", 320.76, 60.0], ["M9", 320.76, 66.0], ["M9", 320.76, 72.0],
    ["M9", 363.96, 60.0], ["M9", 363.96, 66.0], ["M9", 363.96, 72.0], ["M9", 407.16, 60.0], ["M9", 407.16, 66.0], ["M9", 407.16, 72.0],
    ["M9", 18.36, 104.0], ["M9", 18.36, 110.0], ["M9", 18.36, 116.0], ["M9", 61.56, 104.0], ["M9", 61.56, 110.0], ["M9", 61.56, 116.0],
    ["M9", 104.76, 104.0], ["M9", 104.76, 110.0], ["M9", 104.76, 116.0], ["M9", 147.96, 104.0], ["M9", 147.96, 110.0], ["M9", 147.96, 116.0],
    ["M9", 191.16, 104.0], ["M9", 191.16, 110.0], ["M9", 191.16, 116.0], ["M9", 234.36, 104.0], ["M9", 234.36, 110.0], ["M9", 234.36, 116.0],
    ["M9", 277.56, 104.0], ["M9", 277.56, 110.0], ["M9", 277.56, 116.0], ["M9", 320.76, 104.0], ["M9", 320.76, 110.0], ["M9", 320.76, 116.0],
    ["M9", 363.96, 104.0], ["M9", 363.96, 110.0], ["M9", 363.96, 116.0], ["M9", 407.16, 104.0], ["M9", 407.16, 110.0], ["M9", 407.16, 116.0],
    ["M9", 18.36, 148.0], ["M9", 18.36, 154.0], ["M9", 18.36, 160.0], ["M9", 61.56, 148.0], ["M9", 61.56, 154.0], ["M9", 61.56, 160.0],
    ["M9", 104.76, 148.0], ["M9", 104.76, 154.0], ["M9", 104.76, 160.0], ["M9", 147.96, 148.0], ["M9", 147.96, 154.0], ["M9", 147.96, 160.0],
    ["M9", 191.16, 148.0], ["M9", 191.16, 154.0], ["M9", 191.16, 160.0], ["M9", 234.36, 148.0], ["M9", 234.36, 154.0], ["M9", 234.36, 160.0],
    ["M9", 277.56, 148.0], ["M9", 277.56, 154.0], ["M9", 277.56, 160.0], ["M9", 320.76, 148.0], ["M9", 320.76, 154.0], ["M9", 320.76, 160.0],
    ["M9", 363.96, 148.0], ["M9", 363.96, 154.0], ["M9", 363.96, 160.0], ["M9", 407.16, 148.0], ["M9", 407.16, 154.0], ["M9", 407.16, 160.0],
    ["M9", 18.36, 192.0], ["M9", 18.36, 198.0], ["M9", 18.36, 204.0], ["M9", 61.56, 192.0], ["M9", 61.56, 198.0], ["M9", 61.56, 204.0],
    ["M9", 104.76, 192.0], ["M9", 104.76, 198.0], ["M9", 104.76, 204.0], ["M9", 147.96, 192.0], ["M9", 147.96, 198.0], ["M9", 147.96, 204.0],
    ["M9", 191.16, 192.0], ["M9", 191.16, 198.0], ["M9", 191.16, 204.0], ["M9", 234.36, 192.0], ["M9", 234.36, 198.0], ["M9", 234.36, 204.0],
    ["M9", 277.56, 192.0], ["M9", 277.56, 198.0], ["M9", 277.56, 204.0], ["M9", 320.76, 192.0], ["M9", 320.76, 198.0], ["M9", 320.76, 204.0],
    ["M9", 363.96, 192.0], ["M9", 363.96, 198.0], ["M9", 363.96, 204.0], ["M9", 407.16, 192.0], ["M9", 407.16, 198.0], ["M9", 407.16, 204.0],
    ["M9", 18.36, 236.0], ["M9", 18.36, 242.0], ["M9", 18.36, 248.0], ["M9", 61.56, 236.0], ["M9", 61.56, 242.0], ["M9", 61.56, 248.0],
    ["M9", 104.76, 236.0], ["M9", 104.76, 242.0], ["M9", 104.76, 248.0], ["M9", 147.96, 236.0], ["M9", 147.96, 242.0], ["M9", 147.96, 248.0],
    ["M9", 191.16, 236.0], ["M9", 191.16, 242.0], ["M9", 191.16, 248.0], ["M9", 234.36, 236.0], ["M9", 234.36, 242.0], ["M9", 234.36, 248.0],
    ["M9", 277.56, 236.0], ["M9", 277.56, 242.0], ["M9", 277.56, 248.0], ["M9", 320.76, 236.0], ["M9", 320.76, 242.0], ["M9", 320.76, 248.0],
    ["M9", 363.96, 236.0], ["M9", 363.96, 242.0], ["M9", 363.96, 248.0], ["M9", 407.16, 236.0], ["M9", 407.16, 242.0], ["M9", 407.16, 248.0],
    ["M9", 18.36, 280.0], ["M9", 18.36, 286.0], ["M9", 18.36, 292.0], ["M9", 61.56, 280.0], ["M9", 61.56, 286.0], ["M9", 61.56, 292.0],
    ["M9", 104.76, 280.0], ["M9", 104.76, 286.0], ["M9", 104.76, 292.0], ["M9", 147.96, 280.0], ["M9", 147.96, 286.0], ["M9", 147.96, 292.0],
    ["M9", 191.16, 280.0], ["M9", 191.16, 286.0], ["M9", 191.16, 292.0], ["M9", 234.36, 280.0], ["M9", 234.36, 286.0], ["M9", 234.36, 292.0],
    ["M9", 277.56, 280.0], ["M9", 277.56, 286.0], ["M9", 277.56, 292.0], ["M9", 320.76, 280.0], ["M9", 320.76, 286.0], ["M9", 320.76, 292.0],
    ["M9", 363.96, 280.0], ["M9", 363.96, 286.0], ["M9", 363.96, 292.0], ["M9", 407.16, 280.0], ["M9", 407.16, 286.0], ["M9", 407.16, 292.0],
]
sources.VSS = [
    ["M9", 7.56, 16.0], ["M9", 7.56, 22.0], ["M9", 7.56, 28.0], ["M9", 50.76, 16.0], ["M9", 50.76, 22.0], ["M9", 50.76, 28.0],
    ["M9", 93.96, 16.0], ["M9", 93.96, 22.0], ["M9", 93.96, 28.0], ["M9", 137.16, 16.0], ["M9", 137.16, 22.0], ["M9", 137.16, 28.0],
    ["M9", 180.36, 16.0], ["M9", 180.36, 22.0], ["M9", 180.36, 28.0], ["M9", 223.56, 16.0], ["M9", 223.56, 22.0], ["M9", 223.56, 28.0],
    ["M9", 266.76, 16.0], ["M9", 266.76, 22.0], ["M9", 266.76, 28.0], ["M9", 309.96, 16.0], ["M9", 309.96, 22.0], ["M9", 309.96, 28.0],
    ["M9", 353.16, 16.0], ["M9", 353.16, 22.0], ["M9", 353.16, 28.0], ["M9", 396.36, 16.0], ["M9", 396.36, 22.0], ["M9", 396.36, 28.0],
    ["M9", 439.56, 16.0], ["M9", 439.56, 22.0], ["M9", 439.56, 28.0],
    ["M9", 7.56, 60.0], ["M9", 7.56, 66.0], ["M9", 7.56, 72.0], ["M9", 50.76, 60.0], ["M9", 50.76, 66.0], ["M9", 50.76, 72.0],
    ["M9", 93.96, 60.0], ["M9", 93.96, 66.0], ["M9", 93.96, 72.0], ["M9", 137.16, 60.0], ["M9", 137.16, 66.0], ["M9", 137.16, 72.0],
    ["M9", 180.36, 60.0], ["M9", 180.36, 66.0], ["M9", 180.36, 72.0], ["M9", 223.56, 60.0], ["M9", 223.56, 66.0], ["M9", 223.56, 72.0],
    ["M9", 266.76, 60.0], ["M9", 266.76, 66.0], ["M9", 266.76, 72.0], ["M9", 309.96, 60.0], ["M9", 309.96, 66.0], ["M9", 309.96, 72.0],
    ["M9", 353.16, 60.0], ["M9", 353.16, 66.0], ["M9", 353.16, 72.0], ["M9", 396.36, 60.0], ["M9", 396.36, 66.0], ["M9", 396.36, 72.0],
    ["M9", 439.56, 60.0], ["M9", 439.56, 66.0], ["M9", 439.56, 72.0],
    ["M9", 7.56, 104.0], ["M9", 7.56, 110.0], ["M9", 7.56, 116.0], ["M9", 50.76, 104.0], ["M9", 50.76, 110.0], ["M9", 50.76, 116.0],
    ["M9", 93.96, 104.0], ["M9", 93.96, 110.0], ["M9", 93.96, 116.0], ["M9", 137.16, 104.0], ["M9", 137.16, 110.0], ["M9", 137.16, 116.0],
    ["M9", 180.36, 104.0], ["M9", 180.36, 110.0], ["M9", 180.36, 116.0], ["M9", 223.56, 104.0], ["M9", 223.56, 110.0], ["M9", 223.56, 116.0],
    ["M9", 266.76, 104.0], ["M9", 266.76, 110.0], ["M9", 266.76, 116.0], ["M9", 309.96, 104.0], ["M9", 309.96, 110.0], ["M9", 309.96, 116.0],
    ["M9", 353.16, 104.0], ["M9", 353.16, 110.0], ["M9", 353.16, 116.0], ["M9", 396.36, 104.0], ["M9", 396.36, 110.0], ["M9", 396.36, 116.0],
    ["M9", 439.56, 104.0], ["M9", 439.56, 110.0], ["M9", 439.56, 116.0],
    ["M9", 7.56, 148.0], ["M9", 7.56, 154.0], ["M9", 7.56, 160.0], ["M9", 50.76, 148.0], ["M9", 50.76, 154.0], ["M9", 50.76, 160.0],
    ["M9", 93.96, 148.0], ["M9", 93.96, 154.0], ["M9", 93.96, 160.0], ["M9", 137.16, 148.0], ["M9", 137.16, 154.0], ["M9", 137.16, 160.0],
    ["M9", 180.36, 148.0], ["M9", 180.36, 154.0], ["M9", 180.36, 160.0], ["M9", 223.56, 148.0], ["M9", 223.56, 154.0], ["M9", 223.56, 160.0],
    ["M9", 266.76, 148.0], ["M9", 266.76, 154.0], ["M9", 266.76, 160.0], ["M9", 309.96, 148.0], ["M9", 309.96, 154.0], ["M9", 309.96, 160.0],
    ["M9", 353.16, 148.0], ["M9", 353.16, 154.0], ["M9", 353.16, 160.0], ["M9", 396.36, 148.0], ["M9", 396.36, 154.0], ["M9", 396.36, 160.0],
    ["M9", 439.56, 148.0], ["M9", 439.56, 154.0], ["M9", 439.56, 160.0],
    ["M9", 7.56, 192.0], ["M9", 7.56, 198.0], ["M9", 7.56, 204.0], ["M9", 50.76, 192.0], ["M9", 50.76, 198.0], ["M9", 50.76, 204.0],
    ["M9", 93.96, 192.0], ["M9", 93.96, 198.0], ["M9", 93.96, 204.0], ["M9", 137.16, 192.0], ["M9", 137.16, 198.0], ["M9", 137.16, 204.0],
    ["M9", 180.36, 192.0], ["M9", 180.36, 198.0], ["M9", 180.36, 204.0], ["M9", 223.56, 192.0], ["M9", 223.56, 198.0], ["M9", 223.56, 204.0],
    ["M9", 266.76, 192.0], ["M9", 266.76, 198.0], ["M9", 266.76, 204.0], ["M9", 309.96, 192.0], ["M9", 309.96, 198.0], ["M9", 309.96, 204.0],
    ["M9", 353.16, 192.0], ["M9", 353.16, 198.0], ["M9", 353.16, 204.0], ["M9", 396.36, 192.0], ["M9", 396.36, 198.0], ["M9", 396.36, 204.0],
    ["M9", 439.56, 192.0], ["M9", 439.56, 198.0], ["M9", 439.56, 204.0],
    ["M9", 7.56, 236.0], ["M9", 7.56, 242.0], ["M9", 7.56, 248.0], ["M9", 50.76, 236.0], ["M9", 50.76, 242.0], ["M9", 50.76, 248.0],
    ["M9", 93.96, 236.0], ["M9", 93.96, 242.0], ["M9", 93.96, 248.0], ["M9", 137.16, 236.0], ["M9", 137.16, 242.0], ["M9", 137.16, 248.0],
    ["M9", 180.36, 236.0], ["M9", 180.36, 242.0], ["M9", 180.36, 248.0], ["M9", 223.56, 236.0], ["M9", 223.56, 242.0], ["M9", 223.56, 248.0],
    ["M9", 266.76, 236.0], ["M9", 266.76, 242.0], ["M9", 266.76, 248.0], ["M9", 309.96, 236.0], ["M9", 309.96, 242.0], ["M9", 309.96, 248.0],
    ["M9", 353.16, 236.0], ["M9", 353.16, 242.0], ["M9", 353.16, 248.0], ["M9", 396.36, 236.0], ["M9", 396.36, 242.0], ["M9", 396.36, 248.0],
    ["M9", 439.56, 236.0], ["M9", 439.56, 242.0], ["M9", 439.56, 248.0],
    ["M9", 7.56, 280.0], ["M9", 7.56, 286.0], ["M9", 7.56, 292.0], ["M9", 50.76, 280.0], ["M9", 50.76, 286.0], ["M9", 50.76, 292.0],
    ["M9", 93.96, 280.0], ["M9", 93.96, 286.0], ["M9", 93.96, 292.0], ["M9", 137.16, 280.0], ["M9", 137.16, 286.0], ["M9", 137.16, 292.0],
    ["M9", 180.36, 280.0], ["M9", 180.36, 286.0], ["M9", 180.36, 292.0], ["M9", 223.56, 280.0], ["M9", 223.56, 286.0], ["M9", 223.56, 292.0],
    ["M9", 266.76, 280.0], ["M9", 266.76, 286.0], ["M9", 266.76, 292.0], ["M9", 309.96, 280.0], ["M9", 309.96, 286.0], ["M9", 309.96, 292.0],
    ["M9", 353.16, 280.0], ["M9", 353.16, 286.0], ["M9", 353.16, 292.0], ["M9", 396.36, 280.0], ["M9", 396.36, 286.0], ["M9", 396.36, 292.0],
    ["M9", 439.56, 280.0], ["M9", 439.56, 286.0], ["M9", 439.56, 292.0],
]
