kind = "block"
kit = "asap7"
cells = 24000
[limits]
ir_drop_pct = 2.0
[routing]
top_layer = "M7"
top_supply_layer = "M9"
[power]
macro_mw.fakeregfile_128x64 = 2.0
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]
[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.380]
[[timing.port]]
name = "vis_*"
modes = ["func"]
output_ns = [0.0, 0.470]
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
[[goal]]
figure = "bench_cycles_per_vector"
max = 2.0
