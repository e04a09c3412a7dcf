source $::env(PROJECT_DIR)/flow/lane/open.tcl
open_lane $::env(LANE_DIR)/3_3_repair_timing.odb

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(LANE_DIR)/reports
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/detail_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/detail_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/detail_place_drv.rpt

write_db $::env(LANE_DIR)/3_4_detail_place.odb
