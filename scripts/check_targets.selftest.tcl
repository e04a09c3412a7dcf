set check_targets_library 1
source [file join [file dirname [info script]] check_targets.tcl]

open_databases
set block [ord::get_db_block]
set missed {}

proc expect {case target outcome} {
  puts "CASE $case"
  set failed [check_targets]
  set result [expr {$target in $failed ? "fail" : "pass"}]
  if {"measure" in $failed || $result ne $outcome} {
    lappend ::missed $case
    puts "MISSED $case: the $target check should $outcome"
  } else {
    puts "OK $case: the $target check ${outcome}ed"
  }
}

# Cells are swapped to their twin of the other threshold, which has the same
# pins and size, until the counted share reaches the fraction.
proc set_slvt_share {database block fraction} {
  set counts [tally $block]
  set change [expr {int(ceil($fraction * [dict get $counts cells])) - [dict get $counts slvt]}]
  foreach inst [$block getInsts] {
    if {$change == 0} {
      break
    }
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_counted $master] || [$inst isDoNotTouch]} {
      continue
    }
    set name [$master getName]
    if {$change > 0 && [string match *_L $name]} {
      set twin [$database findMaster [regsub {_L$} $name _SL]]
      set step -1
    } elseif {$change < 0 && [string match *_SL $name]} {
      set twin [$database findMaster [regsub {_SL$} $name _L]]
      set step 1
    } else {
      continue
    }
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr change $step
    }
  }
  if {$change != 0} {
    error "[$block getName] cannot be brought to [percent $fraction] SLVT, $change cells short"
  }
}

# The core keeps its width and origin, and its height is set for the fraction.
proc set_utilization {block fraction} {
  set core [$block getCoreArea]
  set width [ord::dbu_to_microns [$core dx]]
  set height [ord::microns_to_dbu [expr {[dict get [tally $block] area] / $fraction / $width}]]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
}

# BASELINE
# The untouched database may miss a target (a placed lane is below the routed
# utilization), but every target must be measured.
puts "CASE baseline"
if {"measure" in [check_targets]} {
  puts "SELFTEST FAILED: the untouched database cannot be measured"
  exit 1
}

# LANE
if {[$block getName] eq "rtu_lane"} {
  set core [$block getCoreArea]
  set core [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  set_utilization $block 0.575
  expect core_below_target utilization pass
  set_utilization $block 0.585
  expect core_above_target utilization fail
  $block setCoreArea $core

  set_slvt_share [ord::get_db] $block 0.34
  expect lane_under_slvt_limit "slvt lane" pass
  set_slvt_share [ord::get_db] $block 0.36
  expect lane_over_slvt_limit "slvt lane" fail
}

# TOP
# Swaps in the lane's database change only the copy read for this run.
if {[$block getName] eq "rtu_top"} {
  set lane_block [[$lane_db getChip] getBlock]

  set_slvt_share [ord::get_db] $block 0.34
  expect top_under_slvt_limit "slvt top" pass
  set_slvt_share [ord::get_db] $block 0.36
  expect top_over_slvt_limit "slvt top" fail
  set_slvt_share [ord::get_db] $block 0.34

  set_slvt_share $lane_db $lane_block 0.34
  expect lanes_under_slvt_limit "slvt block" pass
  set_slvt_share $lane_db $lane_block 0.36
  expect lanes_over_slvt_limit "slvt block" fail
}

if {[llength $missed] > 0} {
  puts "SELFTEST FAILED: the targets check missed $missed"
  exit 1
}
puts "SELFTEST PASSED: the targets check caught every broken target"
