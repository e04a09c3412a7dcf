# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}

read_verilog $::env(LANE_PORTS)
link_design rtu_lane
set block [ord::get_db_block]

# OUTLINE
# The planned size is rounded up to whole sites and rows, as the real lane's is.
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {ceil($::env(LANE_PLAN_WIDTH) / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($::env(LANE_PLAN_HEIGHT) / $row_height - 1e-6) * $row_height}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PINS
set_io_pin_constraint -pin_names [get_ports *] -region top:*
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# PORT REGISTERS
# A flop behind every port gives the view the setup and clock-to-output arcs
# of a registered lane.
set flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set clock [$block findNet clk]
set inputs {}
set outputs {}
foreach term [$block getBTerms] {
  if {[$term getName] eq "clk"} {
    continue
  }
  if {[$term getIoType] eq "INPUT"} {
    lappend inputs $term
  } else {
    lappend outputs $term
  }
}
set captured {}
foreach term $inputs {
  set inst [odb::dbInst_create $block $flop capture_[llength $captured]]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect [$term getNet]
  set net [odb::dbNet_create $block captured_[llength $captured]]
  [$inst findITerm QN] connect $net
  lappend captured $net
}
set index 0
foreach term $outputs {
  set inst [odb::dbInst_create $block $flop launch_$index]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect [lindex $captured [expr {$index % [llength $captured]}]]
  [$inst findITerm QN] connect [$term getNet]
  incr index
}

# SUPPLY
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name lane -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen

# PLACEMENT
global_placement -density 0.3
detailed_placement

# VIEWS
source $::env(PLATFORM_DIR)/setRC.tcl
create_clock -name clk -period 1066.7 [get_ports clk]
estimate_parasitics -placement
write_db $::env(OUT_DIR)/rtu_lane.odb
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/rtu_lane.lef
write_timing_model -library_name rtu_lane_slow $::env(OUT_DIR)/rtu_lane_slow.lib
puts "stand-in lane [format %.3f $width] x [format %.3f $height] um"
