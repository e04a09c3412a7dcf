source $::env(PROJECT_DIR)/flow/lane/open.tcl
source $::env(PROJECT_DIR)/flow/scan/scan.tcl
open_lane $::env(LANE_DIR)/2_1_floorplan.odb

# SCAN FLOPS AND ENABLE
set swapped [scan_swap]
utl::info FLW 20 "$swapped flops swapped for scan flops"
scan_connect_enable scan_en

write_db $::env(LANE_DIR)/2_2_scan_swap.odb
