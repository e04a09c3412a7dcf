# TARGETS
set max_utilization 0.58
set pin_edge north
set pin_layers {M3 M5}
set supply_layer M5
set top_layer M5
set scan_chains 4
set tap_reach 30.0

set passed 0
set failed 0
proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# SETTINGS
# The flow's own settings, as make reads them from the lane's makefile.
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(LANE_\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {LANE_UTILIZATION LANE_PIN_EDGE LANE_PIN_LAYERS LANE_SUPPLY_LAYER LANE_MIN_ROUTING_LAYER
              LANE_MAX_ROUTING_LAYER LANE_SCAN_CHAINS} {
  if {![dict exists $settings $name]} {
    verdict 0 "settings" "$name is not set in $::env(CHECK_SETTINGS)"
    dict set settings $name ""
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
proc level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    return 99
  }
  return [$layer getRoutingLevel]
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set first [dict get $settings LANE_MIN_ROUTING_LAYER]
set last [dict get $settings LANE_MAX_ROUTING_LAYER]
verdict [expr {[level $first] >= [level M1] && [level $last] <= [level $top_layer] && [level $first] <= [level $last]}] \
  "routing layers" "flow routes signals on $first to $last, the lane on M1 to $top_layer"
verdict [expr {[dict get $settings LANE_SUPPLY_LAYER] eq $supply_layer}] \
  "supply layer" "flow puts supply pins on [dict get $settings LANE_SUPPLY_LAYER], the lane on $supply_layer"
set planned_layers [dict get $settings LANE_PIN_LAYERS]
set foreign [llength [lsearch -all -not -inline -regexp $planned_layers "^([join $pin_layers |])$"]]
verdict [expr {[llength $planned_layers] > 0 && $foreign == 0}] \
  "pin layers" "flow puts pins on $planned_layers, the lane on $pin_layers"
verdict [expr {[dict get $settings LANE_PIN_EDGE] eq $pin_edge}] \
  "pin edge" "flow puts pins on the [dict get $settings LANE_PIN_EDGE] edge, the lane on the $pin_edge edge"
verdict [expr {[string is double -strict [dict get $settings LANE_UTILIZATION]] && [dict get $settings LANE_UTILIZATION] <= $max_utilization}] \
  "planned utilization" "flow sizes the core for [dict get $settings LANE_UTILIZATION], at most $max_utilization"
verdict [expr {[dict get $settings LANE_SCAN_CHAINS] eq $scan_chains}] \
  "planned chains" "flow stitches [dict get $settings LANE_SCAN_CHAINS] chains, the lane has $scan_chains"

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
verdict [expr {$utilization <= $max_utilization}] "utilization" \
  [format "%.1f um2 of cells and taps in a core of %.1f um2, %.3f (at most %.2f)" $cell_area $core_area $utilization $max_utilization]
verdict [expr {$unplaced == 0}] "placed" "$unplaced instances are not placed"

# PINS
set die [$block getDieArea]
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_layer} {
          lappend wrong "[$bterm getName] on $layer"
        }
        continue
      }
      incr signal_pins
      set on_edge [expr {[$box yMax] == [$die yMax] && [$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax]}]
      if {$layer ni $pin_layers || !$on_edge} {
        lappend wrong [format "%s on %s at (%.3f %.3f)" [$bterm getName] $layer [microns [$box xMin]] [microns [$box yMin]]]
      }
    }
  }
  if {!$supply && [llength [$bterm getBPins]] == 0} {
    lappend wrong "[$bterm getName] has no pin"
  }
}
verdict [expr {[llength $wrong] == 0}] "pins" \
  "[llength $wrong] of $signal_pins signal pins off the $pin_edge edge or off $pin_layers, or supply pins off $supply_layer: [lrange $wrong 0 4]"

# LAYERS IN USE
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [level $top_layer]} {
        lappend high "[$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [level $top_layer]} {
        lappend high "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] "wires" "[llength $high] wires above $top_layer: [lrange [lsort -unique $high] 0 4]"

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN of its flops, across
# buffers and inverters that repair may add, to scan_out[k].
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
verdict [expr {$chain_ports == $scan_chains}] "chain ports" "$chain_ports scan inputs for $scan_chains chains"
set broken {}
set lengths {}
for {set chain 0} {$chain < $chain_ports} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set loads [lsearch -all -inline -index 0 [next_loads $net] flop]
    set ports [lsearch -all -inline -index 1 -glob [next_loads $net] scan_out*]
    if {[llength $ports]} {
      set end [lindex $ports 0 1]
      break
    }
    if {[llength $loads] != 1} {
      lappend broken "chain $chain has [llength $loads] scan loads after $length flops"
      break
    }
    set inst [lindex $loads 0 1]
    dict incr scan_flops [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at '$end'"
  }
  lappend lengths $length
}
verdict [expr {[llength $broken] == 0}] "chains" "lengths $lengths [join $broken {, }]"
set missing [dict keys [dict filter $scan_flops value 0]]
set repeated [dict keys [dict filter $scan_flops script {name count} {expr {$count > 1}}]]
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
verdict [expr {[llength $missing] == 0 && [llength $repeated] == 0 && $plain == 0}] "scan flops" \
  "[dict size $scan_flops] scan flops, [llength $missing] on no chain, [llength $repeated] on more than one, $plain flops without scan"
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set i 0} {$i < [llength $enable_nets]} {incr i} {
  foreach iterm [[lindex $enable_nets $i] getITerms] {
    if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend enable_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ni $enable_nets} {
    incr loose
  }
}
verdict [expr {$loose == 0}] "scan enable" "$loose scan flops or clock gates with SE off scan_en"

# TAPS
# Every row needs a tap within reach of each cell along both wells, so taps of
# the row and of its neighbours are taken together.
set rows [lsort -real -index 0 [lmap row [$block getRows] {list [microns [lindex [$row getOrigin] 1]] $row}]]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps [microns $y] [microns $x]
  }
}
set far {}
set row_height [microns [[[lindex $rows 0 1] getSite] getHeight]]
foreach entry $rows {
  lassign $entry y row
  set xs {}
  foreach near [list [expr {$y - $row_height}] $y [expr {$y + $row_height}]] {
    foreach key [dict keys $taps] {
      if {abs($key - $near) < 0.001} {
        lappend xs {*}[dict get $taps $key]
      }
    }
  }
  set xs [lsort -real $xs]
  set box [$row getBBox]
  set edges [concat [microns [$box xMin]] $xs [microns [$box xMax]]]
  set worst 0.0
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set gap [expr {[lindex $edges $i] - [lindex $edges $i-1]}]
    set reach [expr {$i == 1 || $i == [llength $edges] - 1 ? $gap : $gap / 2}]
    set worst [expr {max($worst, $reach)}]
  }
  if {[llength $xs] == 0 || $worst > $tap_reach} {
    lappend far [format "row at %.2f (%.1f um)" $y $worst]
  }
}
verdict [expr {[dict size $taps] > 0 && [llength $far] == 0}] "taps" \
  "[llength [concat {*}[dict values $taps]]] taps in [llength $rows] rows, [llength $far] rows out of reach [lrange $far 0 4]"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
