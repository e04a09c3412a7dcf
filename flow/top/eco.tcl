# The top's ECO: the threshold swaps for setup that the lane has too
# (flow/route/eco.tcl), then swaps for slew on the extracted parasitics.
source $::env(PROJECT_DIR)/flow/route/eco.tcl

# SLEW
# The global-route stage repairs slew on the routes' estimate with a margin,
# yet on top-16's extracted routes sign-off found 23 pins over the 320 ps
# limit at SS (worst 391 ps), all driven by placement's and the tree stage's
# buffers. A routed cell can only change to a twin of the same footprint, so
# each net with a pin within 10% of its limit at the slow corner gets its
# driver in SLVT, which drives about a quarter harder. As for setup, a swap
# that brings a short path within the hold margin at the fast corner is
# undone, and clock nets are left as the tree built them.
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      utl::error FLW 34 "slew report line not understood: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # A port: its driver is outside the top.
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  return [dict values $drivers]
}

# 320 ps is the max_transition of the kit's SS libraries.
set_max_transition [expr {0.9 * 320.0}] [current_design]
proc hold_cells {} {
  set names [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_MARGIN) -corner fast] {
    foreach inst [path_insts $path] {
      dict set names [$inst getName] $inst
    }
  }
  return $names
}

set slew_cells [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set drivers [slew_drivers]
  set swapped 0
  foreach inst $drivers {
    set name [$inst getName]
    set faster [twin [$inst getMaster] SL]
    if {$faster eq "NULL" || $faster eq [$inst getMaster] || [dict exists $kept_cells $name]
        || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    $inst swapMaster $faster
    dict set slew_cells $name [$faster getName]
    incr swapped
  }
  set undone 0
  dict for {name inst} [hold_cells] {
    if {[dict exists $slew_cells $name]} {
      $inst swapMaster [twin [$inst getMaster] L]
      dict unset slew_cells $name
      dict set kept_cells $name 1
      incr undone
    }
  }
  utl::info FLW 35 "slew round $round: [llength $drivers] drivers of nets within 10% of the slew limit,\
 $swapped cells to SLVT, $undone undone for hold"
  if {$swapped == 0} {
    break
  }
}
utl::info FLW 36 "[dict size $slew_cells] drivers swapped to SLVT for slew"

# REPORTS
# The slew report keeps the 10% margin. The slew swaps join the setup swaps
# in the script that the final stage applies.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set script [open $::env(BLOCK_DIR)/5_3_eco.tcl a]
foreach {name master} $slew_cells {
  puts $script [list swap_master $name $master]
}
close $script
