kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the planned 15,000-cell top, tiles apart

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% per rail; each tile holds the other 1.5%

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 5.0
fakeram7_64x21 = 1.5

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888              # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

# AHB-Lite clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0                # 200 MHz
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# stream inputs; the deserializers sit next to the south edge
[[timing.port]]
name = "s_axis*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# stream output ready, timed as the stream inputs
[[timing.port]]
name = "m_axis*_tready"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# stream outputs
[[timing.port]]
name = "m_axis*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AHB-Lite, 2.5 ns each way
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every other port, clocks, resets and scan included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# event latency, first input beat to last output beat
[[goal]]
figure = "bench_latency_max_cycles"
max = 360

# sustained throughput: completed events at most 337 cycles apart
[[goal]]
figure = "bench_event_interval_cycles"
max = 337

[[goal]]
figure = "bench_events_dropped"
max = 0

# outline at RTL freeze: 214.38 x 489.78 um, two columns of four tiles and the spine
[[goal]]
figure = "die_area_um2"
max = 105000
