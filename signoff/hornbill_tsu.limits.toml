kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.2

[[timing.clock]]
name = "clk_cap"
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.0362]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.192]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["p*_txreq_*"]
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["p*_txrsp_*"]
modes = ["func"]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["p*_rx_*"]
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_pct = [0.0, 40.0]

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[goal]]
figure = "bench_rx_rate"
min = 1.0

[[goal]]
figure = "bench_tx_rate"
min = 1.0

[[goal]]
figure = "bench_stats_rate"
min = 4.0

[[goal]]
figure = "bench_tx_latency"
max = 10

[[goal]]
figure = "die_area_um2"
max = 76040
