# Array top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 0.5

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist", "capture"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["func", "mbist", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "ingress_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "egress_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axil_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[goal]]
figure = "bench_slice_cycles"
max = 256

# Outline of the wide lanes: two lane widths, the 12 um channel and the 8 um clock channel
# across; two lane heights, a 36 um spine and an 8 um port strip up; core margins on each side
[[goal]]
figure = "die_area_um2"
max = 82300
