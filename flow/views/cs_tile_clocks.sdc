create_clock -name clk -period 888 [get_ports clk]
set_clock_latency -source 0 [all_clocks]
