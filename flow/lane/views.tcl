# CORNER
# One corner a session: with two loaded, the fast view gets the slow
# clock-to-output and hides hold at the top.
set corner $::env(CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach library $::env(LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(VIEW_DB)

# CONSTRAINTS
# write_timing_model counts the input driver into every arc, so the view is
# written from the lane's constraints without set_driving_cell. Once the
# tree is built, the view records its delay as max_clock_tree_path. An
# earlier database without parasitics gives an early view for the top's
# work while the lane is routed.
set source [open $::env(LANE_SDC)]
set constraints [open $::env(VIEW_DIR)/rtu_lane.$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
if {[[ord::get_db_block] findInst clkbuf_0_clk] ne "NULL"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_DIR)/rtu_lane.$corner.sdc
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# VIEWS
# write_timing_model leaves out the derates, which flow/lane/derate_view.py
# then puts into the check arcs.
write_timing_model -library_name rtu_lane_$corner -cell_name rtu_lane \
  $::env(VIEW_DIR)/rtu_lane_$corner.written.lib
