source $::env(BLOCK_OPEN)
open_block $::env(BLOCK_DIR)/4_cts.odb built
set block [ord::get_db_block]

# GLOBAL ROUTE
# M2 and M3 carry the pin access and the rails' vias, so they keep more of
# their tracks in reserve than the layers above.
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# LANE STAND-INS
# The global router halves a layer's capacity over any macro that obstructs
# the layer below it, a margin for wide vias, so the lanes' M5 obstruction
# cost M6 half its tracks over the lanes (8.0 of 11.8 million units on
# top-11). The trunks run over the lanes on M6 with no via into a lane, and
# the detailed router sees the real tracks. For global routing only, the
# lanes take a master whose obstructions stop at M4, and M5 over each lane
# is blocked from the top.
set lane_master [[ord::get_db] findMaster rtu_lane]
set stand_in rtu_lane_grt
set in [open $::env(LANE_LEF)]
set text [read $in]
close $in
set obstructions [string first "  OBS" $text]
set pins [string range $text 0 [expr {$obstructions - 1}]]
set rest [string range $text $obstructions end]
if {![regsub {    LAYER M5 ;\n\s+RECT[^\n]*\n} $rest {} rest]} {
  error "no M5 obstruction in $::env(LANE_LEF)"
}
regsub -all {rtu_lane\M} "$pins$rest" $stand_in text
set out [open $::env(BLOCK_DIR)/$stand_in.lef w]
puts -nonewline $out $text
close $out
read_lef $::env(BLOCK_DIR)/$stand_in.lef

# The timing engine needs a cell of the same name for the swap.
foreach corner {slow fast} {
  set in [open $::env(LANE_VIEWS)/rtu_lane_$corner.lib]
  set text [read $in]
  close $in
  regsub {library \(rtu_lane_(\w+)\)} $text "library (${stand_in}_\\1)" text
  regsub {cell \("rtu_lane"\)} $text "cell (\"$stand_in\")" text
  set out [open $::env(BLOCK_DIR)/${stand_in}_$corner.lib w]
  puts -nonewline $out $text
  close $out
  read_liberty -corner $corner $::env(BLOCK_DIR)/${stand_in}_$corner.lib
}

set m5 [[ord::get_db_tech] findLayer M5]
foreach box [$lane_master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M5"} {
    set m5_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $m5_box box_x0 box_y0 box_x1 box_y1
set lane_height [$lane_master getHeight]
set lanes {}
set blocks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} {
    continue
  }
  set bbox [$inst getBBox]
  switch [$inst getOrient] {
    R0 {
      set y0 [expr {[$bbox yMin] + $box_y0}]
      set y1 [expr {[$bbox yMin] + $box_y1}]
    }
    MX {
      set y0 [expr {[$bbox yMin] + $lane_height - $box_y1}]
      set y1 [expr {[$bbox yMin] + $lane_height - $box_y0}]
    }
    default {
      error "[$inst getName] is [$inst getOrient], expected R0 or MX"
    }
  }
  lappend blocks [odb::dbObstruction_create $block $m5 \
    [expr {[$bbox xMin] + $box_x0}] $y0 [expr {[$bbox xMin] + $box_x1}] $y1]
  if {![$inst swapMaster [[ord::get_db] findMaster $stand_in]]} {
    error "[$inst getName] did not take $stand_in"
  }
  lappend lanes $inst
}

# The stock router met every track with the stand-ins in 3.6 minutes on
# top-11's tree, where CUGR on the real lanes had left 8,960 units of
# overflow.
global_route -congestion_iterations 30 -verbose

# CLOCK BALANCE
# The tree was balanced on placement's estimate of M5 wires. On the global
# routes of top-12's tree the gated registers were clocked up to 290 ps
# before the free-running ones, so the leaves are balanced again on the
# routes, and each round's buffers are routed before the next estimate.
proc estimate_on_routes {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}
source $::env(PROJECT_DIR)/flow/top/clock_balance.tcl
global_route -start_incremental
balance_clock_leaves clk $::env(LANE_LIB) 0.5 20 25 BUFx4_ASAP7_75t_L 4 6 estimate_on_routes

# SLEW AND CAPACITANCE
# Placement sized its repair buffers on estimated wires, and no later stage
# repaired them: on top-12's routes sign-off found 303 pins over the 320 ps
# slew limit at SS and 36 over the capacitance limit, all on placement's and
# the tree stage's buffers. They are repaired here on the global routes, with
# margins for the extraction's longer wires and vias. After the balance,
# which ends with a global_connect, the resizer refused to start (EST-0104:
# nets edited since the last estimate) with the router in incremental mode,
# and again after the mode was closed and the routes estimated. The
# estimator keeps its list of edited nets across an estimate on global
# routes, so the estimate on placement comes first. With a slew margin of
# 25%, top-16's sign-off still found 23 pins over the limit (worst 391 ps,
# 1.6 times the 240 ps aimed at), so the margin is 40%.
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 20
global_route -start_incremental
detailed_placement
estimate_on_routes

# HOLD
# Paths within 25 ps of hold at either corner get chains of hold buffers at
# a cell input along them, as far as that input's setup slack less 20 ps
# allows (flow/top/hold_fix.tcl). An HB4xp67 with a light load takes about
# 30 ps at FF and 2.7 times as long at SS, and a chain is counted at FF.
# The margin covers the extraction: on top-15, repaired to 5 ps at FF on
# the global routes, hold read -1.6 ps at FF and -7.5 ps at SS there, and
# -24.2 ps after extraction, one path at FF losing 17.5 ps.
set hold_margin 25
source $::env(PROJECT_DIR)/flow/top/hold_fix.tcl
# Chains that leave their input short of setup on the routes give cells
# back, and that input takes no chain again (trim_hold_chains). The chains
# are legalized only after the last round: with a detailed_placement after
# each round's insertion, the next timing query crashed in the timer
# (signal 11 in the required-time search, twice, on top-17 and on its
# trial). On the trial the trim gave back 232 cells and took TNS from
# -40.85 to -30.31 ns.
for {set round 1} {$round <= 3} {incr round} {
  lassign [fix_hold_round $hold_margin 30 2.7 20 HB4xp67_ASAP7_75t_L 8] inputs cells paths
  estimate_on_routes
  set trimmed [trim_hold_chains 30 2.7]
  utl::info FLW 40 "hold round $round: $paths paths within $hold_margin ps, $cells cells at $inputs inputs,\
 $trimmed given back for setup"
  if {$trimmed > 0} {
    estimate_on_routes
  }
  if {$cells == 0} {
    break
  }
}
detailed_placement
global_route -end_incremental

foreach inst $lanes {
  if {![$inst swapMaster $lane_master]} {
    error "[$inst getName] did not take rtu_lane back"
  }
}
foreach blockage $blocks {
  odb::dbObstruction_destroy $blockage
}

check_placement -verbose

# REPORTS
set reports $::env(BLOCK_DIR)/reports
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
