read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(LANE_LEF)
read_db $::env(OUT_DIR)/1_floorplan.odb
source $::env(PROJECT_DIR)/flow/scan/scan.tcl

# SCAN FLOPS AND ENABLE
set swapped [scan_swap]
utl::info FLW 20 "$swapped flops swapped for scan flops"
scan_connect_enable scan_en

# FLOPS OFF THE CHAINS
# The reset synchronizers' flops are cleared asynchronously, and the kit has
# no scan flop with a clear, so these six alone stay plain.
set reset_synchronizers {
  {u_reset_sync.first_stage$_DFF_PN0_} {u_reset_sync.rst_sync_n$_DFF_PN0_}
  {u_apb.u_preset_sync.first_stage$_DFF_PN0_} {u_apb.u_preset_sync.rst_sync_n$_DFF_PN0_}
  {u_apb.u_compute_sync.first_stage$_DFF_PN0_} {u_apb.u_compute_sync.rst_sync_n$_DFF_PN0_}
}
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[lsort $plain] ne [lsort $reset_synchronizers]} {
  utl::error FLW 21 "flops left plain: [lsort $plain]; expected the reset synchronizers' [lsort $reset_synchronizers]"
}

write_db $::env(OUT_DIR)/1_scan_swap.odb
