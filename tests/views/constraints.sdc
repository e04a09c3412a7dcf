create_clock -name clk -period 1066.7 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORTS
set_input_delay -clock clk 0 [get_ports din]
set_output_delay -clock clk 0 [get_ports dout]
set_load 5 [all_outputs]
