# HOLD FIX
# The resizer's hold repair on top-12's global route managed 180 rounds in
# 7 minutes against 4,040 failing endpoints, so the short paths get chains
# of hold buffers here, a whole chain for each short path in one pass. A
# cell input is delayed only as far as its setup slack at the slow corner
# allows, taking a cell there as slow_factor times its delay at FF. The hold
# buffers are on the flow's dont-use list, which keeps them from the
# resizer.
#
# Planning and editing run in separate sessions (flow/top/hold.tcl): a
# session that times the global routes only reads and writes a plan, and a
# session that edits the netlist times nothing. On top-18's netlist every
# session that timed global routes after chains had gone in, or after the
# router had run with chains added, crashed OpenROAD in the timer's
# required-time search (signal 11, ORD-2018), while sessions that only
# timed, and sessions that edited and timed on placement's estimate, did
# not (runs/top_route_19.rst).
#
# The chains and the inputs that gave theirs back are kept from round to
# round in a state file: a dict from a cell input (instance/pin) to its
# chain's cell names, the one next to the input first.

proc hold_state_read {file} {
  set ::hold_chains [dict create]
  set ::hold_refused [dict create]
  set ::hold_index 0
  if {[file exists $file]} {
    source $file
  }
}

proc hold_state_write {file} {
  set out [open $file w]
  puts $out "set ::hold_chains [list $::hold_chains]"
  puts $out "set ::hold_refused [list $::hold_refused]"
  puts $out "set ::hold_index $::hold_index"
  close $out
}

proc hold_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc hold_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  return $iterm
}

# PLANS (timing sessions)
#
# Returns {trims fixes paths}: trims and fixes are dicts from a cell input
# to a number of cells, paths the number of hold paths within the margin.
#
# A chain is counted at a light load, but its cells are legalized where
# there is room, may drive a longer wire than counted, and a round puts
# thousands in at once. On top-17's trial global route (early lane views)
# chains at the shell port's register inputs left setup at -252 ps. So a
# chained input whose setup slack at the slow corner has fallen below zero
# gives back cells, the one next to the input first, as many as the deficit
# counts, and takes no chain again.
#
# A chain delays every path into the pin where it stands. At a register's
# input that pin is shared with the paths that bound its setup, such as a
# multiplexer's select behind a late input, and top-15's first global route
# left 789 register inputs short of hold with no setup slack to give. So
# each short path takes its chain at the last cell input along it whose
# setup slack allows the whole chain, and at the one with the most room
# where none does. An input that gave its chain back for setup is passed
# over, so the path takes its chain further up. On top-17 the inputs that
# were refused kept the worst hold misses (u_ray_store into u_bcast, -28.9 ps
# at FF at sign-off).
proc plan_hold_round {margin cell_delay slow_factor setup_reserve max_chain chain} {
  set trims [dict create]
  dict for {name cells} $::hold_chains {
    if {[llength $cells] == 0} {
      continue
    }
    set slack [get_property [get_pins $name] slack_max]
    if {$slack >= 0} {
      continue
    }
    dict set trims $name [expr {min([llength $cells], int(ceil(-$slack / ($cell_delay * $slow_factor))))}]
    dict set ::hold_refused $name 1
  }
  set fixes [dict create]
  if {!$chain} {
    return [list $trims $fixes 0]
  }
  set paths [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  # The paths are read in full first: a setup query invalidates them.
  set short {}
  foreach path $paths {
    # The first point is the launching register's clock pin or a port.
    set pins {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
    lappend short [get_property $path slack] [lreverse $pins]
  }
  foreach {slack pins} $short {
    set need [expr {$margin - $slack}]
    set best ""
    set best_room -1e30
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set name [hold_pin_name $iterm]
      if {[dict exists $::hold_refused $name]} {
        continue
      }
      set room [expr {([get_property $pin slack_max] - $setup_reserve) / $slow_factor}]
      if {$room > $best_room} {
        set best $name
        set best_room $room
      }
      if {$room >= $need} {
        break
      }
    }
    if {$best eq ""} {
      continue
    }
    set count [expr {min($max_chain, int(ceil(min($need, $best_room) / $cell_delay)))}]
    if {$count > 0 && (![dict exists $fixes $best] || [dict get $fixes $best] < $count)} {
      dict set fixes $best $count
    }
  }
  return [list $trims $fixes [llength $paths]]
}

# EDITS (sessions without timing)

# Gives back the planned number of each chain's cells, the one next to the
# input first. Returns the number of cells removed.
proc apply_trims {trims} {
  set block [ord::get_db_block]
  set removed 0
  dict for {name count} $trims {
    set cells [dict get $::hold_chains $name]
    foreach cell [lrange $cells 0 [expr {$count - 1}]] {
      set inst [$block findInst $cell]
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
    dict set ::hold_chains $name [lrange $cells $count end]
    dict set ::hold_refused $name 1
  }
  return $removed
}

# Puts count delay cells in series in front of a cell input and returns
# their names, the cell next to the input first.
proc hold_chain {iterm master count} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] - x y
  set load $iterm
  set names {}
  for {set i 0} {$i < $count} {incr i} {
    set index [incr ::hold_index]
    set cell [odb::dbInst_create $block $master hold_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set wire [odb::dbNet_create $block hold_delay_net_$index]
    $load disconnect
    $load connect $wire
    [$cell findITerm Y] connect $wire
    [$cell findITerm A] connect $net
    set load [$cell findITerm A]
    lappend names [$cell getName]
  }
  return $names
}

# Puts in the planned chains. A chain that already stands at an input is
# lengthened. Returns the number of cells added.
proc apply_fixes {fixes master} {
  set cells 0
  dict for {name count} $fixes {
    set iterm [hold_iterm $name]
    # A chained input's chain begins at the first cell's input.
    if {[dict exists $::hold_chains $name] && [llength [dict get $::hold_chains $name]] > 0} {
      set last [lindex [dict get $::hold_chains $name] end]
      set iterm [[[ord::get_db_block] findInst $last] findITerm A]
    }
    dict lappend ::hold_chains $name {*}[hold_chain $iterm [[ord::get_db] findMaster $master] $count]
    incr cells $count
  }
  return $cells
}
