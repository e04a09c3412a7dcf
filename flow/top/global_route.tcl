source $::env(BLOCK_OPEN)
open_block $::env(BLOCK_DIR)/4_cts.odb built

# GLOBAL ROUTE
# M2 and M3 carry the pin access and the rails' vias, so they keep more of
# their tracks in reserve than the layers above.
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The stock router (FastRoute) did not finish 50 congestion rounds on the top
# in over 80 minutes (top-9), and a three-round trial left 8,767 units of
# overflow, nearly all on M6 beside the channel between rows 0 and 1 east of
# the hub. The CUGR router finished the same route in 1.5 minutes with
# 9,031, and the detailed router takes the overflow from there. Its route
# was not tried with incremental repair, so this stage repairs neither
# design rules nor hold: the tree stage has repaired design rules, and hold
# is open (flow/top/cts.tcl).
set reports $::env(BLOCK_DIR)/reports
global_route -use_cugr -allow_congestion -verbose

check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.rpt

write_db $::env(BLOCK_DIR)/5_1_global_route.odb
