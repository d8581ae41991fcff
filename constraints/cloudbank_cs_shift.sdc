# CLOCKS
# The tester drives both clock pins at 100 MHz during shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# scan shift: the clock gates pass every edge and the synchronized resets are off
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# FUNCTIONAL PORTS
# The functional budgets are kept, so that hold at the ports is judged as in
# functional mode.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival hclk]
set stream_inputs [get_ports {s_axis* m_axis*_tready}]
set_input_delay {*}$core_outside -max 400 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set stream_outputs [get_ports -filter "direction == output" m_axis*]
set_output_delay {*}$core_outside -max 355 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set bus_inputs [get_ports -filter "direction == input" ahb_*]
set bus_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$bus_outside -max 2500 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 2500 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# SCAN PORTS
# A quarter of the shift period on each side of the chip. Chain 91 holds the
# hclk flops of the top, every other chain clk flops.
set core_scan_inputs [get_ports -filter "direction == input" scan_in*]
set core_scan_outputs [get_ports -filter "direction == output" scan_out*]
set bus_scan_inputs [get_ports {scan_in[91]}]
set bus_scan_outputs [get_ports {scan_out[91]}]
set core_scan_inputs [lsearch -all -inline -not -exact $core_scan_inputs $bus_scan_inputs]
set core_scan_outputs [lsearch -all -inline -not -exact $core_scan_outputs $bus_scan_outputs]
set_input_delay {*}$core_outside -max 2500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$bus_outside -max 2500 $bus_scan_inputs
set_input_delay {*}$bus_outside -min 0 $bus_scan_inputs
set_output_delay {*}$bus_outside -max 2500 $bus_scan_outputs
set_output_delay {*}$bus_outside -min 0 $bus_scan_outputs

# scan_en changes between shift and capture, so it is timed into both domains
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 2500 $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable
set_input_delay {*}$bus_outside -max 2500 $scan_enable -add_delay
set_input_delay {*}$bus_outside -min 0 $scan_enable -add_delay

# RESETS
# The input delays keep every path from the reset pins under a clock; the
# bounds below replace the period on all of them. The delays count from the
# clock's edge at its source, not from the registers' mean arrival, so that
# with -ignore_clock_latency each bound is the wire and gate delay from the
# pin alone (counted from the mean arrival, the first routed top failed the
# bound by the tree's latency).
set core_reset [get_ports rst_n]
set bus_reset [get_ports hresetn]
set_input_delay -clock clk 0 $core_reset
set_input_delay -clock hclk 0 $bus_reset
set reset_ports [get_ports {rst_n hresetn}]
# rst_n and hresetn are asynchronous at the pins and reach the first stages
# of two-flop synchronizers. Each path is bounded to one shift period.
# hresetn also clears the AHB-Lite slave's states and stops its loads from
# the bus and the bridge's request from its assertion, ahead of the
# synchronized reset, since a master in reset need not drive a write's data.
# Those paths end at hclk registers under the same bound. An assertion near
# an edge may stop some loads there and not others; the request rises only at
# the next edge with the pin high, which a reset of four hclk periods or more
# allows only where every data register took the bus.
set_max_delay 10000 -ignore_clock_latency -from $reset_ports
# hresetn also holds ahb_hreadyout low from its assertion, through one gate:
# that path has the same bound on chip besides the 2.5 ns output budget.
set_max_delay 12500 -ignore_clock_latency -from $bus_reset -to [get_ports ahb_hreadyout]
# asynchronous pins have no hold check
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# The chains keep to one clock each, and the functional crossings pass the
# bridge's handshake as in functional mode. Each direction is bounded to one
# shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# no hold check across the boundary: the two tester clocks are not balanced
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# bound on the hclk to clk direction, as above
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold check across the boundary: the two tester clocks are not balanced
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
