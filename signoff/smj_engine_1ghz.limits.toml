kind = "block"
kit = "asap7"
cells = 28000

[limits]
# the top's share of the 3% static drop budget
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

[[timing.port]]
name = "outer_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "inner_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan shift ports get a quarter of the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power]
corner = "SS"

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_engine_tuples_per_kcycle"
min = 1995

[[goal]]
figure = "bench_lane_records_per_kcycle"
min = 995

[[goal]]
figure = "bench_lane_tuples_per_kcycle"
min = 995

[[goal]]
figure = "bench_lane_latency_cycles"
max = 10

# outline of 624.132 by 191.970 um, the same as release 2.0's
[[goal]]
figure = "die_area_um2"
max = 119816
