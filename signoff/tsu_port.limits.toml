kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk_cap"
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.0362]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[power]
macro_mw.fakeram_256x64 = 2.0

[[goal]]
figure = "die_area_um2"
max = 12810
