source $::env(BLOCK_OPEN)
source $::env(PROJECT_DIR)/flow/top/hold_fix.tcl

# ROUTED ECO
# The hold stage plans its chains on the global routes, where a register
# input shared by several short paths often lacks the setup slack for a whole
# chain. On top-22 every broadcast bit multiplexes eight ray-store entries:
# bcast_tmin[4]/D showed 61.1 ps of setup slack on the global routes and
# 146.2 ps after extraction, so the chains went one entry's branch a round,
# and sign-off found hold 19.6 ps short at FF on 29 such endpoints. The same
# run left the load-bus register u_shell_loader.load_data[215], an SDFHx1,
# driving 21.3 fF at a 236 ps slew on the worst setup path (-18.7 ps at SS),
# and 6 pins over the slew limit at SS after the ECO's threshold swaps.
#
# This stage works on the routed database with the ECO's threshold swaps
# (flow/top/eco.tcl) applied and its parasitics extracted:
#   plan   plans the next stronger master, of the same function and
#          threshold, for the cell with the slowest output on each path
#          within the setup margin at SS and for the driver of each net with
#          a pin within 10% of the slew limit at SS (two masters up where
#          the pin is over the limit), moves the clock pin of each register
#          that launches a setup miss late to the input net of its leaf
#          buffer, then plans hold chains of whole cells at cell inputs
#          whose setup slack takes them (plan_eco_hold). It
#          times and edits nothing else: a master of another
#          footprint, swapped in a session that has not routed, stopped
#          OpenROAD in the global router's callback (a probe on top-22).
#   apply  applies the swaps and the plan without timing, legalizes the new
#          and resized cells with every other cell locked, removes the wires
#          of the nets whose pins changed or moved, and routes those nets
#          again, globally and in detail, around the wiring that stands.
# The final stage opens the database that this stage writes.
set dir $::env(BLOCK_DIR)/eco_route
set step $::env(ECO_STEP)
# An HB4xp67 with a light load takes about 30 ps at FF and 91.5 ps at SS on
# the routed top (top-23's first pass), hence the slow factor.
set hold_margin $::env(ECO_CHAIN_MARGIN)
set cell_delay 30
set slow_factor 3.2
set setup_reserve 20
set max_chain 8
set hold_master HB4xp67_ASAP7_75t_L
set slew_limit [expr {0.9 * 320.0}]
# Sign-off holds clock pins to 60 ps at TT. Lane-16's two pins over it
# (61.4 ps) read 67.2 ps at SS, and its next worst 42.0 ps.
set clock_slew_limit 50.0

open_block $::env(BLOCK_DIR)/5_2_detail_route.odb built
source $::env(PROJECT_DIR)/flow/route/swap.tcl
source $::env(BLOCK_DIR)/5_3_eco.tcl

