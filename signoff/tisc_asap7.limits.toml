kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = ["clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["sel_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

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
max = 18500.1
