source $::env(BLOCK_OPEN)
open_block $::env(ROUTED_DB) built

# LAST SWAPS
# The routed ECO plans its edits on the routes it starts from and then
# routes again, the lane's whole block at once, so the slack it leaves is
# that of new wires: lane-19 ended 0.07 ps short of setup on one endpoint.
# Threshold swaps keep each cell's footprint and pins, so they need no
# routing: this stage times the routed database on its extracted
# parasitics and moves the cells of each path within the ECO's setup margin
# from LVT to their SLVT twins, round after round, undoing a swap that
# brings a short path within the hold margin at the fast corner. The final
# stage applies the swaps (5_4_last_swaps.tcl) to the routed database as it
# was saved, since extraction drops the router's patches from the loaded
# one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BLOCK_DIR)/5_4_last_swaps.spef
read_spef $::env(BLOCK_DIR)/5_4_last_swaps.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc slvt_twin {inst flavour} {
  if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base]} {
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  }
  return NULL
}

proc cells_of {path} {
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne ""} {
      lappend cells [sta::sta_to_db_inst $cell]
    }
  }
  return $cells
}

set swaps [dict create]
set held [dict create]
set round 0
while {[incr round] <= $::env(ECO_ROUNDS)} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN) -corner slow] {
    foreach inst [cells_of $path] {
      set faster [slvt_twin $inst SL]
      if {$faster eq "NULL" || $faster eq [$inst getMaster] || [dict exists $held [$inst getName]]
          || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      $inst swapMaster $faster
      dict set swaps [$inst getName] [$faster getName]
      incr changed
    }
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_MARGIN) -corner fast] {
    foreach inst [cells_of $path] {
      if {[dict exists $swaps [$inst getName]]} {
        $inst swapMaster [slvt_twin $inst L]
        dict unset swaps [$inst getName]
        dict set held [$inst getName] 1
        incr changed
      }
    }
  }
  utl::info FLW 66 "last swaps, round $round: [dict size $swaps] cells to SLVT, [dict size $held] kept for hold"
  if {$changed == 0} {
    break
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set script [open $::env(BLOCK_DIR)/5_4_last_swaps.tcl w]
puts $script "# Threshold swaps on the routed database, written by flow/route/last_swaps.tcl."
dict for {name master} $swaps {
  puts $script [list swap_master $name $master]
}
close $script
