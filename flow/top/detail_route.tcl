source $::env(BLOCK_OPEN)
open_block $::env(BLOCK_DIR)/5_1_global_route.odb built

# NOTCH EDGE TRACKS
# The notch's obstruction is wide metal on every layer, and M6 and M7 keep
# 72 nm from wide metal. On top-22 the router ran three nets up the M7 track
# 90 nm west of the notch's edge: the wires kept their 72 nm, but each via
# from M6 put its M6 pad 63 nm from the edge, and the router stopped at its
# pass bound with these six markers. So the M7 tracks west of the notch and
# the M6 tracks south of it that lie within 72 nm plus one pitch of its edge
# are closed along that edge. Each closure is one wire wide and stands on
# its own, so the wires beside it keep only the minimum spacing to it. M4
# and M5 carry the pins on those edges and stay open.
proc notch_box {} {
  set best NULL
  set best_area 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} {
      continue
    }
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {$area > $best_area} {
      set best $box
      set best_area $area
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 50 "no notch obstruction on M7"
  }
  return [list [$best xMin] [$best yMin] [$best xMax] [$best yMax]]
}

proc close_edge_tracks {layer_name notch} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign $notch x_min y_min x_max y_max
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set edge $x_min
    set tracks [$grid getGridX]
  } else {
    set edge $y_min
    set tracks [$grid getGridY]
  }
  set reach [expr {[ord::microns_to_dbu 0.072] + [$layer getPitch]}]
  set half [expr {[$layer getWidth] / 2}]
  set closed {}
  foreach track $tracks {
    if {$track >= $edge || $edge - $track >= $reach} {
      continue
    }
    if {$vertical} {
      odb::dbObstruction_create $block $layer [expr {$track - $half}] $y_min [expr {$track + $half}] $y_max
    } else {
      odb::dbObstruction_create $block $layer $x_min [expr {$track - $half}] $x_max [expr {$track + $half}]
    }
    lappend closed [ord::dbu_to_microns [expr {$edge - $track}]]
  }
  utl::info FLW 51 "$layer_name: [llength $closed] tracks closed along the notch, at $closed um from its edge"
}

set notch [notch_box]
close_edge_tracks M7 $notch
close_edge_tracks M6 $notch

# DETAILED ROUTE
# The pass count is bounded, so that a routed database, with whatever
# violations are left, exists for the later stages and for sign-off's
# figures.
set reports $::env(BLOCK_DIR)/reports
detailed_route -save_guide_updates -verbose 1 -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION)

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is a record that
# nothing is found rather than a repair.
check_antennas -report_file $reports/antennas.rpt

write_db $::env(BLOCK_DIR)/5_2_detail_route.odb
