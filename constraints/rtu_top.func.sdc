source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1066.7 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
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

# FUNCTION
# scan_en is low in this mode. The kit's scan flops check SI whatever SE is,
# so the shift paths stay timed and get their hold repair from this file.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
# The lanes' timing views carry no slew limit on their pins, so the cells'
# 320 ps limit at SS is set for the whole design.
set_max_transition 320 [current_design]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Each crossing enters rtu_sync while the
# handshake holds its data, so one clk period bounds the path from either side.
set_max_delay -ignore_clock_latency 1066.7 -from [get_clocks pclk] -to [get_clocks clk]
# No hold check applies between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge and snapshot data back to the APB side, bounded like the request.
set_max_delay -ignore_clock_latency 1066.7 -from [get_clocks clk] -to [get_clocks pclk]
# No hold check applies between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# rst_n is asserted asynchronously at the clear pins of the reset
# synchronizers of both domains. Its assertion must reach them within one clk period.
set_max_delay -ignore_clock_latency 1066.7 -from [get_ports rst_n]
# Asynchronous assertion has no hold check, and release is synchronized inside.
set_false_path -hold -from [get_ports rst_n]
# presetn clears only the APB domain's reset synchronizer, within one pclk period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn]
# Asynchronous assertion has no hold check, and release is synchronized inside.
set_false_path -hold -from [get_ports presetn]

# RAY INTAKE
set compute_clock [at_mean_arrival clk]
set_input_delay {*}$compute_clock -max 427 [get_ports {ray_valid ray_data[*]}]
set_input_delay {*}$compute_clock -min 0 [get_ports {ray_valid ray_data[*]}]
set_output_delay {*}$compute_clock -max 427 [get_ports ray_ready]
set_output_delay {*}$compute_clock -min 0 [get_ports ray_ready]

# SHELL PORT
set_input_delay {*}$compute_clock -max 480 [get_ports {shell_valid shell_data[*]}]
set_input_delay {*}$compute_clock -min 0 [get_ports {shell_valid shell_data[*]}]
set_output_delay {*}$compute_clock -max 480 [get_ports shell_ready]
set_output_delay {*}$compute_clock -min 0 [get_ports shell_ready]

# CANDIDATES
set_input_delay {*}$compute_clock -max 427 [get_ports cand_ready]
set_input_delay {*}$compute_clock -min 0 [get_ports cand_ready]
set_output_delay {*}$compute_clock -max 427 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$compute_clock -min 0 [get_ports {cand_valid cand_data[*]}]

# APB
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 2500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# SCAN CHAINS
# Chains 0 to 4 shift on clk and chain 5 on pclk.
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$compute_clock -max 427 $compute_scan_in
set_input_delay {*}$compute_clock -min 0 $compute_scan_in
set_output_delay {*}$compute_clock -max 427 $compute_scan_out
set_output_delay {*}$compute_clock -min 0 $compute_scan_out
set_input_delay {*}$apb_clock -max 2500 [get_ports {scan_in[5]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$apb_clock -max 2500 [get_ports {scan_out[5]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[5]}]
