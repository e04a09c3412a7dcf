# CLOCK BALANCE
# The tree builder times a clock gate's subtree only roughly: after top-8's
# tree the hub's registers arrived in two groups about 100 ps apart, those
# behind the gates late and the free-running ones early, and 2,766 register
# inputs missed hold at FF. The lanes' registers sit behind their own tree,
# which the lane's view gives as its clock tree path.
#
# Each leaf net is a net that drives register clock pins, or a lane's clock
# pin. Its arrival is the mean of its sinks' latest arrivals at the slow
# corner, plus the lane's own tree for a lane pin. Nets that arrive more than
# window ps before the target get buffers in series at their driver, a few
# a round, until they are within the window. The target is the given
# percentile of the leaf nets' arrivals, weighted by their sinks.

# The mean of a lane view's clock tree paths (min and max, rise), in ps.
proc lane_tree_delay {library} {
  set file [open $library]
  set text [read $file]
  close $file
  set values {}
  foreach {- value} [regexp -all -inline \
      {timing_type : m(?:in|ax)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text] {
    lappend values $value
  }
  if {[llength $values] != 2} {
    error "no clock tree paths in $library"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc is_register {master} {
  return [expr {[string match SDFH* $master] || [string match DFF* $master]}]
}

# Leaf nets of a clock: a dict of net name to {sink count, mean arrival,
# sink pins, other loads}. Other loads are the tree's own buffers, gates and
# dummy loads on the same net, which a balance buffer leaves where they are.
proc clock_leaves {clock lane_delay} {
  set block [ord::get_db_block]
  set domain [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set domain [string map {\\ {}} [get_full_name $pin]] 1
  }
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sum 0.0
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[is_register $master] && [dict exists $domain [string map {\\ {}} $name]]} {
        set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
        lappend sinks $name
      } elseif {$master eq "rtu_lane"} {
        set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise] + $lane_delay}]
        lappend sinks $name
      } else {
        incr others
      }
    }
    if {[llength $sinks] > 0} {
      dict set leaves [$net getName] [list [llength $sinks] [expr {$sum / [llength $sinks]}] $sinks $others]
    }
  }
  return $leaves
}

# Puts a new buffer between the given sink pins and their net, near the
# net's driver, and returns the buffer's name. The edit is made in the
# database, which the timer follows.
proc balance_buffer {sinks master location} {
  set block [ord::get_db_block]
  set index [incr ::balance_index]
  set iterms {}
  foreach name $sinks {
    set slash [string last / $name]
    lappend iterms [[$block findInst [string range $name 0 [expr {$slash - 1}]]] \
      findITerm [string range $name [expr {$slash + 1}] end]]
  }
  set old [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_balance_$index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_balance_net_$index]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  return [$buffer getName]
}

# The arrival below which the given fraction of sinks lies.
proc weighted_percentile {leaves fraction} {
  set entries {}
  set total 0
  dict for {name entry} $leaves {
    lappend entries $entry
    incr total [lindex $entry 0]
  }
  set seen 0
  foreach entry [lsort -real -index 1 $entries] {
    incr seen [lindex $entry 0]
    if {$seen >= $fraction * $total} {
      return [lindex $entry 1]
    }
  }
  return [lindex [lsort -real -index 1 $entries] end 1]
}

proc report_leaves {leaves label} {
  set histogram [dict create]
  dict for {name entry} $leaves {
    lassign $entry count arrival
    dict incr histogram [expr {int(floor($arrival / 20.0)) * 20}] $count
  }
  set line "BALANCE $label sinks by arrival (ps):"
  foreach bin [lsort -integer [dict keys $histogram]] {
    append line " $bin:[dict get $histogram $bin]"
  }
  puts $line
}

