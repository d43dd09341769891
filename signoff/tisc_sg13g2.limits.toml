kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 5.464

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["clk", "apb_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.050, 0.165]

# PORTS
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = ["sel_*"]
modes = ["func"]
output_ns = [0.0, 2.45]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# THROUGHPUT, LATENCY, CONVERGENCE
[[goal]]
figure = "bench_samples_per_cycle"
min = 12

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "bench_convergence_cycles"
max = 30000

[[goal]]
figure = "bench_planted_skew_codes"
min = 64

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 2429594.1
