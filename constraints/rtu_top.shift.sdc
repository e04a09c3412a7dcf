source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# SHIFT
# Every scan flop takes SI and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
# The lanes' timing views carry no slew limit on their pins, so the cells'
# 320 ps limit at SS is set for the whole design.
set_max_transition 320 [current_design]

# CLOCK CROSSINGS
# The tester runs both clocks without a fixed phase. Every chain stays in one
# domain, so the functional crossings keep the bound of one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
# No hold check applies between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Back to the APB side, bounded like the other direction.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
# No hold check applies between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# The reset synchronizers have no scan flops and keep their asynchronous
# clears, which must be reached within one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
# Asynchronous assertion has no hold check, and release is synchronized inside.
set_false_path -hold -from [get_ports {rst_n presetn}]

# SCAN CHAINS
# The tester launches and strobes the chains, half a shift period each.
set compute_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$compute_clock -max 5000 $compute_scan_in
set_input_delay {*}$compute_clock -min 0 $compute_scan_in
set_output_delay {*}$compute_clock -max 5000 $compute_scan_out
set_output_delay {*}$compute_clock -min 0 $compute_scan_out
set_input_delay {*}$apb_clock -max 5000 [get_ports {scan_in[5]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$apb_clock -max 5000 [get_ports {scan_out[5]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[5]}]

# FUNCTIONAL PORTS
set compute_inputs [get_ports {ray_valid ray_data[*] shell_valid shell_data[*] cand_ready}]
set compute_outputs [get_ports {ray_ready shell_ready cand_valid cand_data[*]}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$compute_clock -max 5000 $compute_inputs
set_input_delay {*}$compute_clock -min 0 $compute_inputs
set_output_delay {*}$compute_clock -max 5000 $compute_outputs
set_output_delay {*}$compute_clock -min 0 $compute_outputs
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
