kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the planned 26,000-cell tile

[limits]
ir_drop_pct = 1.5              # the tile's share of the 3% per rail; the top holds the other 1.5%

[routing]
top_layer = "M6"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888              # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# worst-case tile occupancy per event: 274 cycles at 16 ghosts, 10 fewer
# for each ghost removed; NUM_GHOSTS is 12
[[goal]]
figure = "bench_occupancy_max_cycles"
max = 234

# outline at RTL freeze: 71.55 x 106.38 um, 2:3 core at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7612
