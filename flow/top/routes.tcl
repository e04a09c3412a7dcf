# LANE STAND-INS
# The global router halves a layer's capacity over any macro that obstructs
# the layer below it, a margin for wide vias, so the lanes' M5 obstruction
# cost M6 half its tracks over the lanes (8.0 of 11.8 million units on
# top-11). The trunks run over the lanes on M6 with no via into a lane, and
# the detailed router sees the real tracks. For global routing only, the
# lanes take a master whose obstructions stop at M4, and M5 over each lane
# is blocked from the top. The stand-ins stay in the database between the
# global-route and hold stages.

# Writes and reads the stand-in's abstract and timing views. The timing
# engine needs a cell of the same name for the swap.
proc stand_in_views {} {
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
}

# Returns the box of the lane's M5 obstruction over a placed lane.
proc lane_m5_box {inst} {
  set lane_master [[ord::get_db] findMaster rtu_lane]
  foreach box [$lane_master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M5"} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
  }
  set bbox [$inst getBBox]
  set height [$lane_master getHeight]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
        [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
    }
    MX {
      return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $height - $y1}] \
        [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $height - $y0}]]
    }
    default {
      error "[$inst getName] is [$inst getOrient], expected R0 or MX"
    }
  }
}

proc use_stand_ins {} {
  set block [ord::get_db_block]
  set lane_master [[ord::get_db] findMaster rtu_lane]
  set stand_in [[ord::get_db] findMaster rtu_lane_grt]
  set m5 [[ord::get_db_tech] findLayer M5]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $lane_master} {
      continue
    }
    odb::dbObstruction_create $block $m5 {*}[lane_m5_box $inst]
    if {![$inst swapMaster $stand_in]} {
      error "[$inst getName] did not take rtu_lane_grt"
    }
  }
}

proc drop_stand_ins {} {
  set block [ord::get_db_block]
  set lane_master [[ord::get_db] findMaster rtu_lane]
  set stand_in [[ord::get_db] findMaster rtu_lane_grt]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $stand_in} {
      continue
    }
    lappend boxes [lane_m5_box $inst]
    if {![$inst swapMaster $lane_master]} {
      error "[$inst getName] did not take rtu_lane back"
    }
  }
  set dropped 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M5"
        && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
      odb::dbObstruction_destroy $obstruction
      incr dropped
    }
  }
  if {$dropped != [llength $boxes]} {
    error "$dropped M5 blockages found over [llength $boxes] lanes"
  }
}

# The router stays in incremental mode between estimates, so that each
# estimate routes what was edited since the last.
proc estimate_on_routes {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}