# The estimate command brings the parasitics up to date after each round.
proc balance_clock_leaves {clock lane_library percentile window step buffer max_per_round rounds
                           {estimate {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set lane_delay [lane_tree_delay $lane_library]
  puts "BALANCE lane tree delay [format %.1f $lane_delay] ps"
  {*}$estimate
  set leaves [clock_leaves $clock $lane_delay]
  report_leaves $leaves before
  set target [weighted_percentile $leaves $percentile]
  puts "BALANCE target [format %.1f $target] ps, window $window ps"
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set moved 0
    dict for {name entry} $leaves {
      lassign $entry count arrival sinks others
      set need [expr {$target - $window - $arrival}]
      if {$need <= 0} {
        continue
      }
      set net [$block findNet $name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "clock net $name has no driver"
      }
      set location [[$driver getInst] getLocation]
      set buffers [expr {min($max_per_round, int(ceil($need / $step)))}]
      # The first buffer takes only the sinks, and each further one goes
      # between the driver and the buffer before it. The first is as strong
      # as the leaf's own driver where that is a larger buffer: on a trial
      # tree (runs/top_route_21.rst) the balance's BUFx4 drove leaves of up to
      # 14 registers, and the lanes' clock pins in pairs, at 129 to 170 ps
      # of slew at SS, and top-19's sign-off found 128 clock pins over the
      # 60 ps limit at TT.
      set first $buffer
      set driver_master [[$driver getInst] getMaster]
      if {[string match BUF* [$driver_master getName]]
          && [$driver_master getWidth] > [[[ord::get_db] findMaster $buffer] getWidth]} {
        set first [$driver_master getName]
      }
      set loads $sinks
      for {set i 0} {$i < $buffers} {incr i} {
        set loads [list [balance_buffer $loads [expr {$i == 0 ? $first : $buffer}] $location]/A]
        incr added
      }
      incr moved
    }
    if {$moved == 0} {
      break
    }
    {*}$estimate
    set leaves [clock_leaves $clock $lane_delay]
    puts "BALANCE round $round: $moved nets delayed, $added buffers in all"
  }
  report_leaves $leaves after
  global_connect
  return $added
}

# LANES' STALL REGISTERS
# Each lane's copy of the stall register stands beside that lane's stall pin,
# far from the hub's register tree. On a trial tree of the lane's early views
# (runs/top_route_21.rst) those copies were clocked over wire buffers from the
# nearest leaf, 1,045 to 1,217 ps at SS against the hub's leaves at about
# 940 ps, and top-19's sign-off found lane_stall[3] the worst of the port
# registers' clock skew (0.958 ns against a mean of 0.82 ns). Each copy
# takes its clock from its own lane's clock net instead, through a buffer of
# its own beside it, and the balance then delays that leaf to the target
# with the others. Returns the number of registers moved.
proc clock_from_lanes {register_pattern buffer} {
  set block [ord::get_db_block]
  set lanes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rtu_lane"
        && [regexp {^g_lane\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
      dict set lanes $index $inst
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $register_pattern $name] || ![is_register [[$inst getMaster] getName]]} {
      continue
    }
    if {![regexp {\[(\d+)\]} $name -> index] || ![dict exists $lanes $index]} {
      error "no lane for the register $name"
    }
    set lane_net [[[dict get $lanes $index] findITerm clk] getNet]
    if {$lane_net eq "NULL" || [$lane_net getSigType] ne "CLOCK"} {
      error "lane $index has no clock net"
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] clock_lane_stall_$index]
    $driver setLocation {*}[$inst getLocation]
    $driver setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_lane_stall_net_$index]
    $net setSigType CLOCK
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$driver findITerm A] connect $lane_net
    [$driver findITerm Y] connect $net
    remove_unloaded_clock_buffers $old_net
    incr moved
  }
  return $moved
}

# Removes the buffers of a clock net that has lost its last load, and then
# those of the net before it, as long as each is left with no load.
proc remove_unloaded_clock_buffers {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        return
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# PROTECTING THE TREE
# The resizer's setup repair treats the clock tree's buffers as cells of the
# launch path: on a trial tree (runs/top_route_21.rst) repair_timing after
# the balance swapped and removed tree buffers, and 1,632 registers behind
# clock gates came out 60 to 80 ps before the target, where the balance had
# left every leaf within 20 ps of it. Every buffer and inverter that drives
# a clock net is held from the resizer before repair (the flag stays in the
# database). The clock gates are not: held, they stop repair_design from
# buffering their enables (RSZ-3006), and ICG* is barred from resizing.
# Returns the number of cells newly held.
proc protect_clock_tree {} {
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]
          && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setDoNotTouch 1
        incr held
      }
    }
  }
  return $held
}

# Buffer names continue from any earlier balance of the same block.
set ::balance_index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_balance_(\d+)$} [$inst getName] -> index]} {
    set ::balance_index [expr {max($::balance_index, $index)}]
  }
}
