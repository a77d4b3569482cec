kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram7_128x64 = 2.0

[timing]
max_delay_ns = 1.176

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# apb clock, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# scan ports
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# issue
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]

# load return
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.470]

# store data
[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.470]

# apb
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every other port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# throughput and latency of the sustained workload
[[goal]]
figure = "bench_fma_issues_per_cycle"
min = 0.98

[[goal]]
figure = "bench_issue_to_write_cycles"
max = 12

[[goal]]
figure = "bench_accumulate_interval_cycles"
min = 2
max = 2

# outline fixed at RTL freeze: 568.008 x 284.040 um, four slices in a row at 2:1
[[goal]]
figure = "die_area_um2"
min = 161300
max = 161350

[[goal]]
figure = "width_to_height"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.02