# Masters that the repair may use, as open.tcl's dont-use list leaves them.
proc usable_master {name} {
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# The next stronger master of the same function and threshold, with the
# same pin names, or NULL.
proc stronger_master {master} {
  if {![regexp {^(.+)x([0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(L|SL)$} [$master getName] -> base drive - vt]} {
    return NULL
  }
  set drive [string map {p .} $drive]
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  set pins [lsort $pins]
  set best NULL
  set best_drive 1e9
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      if {![regexp {^(.+)x([0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(L|SL)$} $name -> other_base other_drive - other_vt]} {
        continue
      }
      set other_drive [string map {p .} $other_drive]
      if {$other_base ne $base || $other_vt ne $vt || $other_drive <= $drive
          || $other_drive >= $best_drive || ![usable_master $name]} {
        continue
      }
      set other_pins {}
      foreach mterm [$other getMTerms] {
        lappend other_pins [$mterm getName]
      }
      if {[lsort $other_pins] ne $pins} {
        continue
      }
      set best $other
      set best_drive $other_drive
    }
  }
  return $best
}

# The pin of a cell by its library name, or an empty string.
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# The clock gate or port above a clock net: the first driver, going up
# through the tree's buffers, that is not a buffer.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The buffer that drives a net, or NULL.
proc net_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Manhattan distance between the centres of two instances, in microns.
proc inst_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set dx [expr {abs(([$box_a xMin] + [$box_a xMax]) - ([$box_b xMin] + [$box_b xMax])) / 2.0}]
  set dy [expr {abs(([$box_a yMin] + [$box_a yMax]) - ([$box_b yMin] + [$box_b yMax])) / 2.0}]
  return [ord::dbu_to_microns [expr {round($dx + $dy)}]]
}

# HOLD PLAN
# The hold stage's planner (plan_hold_round in flow/top/hold_fix.tcl) looks
# at the worst path into each endpoint and may put a chain where the setup
# slack has room for less than one whole cell. On the routed top its one
# pass left other branches of the broadcast multiplexers short (u_ray_store
# .origin[2][47] into bcast_origin[47], -5.3 ps at FF, where a chain went on
# another branch's input), and one cell at an input with room for a part of
# it cost u_issue.head_key[6] 91.5 ps at SS (-31.8 ps; top-23's first pass).
# So here every path within the margin into an endpoint counts, up to
# sixteen through distinct pins, each path takes its whole chain at the
# input nearest its endpoint whose setup slack at SS, less the reserve,
# takes that many cells at the slow factor, and a path with no such input
# takes as many whole cells as the roomiest input takes, or none.
proc plan_eco_hold {margin cell_delay slow_factor reserve max_chain {from {}}} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 16 -unique_paths_to_endpoint -slack_max $margin {*}$from]
  # The paths are read in full first: a setup query invalidates them.
  set short {}
  foreach path $paths {
    set pins {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
    lappend short [get_property $path slack] [lreverse $pins]
  }
  set fixes [dict create]
  set unplanned 0
  foreach {slack pins} $short {
    set count [expr {min($max_chain, int(ceil(($margin - $slack) / double($cell_delay))))}]
    set chosen ""
    set best ""
    set best_cells 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set cells [expr {int(floor(([get_property $pin slack_max] - $reserve) / ($slow_factor * $cell_delay)))}]
      if {$cells >= $count} {
        set chosen [hold_pin_name $iterm]
        break
      }
      if {$cells > $best_cells} {
        set best [hold_pin_name $iterm]
        set best_cells $cells
      }
    }
    if {$chosen eq ""} {
      if {$best eq ""} {
        incr unplanned
        continue
      }
      set chosen $best
      set count $best_cells
    }
    if {![dict exists $fixes $chosen] || [dict get $fixes $chosen] < $count} {
      dict set fixes $chosen $count
    }
  }
  return [list $fixes [llength $paths] $unplanned]
}

