# TARGETS
set utilization_max 0.58
set slvt_max 0.35

proc percent {fraction} {
  return [format %.1f%% [expr {100.0 * $fraction}]]
}

proc limit {fraction} {
  return [format %g%% [expr {100.0 * $fraction}]]
}

proc verdict {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    lappend ::failed $name
    puts "FAIL $name: $detail"
  }
}

# CELL COUNTS
# filler_placement names its cells FILLER_*, which tells decaps added as fill
# from decaps placed on purpose. ASAP7 gives both fillers and decaps the
# SPACER class.
proc is_fill {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match FILLER* $master] || ([string match DECAP* $master] && [string match FILLER_* [$inst getName]])}]
}

proc is_counted {master} {
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW} || [string match ENDCAP* $type]} {
    return 0
  }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL|TIE)} [$master getName]]}]
}

# The area leaves out fill only, and the SLVT count also leaves out taps,
# decaps and tie cells.
proc tally {block} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $inst]} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[is_counted $master]} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  return [dict create cells $cells slvt $slvt area $area]
}

proc slvt_share {counts} {
  return [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]
}

proc slvt_detail {counts} {
  return [format "%d of %d cells are SLVT, %s (at most %s)" [dict get $counts slvt] [dict get $counts cells] \
    [percent [slvt_share $counts]] [limit $::slvt_max]]
}

# LANE
proc check_lane {block} {
  set counts [tally $block]
  if {[dict get $counts cells] == 0} {
    verdict 0 "measure" "rtu_lane has no standard cells"
    return
  }

  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  if {$core_area <= 0} {
    verdict 0 "utilization" "rtu_lane has no core area"
  } else {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    set utilization [expr {[dict get $counts area] / $core_area}]
    verdict [expr {$utilization <= $::utilization_max}] "utilization" \
      [format "%.1f um2 of cells in a core of %.1f um2, %s (at most %s), %s database" \
        [dict get $counts area] $core_area [percent $utilization] [limit $::utilization_max] \
        [expr {$routed ? "routed" : "unrouted"}]]
  }

  verdict [expr {[slvt_share $counts] <= $::slvt_max}] "slvt lane" [slvt_detail $counts]
}

# TOP
proc check_top {block lane_block} {
  set lanes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq "rtu_lane"} {
      incr lanes
    }
  }
  set own [tally $block]
  set lane [tally $lane_block]
  if {$lanes == 0 || [dict get $own cells] == 0 || [dict get $lane cells] == 0} {
    verdict 0 "measure" "$lanes rtu_lane instances, [dict get $own cells] cells of the top's own,\
      [dict get $lane cells] cells in a lane"
    return
  }

  verdict [expr {[slvt_share $own] <= $::slvt_max}] "slvt top" [slvt_detail $own]

  set whole [dict create \
    cells [expr {[dict get $own cells] + $lanes * [dict get $lane cells]}] \
    slvt [expr {[dict get $own slvt] + $lanes * [dict get $lane slvt]}]]
  verdict [expr {[slvt_share $whole] <= $::slvt_max}] "slvt block" \
    [format "%s, with %d lanes at %s and the top's own cells at %s" [slvt_detail $whole] $lanes \
      [percent [slvt_share $lane]] [percent [slvt_share $own]]]
}

# RUN
proc check_targets {} {
  set ::failed {}
  set block [ord::get_db_block]
  switch [$block getName] {
    rtu_lane {
      check_lane $block
    }
    rtu_top {
      check_top $block [[$::lane_db getChip] getBlock]
    }
    default {
      verdict 0 "measure" "[$block getName] is neither rtu_lane nor rtu_top"
    }
  }
  return $::failed
}

# The top's count takes the lane's cells from the lane's own database, read
# into a second database beside the top's.
proc open_databases {} {
  foreach name {CHECK_DB CHECK_LANE_DB} {
    if {[info exists ::env($name)] && ![file readable $::env($name)]} {
      error "$name names $::env($name), which cannot be read"
    }
  }
  if {![info exists ::env(CHECK_DB)]} {
    error "CHECK_DB is not set"
  }
  read_db $::env(CHECK_DB)
  puts "targets of [[ord::get_db_block] getName] in $::env(CHECK_DB)"
  if {[[ord::get_db_block] getName] ne "rtu_top"} {
    return
  }
  if {![info exists ::env(CHECK_LANE_DB)]} {
    error "CHECK_LANE_DB is not set, and the block's count needs the lane"
  }
  set ::lane_db [odb::dbDatabase_create]
  odb::read_db $::lane_db $::env(CHECK_LANE_DB)
  set name [[[$::lane_db getChip] getBlock] getName]
  if {$name ne "rtu_lane"} {
    error "CHECK_LANE_DB holds $name, not rtu_lane"
  }
  puts "lane cells from $::env(CHECK_LANE_DB)"
}

if {![info exists ::check_targets_library]} {
  if {[catch open_databases message]} {
    puts "FAIL measure: $message"
    puts "TARGETS CHECK FAILED"
    exit 1
  }
  if {[llength [check_targets]] > 0} {
    puts "TARGETS CHECK FAILED"
    exit 1
  }
  puts "TARGETS CHECK PASSED"
}
