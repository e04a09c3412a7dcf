# HOLD FIX
# The resizer's hold repair on top-12's global route managed 180 rounds in
# 7 minutes against 4,040 failing endpoints, so the short paths get chains
# of hold buffers here, a whole chain for each short path in one pass. A
# cell input is delayed only as far as its setup slack at the slow corner
# allows, taking a cell there as slow_factor times its delay at FF. The hold buffers
# are on the flow's dont-use list, which keeps them from the resizer.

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

# Returns {inputs cells paths}: the cell inputs that took a chain, the cells
# added and the paths found within the margin in this round.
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
proc fix_hold_round {margin cell_delay slow_factor setup_reserve master max_chain} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  # The paths are read in full first: a setup query or an edit invalidates
  # them.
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
  set fixes [dict create]
  foreach {slack pins} $short {
    set need [expr {$margin - $slack}]
    set best NULL
    set best_room -1e30
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [dict exists $::hold_refused [hold_pin_name $iterm]]} {
        continue
      }
      set room [expr {([get_property $pin slack_max] - $setup_reserve) / $slow_factor}]
      if {$room > $best_room} {
        set best $iterm
        set best_room $room
      }
      if {$room >= $need} {
        break
      }
    }
    if {$best eq "NULL"} {
      continue
    }
    set count [expr {min($max_chain, int(ceil(min($need, $best_room) / $cell_delay)))}]
    if {$count > 0 && (![dict exists $fixes $best] || [dict get $fixes $best] < $count)} {
      dict set fixes $best $count
    }
  }
  set cells 0
  dict for {iterm count} $fixes {
    dict lappend ::hold_chains [hold_pin_name $iterm] \
      {*}[hold_chain $iterm [[ord::get_db] findMaster $master] $count]
    incr cells $count
  }
  return [list [dict size $fixes] $cells [llength $paths]]
}

proc hold_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# SETUP CHECK OF THE CHAINS
# A chain is counted at a light load, but its cells are legalized where
# there is room, may drive a longer wire than counted, and a round puts
# thousands in at once. On top-17's trial global route (early lane views)
# chains at the shell port's register inputs left setup at -252 ps. So once
# a round is timed on the routes, a chained input whose setup slack at the
# slow corner has fallen below zero gives back cells, the one next to the
# input first, as many as the deficit counts, and takes no chain again.
# Returns the number of cells removed.
proc trim_hold_chains {cell_delay slow_factor} {
  set block [ord::get_db_block]
  set removed 0
  dict for {name cells} $::hold_chains {
    set slack [get_property [get_pins $name] slack_max]
    if {$slack >= 0} {
      continue
    }
    set count [expr {min([llength $cells], int(ceil(-$slack / ($cell_delay * $slow_factor))))}]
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

set ::hold_chains [dict create]
set ::hold_refused [dict create]
set ::hold_index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold_delay_(\d+)$} [$inst getName] -> index]} {
    set ::hold_index [expr {max($::hold_index, $index)}]
  }
}
