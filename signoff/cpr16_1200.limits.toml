# carrier phase recovery block, sixteen subcarriers, 1.2 GHz speed grade, as specified
kind = "block"
kit = "asap7"
cells = 120000                 # ceiling: twice the 60,000 cells synthesized at sixteen subcarriers

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[timing]
max_delay_ns = 0.833           # the reset input's bound

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# port budgets of the 889 ps grade scaled by 833/889, rounded up
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "phase_*"
modes = ["func"]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_min_throughput_pct"
min = 100.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 18

# the outline of cpr16, kept so that the chip's floorplan and bump map stand
[[goal]]
figure = "die_area_um2"
max = 25058.0
