kind = "block"
kit = "asap7"
cells = 82000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0, fakeram7_128x64 = 1.0 }

[[timing.clock]]
name = ["ln6"]
modes = ["full", "half"]
period_ns = 0.8143
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ln3"]
modes = ["full", "half"]
period_ns = 1.6287
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["cfg"]
modes = ["full", "half"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["in_*"]
modes = ["full", "half"]
input_pct = [0, 40]

[[timing.port]]
name = ["out_*"]
modes = ["full", "half"]
output_pct = [0, 50]
load_ff = 10

[[timing.port]]
name = ["sys_fp"]
modes = ["full", "half"]
input_pct = [0, 45]

[[timing.port]]
name = ["reg_*"]
modes = ["full", "half"]
input_ns = [0, 4.5]
output_ns = [0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["full", "half"]
input_pct = [0, 40]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 50]

[[timing.port]]
name = ["*_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_throughput_permille"
min = 1000

[[goal]]
figure = "bench_max_latency_cycles"
max = 14
