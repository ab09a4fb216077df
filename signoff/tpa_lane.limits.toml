# Lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.2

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

# Outline at RTL freeze: cells at 53% of the core outside the seven banks, a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 15241
