# CORNERS
# Setup is judged at the slow corner and hold at both, each with the lane's
# view of that corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
read_liberty -corner slow $::env(LANE_VIEWS)/rtu_lane_slow.lib
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_liberty -corner fast $::env(LANE_VIEWS)/rtu_lane_fast.lib
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(LANE_LEF)

# A stage after the clock tree opens with "built", so that the constraints
# propagate the clock and count the port budgets from the tree's arrival.
proc open_block {database {tree ideal}} {
  read_db $database
  if {$tree eq "built"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(TOP_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # As in placement, the scan flops may be resized among SDFHx1 to x4.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Repair puts some buffers over a lane, and those must travel up to half a
# tile to reach a row, beyond the legalizer's default window of 100 rows, so
# every legalization at the top gets a window of 300 um.
rename detailed_placement detailed_placement_in_window
proc detailed_placement {args} {
  detailed_placement_in_window -max_displacement {300 300} {*}$args
}

# The tree builder clusters up to four macro sinks within 312 um under one
# leaf buffer, which left a lane's clock pin 566 ps down an unbuffered wire
# and the hub's registers padded to 2.1 ns to match. Clusters are held to
# 50 um, which joins only the two lanes whose pins face across a channel.
# A cluster of one sink crashed the tree builder in writeClockNetsToDb.
rename clock_tree_synthesis clock_tree_synthesis_clustered
proc clock_tree_synthesis {args} {
  clock_tree_synthesis_clustered -macro_clustering_max_diameter 50 {*}$args
}
