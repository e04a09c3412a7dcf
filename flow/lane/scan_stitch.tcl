source $::env(PROJECT_DIR)/flow/lane/open.tcl
source $::env(PROJECT_DIR)/flow/scan/scan.tcl
open_lane $::env(LANE_DIR)/3_1_global_place.odb

# CHAINS
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chains {}
for {set chain 0} {$chain < $::env(LANE_SCAN_CHAINS)} {incr chain} {
  lappend chains [list scan_in\[$chain\] scan_out\[$chain\]]
}
scan_stitch $flops $chains

write_db $::env(LANE_DIR)/3_2_scan_stitch.odb
