kind = "block"
kit = "ihp-sg13g2"
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.843
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.235]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "time_count*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 20.0]

[[goal]]
figure = "bench_sample_rate_ksps"
min = 204.8

[[goal]]
figure = "bench_concurrent_bursts"
min = 4

[[goal]]
figure = "bench_reacquire_cycles"
max = 700

[[goal]]
figure = "die_area_um2"
min = 4275500
max = 4277000
