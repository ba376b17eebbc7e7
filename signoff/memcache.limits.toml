# Memory-cache slice: the specification's limits

kind = "block"
kit  = "asap7"

# Planned size: a ceiling of twice the estimate of 52,000 cells as placed
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 2.0, fakeram7_64x256 = 0.8 }

# Clocks by mode
[[timing.clock]]
name      = ["clk"]
modes     = ["func"]
period_ns = 1.2195

[[timing.clock]]
name      = ["pclk"]
modes     = ["func"]
period_ns = 10.0

[[timing.clock]]
name      = ["clk", "pclk"]
modes     = ["shift"]
period_ns = 10.0

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.035]

# Port budgets in functional mode
[[timing.port]]
name      = ["req_*", "rsp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["coh_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["ext_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency of the sustained workload. The requirements give one
# request per cycle for four banks and about 0.8 for two, and set the bank
# count by trial synthesis, nearest the planned size; the bound is the
# two-bank figure.
[[goal]]
figure = "bench_requests_per_cycle"
min    = 0.79

[[goal]]
figure = "bench_read_hit_latency_cycles"
max    = 9

# Outline: a 3:2 rectangle, long side south, sized at 52% utilization from
# the two-bank netlist's cell area at synthesis (9,875 um2 on the cells'
# layout views) and the 24 macros (57,137 um2): a core of 128,869 um2, and
# with a 2.16 um margin round it a die of about 132,050 um2, with 1% either
# way for the site and row grid.
[[goal]]
figure = "die_area_um2"
min    = 130700
max    = 133400

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.48
max    = 1.52
