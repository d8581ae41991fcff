create_clock -name clk -period 888 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_latency -source 0 [all_clocks]