switch $step {
  plan {
    file mkdir $dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $dir/plan.spef
    read_spef $dir/plan.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set sizes [dict create]
    # SETUP: on each path within the margin, the cell whose output slews
    # slowest among those with a stronger master, clock gates aside.
    set setup_paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN) -corner slow]
    set setup_cells {}
    foreach path $setup_paths {
      # Cells without a stronger master are passed over. Top-23's worst
      # path slewed slowest at a NOR2x2, and lane-16's plan found no cell to
      # size on its 5 paths within the margin.
      set worst ""
      set worst_slew -1
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] || [stronger_master $master] eq "NULL"} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
          set worst $inst
          set worst_slew $slew
        }
      }
      if {$worst ne ""} {
        lappend setup_cells $worst
      }
    }
    foreach inst $setup_cells {
      dict set sizes [$inst getName] [[stronger_master [$inst getMaster]] getName]
    }
    set setup_sized [dict size $sizes]
    utl::info FLW 53 "[llength $setup_paths] endpoints within $::env(ECO_SETUP_MARGIN) ps of setup,\
 $setup_sized cells to size up"

    # SLEW: the driver of each net with a pin within 10% of the limit at SS,
    # two masters up where the pin is over the limit itself.
    set_max_transition $slew_limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner slow
    set text [sta::redirect_string_end]
    set drivers [dict create]
    set over [dict create]
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line]
          || [regexp {^-+$} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name slew]} {
        utl::error FLW 56 "slew report line not understood: $line"
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set name [$inst getName]
        dict set drivers $name $inst
        if {![dict exists $over $name]} {
          dict set over $name 0
        }
        if {$slew > 320.0} {
          dict set over $name 1
        }
      }
    }
    dict for {name inst} $drivers {
      set stronger [stronger_master [$inst getMaster]]
      if {$stronger ne "NULL" && [dict get $over $name]} {
        set strongest [stronger_master $stronger]
        if {$strongest ne "NULL"} {
          set stronger $strongest
        }
      }
      if {$stronger ne "NULL" && ![dict exists $sizes $name]} {
        dict set sizes $name [$stronger getName]
      }
    }
    utl::info FLW 57 "[dict size $drivers] drivers of nets within 10% of the slew limit,\
 [expr {[dict size $sizes] - $setup_sized}] more cells to size up"

    # CLOCK SLEW: the driver of each clock net with a register clock pin
    # over the clock limit at SS, two masters up.
    set clock_drivers [dict create]
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $clock_slew_limit} {
        continue
      }
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        dict set clock_drivers [$inst getName] $inst
      }
    }
    set before [dict size $sizes]
    dict for {name inst} $clock_drivers {
      set stronger [stronger_master [$inst getMaster]]
      if {$stronger ne "NULL" && [stronger_master $stronger] ne "NULL"} {
        set stronger [stronger_master $stronger]
      }
      if {$stronger ne "NULL"} {
        dict set sizes $name [$stronger getName]
      }
    }
    utl::info FLW 58 "[dict size $clock_drivers] clock drivers with a pin over $clock_slew_limit ps at SS,\
 [expr {[dict size $sizes] - $before}] to size up"

    # LAUNCH CLOCKS
    # A register that launches a setup miss is clocked from its leaf
    # buffer's input net instead. On lane-18 all 45 misses after the
    # swaps (-26.3 ps) came from origin[87] and origin[55], whose clock
    # reaches them 19 ps after the capturing registers' at SS, and no cell
    # on those paths had a stronger master. The move takes the buffer's delay (gain) off the
    # register's clock at each corner: its own input loses that much hold
    # and setup, and the paths it launches that much hold, so the hold plan
    # counts the gain at FF into both.
    set clock_moves [dict create]
    set move_fixes [dict create]
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 0 -corner slow] {
      lappend ends [get_property $path startpoint] [get_property $path endpoint]
    }
    set seen {}
    foreach {start end} $ends {
      if {[get_property $start is_port]} {
        continue
      }
      set register [get_cells -of_objects $start]
      set name [get_full_name $register]
      if {$name in $seen} {
        continue
      }
      lappend seen $name
      set launch_clock [cell_pin $register CLK]
      set capture_clock [expr {[get_property $end is_port] ? "" : [cell_pin [get_cells -of_objects $end] CLK]}]
      if {$launch_clock eq "" || $capture_clock eq ""} {
        continue
      }
      set leaf [sta::sta_to_db_net [get_nets -of_objects $launch_clock]]
      set buffer NULL
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set buffer_input [$buffer findITerm A]
      set parent [$buffer_input getNet]
      set input_pin [get_pins [$buffer getName]/A]
      set gain_slow [expr {[get_property $launch_clock arrival_max_rise] - [get_property $input_pin arrival_max_rise]}]
      set gain_fast [expr {[get_property $launch_clock arrival_min_rise] - [get_property $input_pin arrival_min_rise]}]
      set late [expr {[get_property $launch_clock arrival_max_rise] - [get_property $capture_clock arrival_max_rise]}]
      # The register's data input keeps the hold margin with the gain
      # taken off, in whole cells that its setup slack takes.
      set data {}
      foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          lappend data $pin
        }
      }
      set room 1
      foreach pin $data {
        set hold [expr {[get_property $pin slack_min] - $gain_fast}]
        set cells [expr {$hold < $hold_margin ? int(ceil(($hold_margin - $hold) / double($cell_delay))) : 0}]
        set setup [expr {[get_property $pin slack_max] - $gain_slow - $setup_reserve}]
        if {$setup < $cells * $slow_factor * $cell_delay} {
          set room 0
        }
        if {$cells > 0} {
          dict set move_fixes [hold_pin_name [sta::sta_to_db_pin $pin]] $cells
        }
      }
      if {!$room} {
        foreach pin $data {
          dict unset move_fixes [hold_pin_name [sta::sta_to_db_pin $pin]]
        }
        continue
      }
      lassign [plan_eco_hold [expr {$hold_margin + $gain_fast}] $cell_delay $slow_factor $setup_reserve \
        $max_chain [list -from $register]] launched
      dict for {pin cells} $launched {
        dict set move_fixes $pin $cells
      }
      dict set clock_moves [[sta::sta_to_db_inst $register] getName] [$parent getName]
      utl::info FLW 59 "clock of $name moves ahead of [$buffer getName], [format %.1f $gain_slow] ps\
 earlier at SS, [format %.1f $gain_fast] ps at FF, [format %.1f $late] ps after the capturing register"
    }

    # FAR SINKS
    # A register whose clock pin is over the clock limit at SS and stands
    # more than twice as far from its leaf buffer as the net's other sinks
    # on average (and more than 30 um) moves to the nearest leaf buffer of
    # the same clock gate that stands at most half as far from it and whose
    # output arrival at SS and FF lies within 10 ps of its own leaf's, if
    # the slacks at its inputs and of the paths it launches take the
    # difference. On lane-18 the tree builder hung
    # u_ctrl.context_tmin[2][12] on a leaf whose buffer and 8 other sinks
    # stand 60 to 90 um away: 89.1 ps at TT at sign-off against 60 ps, with
    # the buffer already a BUFx24.
    set leaf_nets [dict create]
    foreach pin [all_registers -clock_pins] {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set leaf_nets [$net getName] $net
    }
    set leaves {}
    dict for {name net} $leaf_nets {
      set buffer [net_buffer $net]
      if {$buffer ne "NULL"} {
        lappend leaves $net $buffer
      }
    }
    set roots [dict create]
    foreach {net buffer} $leaves {
      dict set roots [$net getName] [clock_root $net]
    }
    set sink_moves 0
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $clock_slew_limit} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set register [sta::sta_to_db_inst $cell]
      if {[dict exists $clock_moves [$register getName]]} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set buffer [net_buffer $net]
      if {$buffer eq "NULL" || ![dict exists $roots [$net getName]]} {
        continue
      }
      set own [inst_distance $register $buffer]
      set others {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $register} {
          lappend others [inst_distance [$iterm getInst] $buffer]
        }
      }
      if {$others eq ""} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$others] / double([llength $others])}]
      if {$own <= 30.0 || $own <= 2.0 * $mean} {
        continue
      }
      set root [dict get $roots [$net getName]]
      set output [get_pins [$buffer getName]/Y]
      set slow [get_property $output arrival_max_rise]
      set fast [get_property $output arrival_min_rise]
      set best ""
      set best_distance [expr {$own / 2.0}]
      foreach {candidate other} $leaves {
        if {$candidate eq $net || [dict get $roots [$candidate getName]] ne $root} {
          continue
        }
        set distance [inst_distance $register $other]
        if {$distance >= $best_distance} {
          continue
        }
        set other_output [get_pins [$other getName]/Y]
        set shift_slow [expr {[get_property $other_output arrival_max_rise] - $slow}]
        set shift_fast [expr {[get_property $other_output arrival_min_rise] - $fast}]
        if {abs($shift_slow) > 10.0 || abs($shift_fast) > 10.0} {
          continue
        }
        # A later clock costs the register's inputs hold and the paths it
        # launches setup; an earlier one the reverse.
        set room 1
        foreach data [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $data lib_pin_name] eq "CLK"} {
            continue
          }
          if {[get_property $data slack_max] + $shift_slow < $setup_reserve
              || [get_property $data slack_min] - $shift_fast < $hold_margin} {
            set room 0
          }
        }
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          if {[get_property $out slack_max] - $shift_slow < $setup_reserve
              || [get_property $out slack_min] + $shift_fast < $hold_margin} {
            set room 0
          }
        }
        if {$room} {
          set best $candidate
          set best_distance $distance
          set best_shift [list $shift_slow $shift_fast]
        }
      }
      if {$best ne ""} {
        dict set clock_moves [$register getName] [$best getName]
        incr sink_moves
        utl::info FLW 64 "clock of [$register getName] moves from [$net getName] ([format %.1f $own] um from its\
 buffer, others [format %.1f $mean] um) to [$best getName] ([format %.1f $best_distance] um),\
 [format %+.1f [lindex $best_shift 0]] ps at SS, [format %+.1f [lindex $best_shift 1]] ps at FF"
      } else {
        utl::info FLW 65 "clock of [$register getName] stays on [$net getName] ([format %.1f $own] um from its buffer):\
 no leaf of the same gate at half the distance within 10 ps with room"
      }
    }

    # HOLD
    lassign [plan_eco_hold $hold_margin $cell_delay $slow_factor $setup_reserve $max_chain] \
      fixes paths unplanned
    dict for {pin cells} $move_fixes {
      if {![dict exists $fixes $pin] || [dict get $fixes $pin] < $cells} {
        dict set fixes $pin $cells
      }
    }
    set add 0
    dict for {name count} $fixes {
      incr add $count
    }
    utl::info FLW 54 "routed ECO plan: [dict size $sizes] cells sized up, $paths hold paths within\
 $hold_margin ps, $add hold cells at [dict size $fixes] inputs, $unplanned paths without room"
    set out [open $dir/plan.tcl w]
    puts $out "set sizes [list $sizes]"
    puts $out "set fixes [list $fixes]"
    puts $out "set clock_moves [list $clock_moves]"
    close $out
  }
  apply {
    source $dir/plan.tcl
    set block [ord::get_db_block]
    # Numbers of new chain cells follow the hold stage's.
    set ::hold_index 0
    foreach inst [$block getInsts] {
      if {[regexp {^hold_delay_([0-9]+)$} [$inst getName] -> index] && $index > $::hold_index} {
        set ::hold_index $index
      }
    }
    foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -start_incremental
    set moved [dict create]
    # The clock balance's buffers are dont_touch (flow/top/clock_balance.tcl),
    # so that no repair removes them; the plan sizes them on purpose.
    dict for {name master} $sizes {
      set inst [$block findInst $name]
      set keep [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch $keep
      dict set moved $name $inst
    }
    set touched [dict create]
    dict for {name parent} $clock_moves {
      set iterm [[$block findInst $name] findITerm CLK]
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
      set net [$block findNet $parent]
      $iterm disconnect
      $iterm connect $net
      dict set touched $parent $net
    }
    dict for {name count} $fixes {
      set iterm [hold_iterm $name]
      set net [$iterm getNet]
      dict set touched [$net getName] $net
      foreach cell [hold_chain $iterm [[ord::get_db] findMaster $hold_master] $count] {
        dict set moved $cell [$block findInst $cell]
      }
    }
    # Only the new and resized cells move in the legalization.
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    # The nets of the cells within 1 um of a new or resized cell, in its row
    # and the rows it touches, are routed again too, and so are those of the
    # cells within 1 um of each pin that the router found without an access
    # point (DRT-1231) in an earlier attempt, which the recipe lists in
    # access_pins: the router can stop on such a pin of a net that the ECO
    # did not touch.
    set reach [ord::microns_to_dbu 1.0]
    set boxes {}
    set centres $moved
    if {[file exists $dir/access_pins]} {
      set pins [open $dir/access_pins]
      set listed [split [string trim [read $pins]] "\n"]
      close $pins
      foreach pin $listed {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          utl::error FLW 60 "access pin $pin: no instance $name"
        }
        dict set centres $name $inst
      }
      utl::info FLW 61 "routed ECO: [llength $listed] pins without an access point in an earlier attempt"
    }
    dict for {name inst} $centres {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    set neighbours $centres
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach near $boxes {
        lassign $near x_min y_min x_max y_max
        if {[$box xMax] >= $x_min && [$box xMin] <= $x_max && [$box yMax] >= $y_min && [$box yMin] <= $y_max} {
          dict set neighbours [$inst getName] $inst
          break
        }
      }
    }
    dict for {name inst} $neighbours {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
    # ECO_REROUTE all removes every signal and clock wire and keeps the
    # routing guides, so that the detailed router routes the whole block
    # again, as the detail_route stage does. On the lane the router stopped
    # with DRT-1231 in its third pass, an hour in, in each of three routed
    # ECOs that kept the standing wires (lane-17 once, lane-18 twice), while
    # its whole route takes about 105 minutes.
    if {$::env(ECO_REROUTE) eq "all"} {
      if {[file exists $dir/access_pins]} {
        utl::error FLW 63 "routed ECO: the router stopped on a pin without an access point with every wire removed"
      }
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    } elseif {$::env(ECO_REROUTE) ne "nets"} {
      utl::error FLW 62 "ECO_REROUTE is $::env(ECO_REROUTE), expected nets or all"
    }
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    utl::info FLW 55 "routed ECO: [dict size $sizes] cells sized, [expr {[dict size $moved] - [dict size $sizes]}]\
 hold cells added, [dict size $touched] nets to route again"
    global_route -end_incremental
    set reports $::env(BLOCK_DIR)/reports
    detailed_route -verbose 1 -output_drc $reports/eco_route_drc.rpt \
      -droute_end_iter $::env(DRT_END_ITERATION)
    check_placement -verbose
    write_db $::env(BLOCK_DIR)/5_2_eco_route.odb
  }
  default {
    error "ECO_STEP is $step, expected plan or apply"
  }
}
