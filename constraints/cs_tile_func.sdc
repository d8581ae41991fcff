# CLOCK
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST PINS
# functional mode: every flop captures its D input
set_case_analysis 0 [get_ports scan_en]
# functional mode: the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SPINE PORTS
# Budgets count from the mean clock arrival at the tile's registers. The row
# controller's registers sit across a channel of at most 12 um.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_inputs [all_inputs -no_clocks]
set spine_outputs [all_outputs]
set_input_delay {*}$outside -max 160 $spine_inputs
set_input_delay {*}$outside -min 10 $spine_inputs
set_output_delay {*}$outside -max 120 $spine_outputs
set_output_delay {*}$outside -min -25 $spine_outputs
