source $::env(BLOCK_OPEN)
open_block $::env(PLACED_DB)

# CLOCK TREE
# As in the lane, buffering is judged with M5's resistance, and the lanes'
# views give their own trees' delay. The tree's nets take no double-spacing
# rule: with overflow left, the global router dropped those rules one net at
# a time, routing again after each, and had not finished after an hour.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# BALANCE
# Leaf nets more than 20 ps before the median arrival get buffers at their
# driver (flow/top/clock_balance.tcl). With M5's resistance, top-8's tree
# clocked the lanes' registers 100 to 170 ps before the hub's median.
source $::env(PROJECT_DIR)/flow/top/clock_balance.tcl
puts "BALANCE stall registers moved to their lanes' clock: [clock_from_lanes {lane_stall\[*} BUFx4_ASAP7_75t_L]"
balance_clock_leaves clk $::env(LANE_LIB) 0.5 20 25 BUFx4_ASAP7_75t_L 4 6
estimate_parasitics -placement
detailed_placement

# PORT BUDGETS
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# REPAIR
# The hub-to-lane nets and the clock-gate enables span up to 500 um. They are
# buffered first, since setup repair on the unbuffered nets did not finish a
# single round in 30 minutes. Setup repair then takes the worst paths only,
# and the threshold-swap ECO after routing takes the rest. Hold is not
# repaired here: with 6,724 endpoints failing, mostly scan inputs, hold repair
# had not finished a round after 35 minutes.
puts "clock tree cells held from repair: [protect_clock_tree]"
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(BLOCK_DIR)/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $reports/cts_hold.rpt

write_db $::env(BLOCK_DIR)/4_cts.odb
