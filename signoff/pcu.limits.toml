# Lemgo-PCU sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size: twice the 50,000-cell estimate, a ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW assumed for each SRAM macro
[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0

# compute clock, 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# fabric clock, 400 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift, 200 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

# geometry interface, west edge, neighbour abuts
[[timing.port]]
name = ["geo_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# raster interface with its ready, east edge, across the cluster
[[timing.port]]
name = ["rast_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# AHB-Lite, north edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# AHB reset, released synchronously to hclk
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"

# every port in scan shift, 20% of the 5 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# test and clock ports in functional mode, 40% of their clock's period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained throughput: one primitive per lane per cycle at half survival
[[goal]]
figure = "bench_cull_rate"
min = 1.0

# descriptor accepted to survivor record written, no backpressure
[[goal]]
figure = "bench_latency_cycles"
max = 13

# outline fixed at RTL freeze: 46% starting utilization, 1.25:1, long edges west and east
# (186.966 x 233.168 um)
[[goal]]
figure = "die_area_um2"
max = 43600
