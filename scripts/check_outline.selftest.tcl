set check_outline_library 1
source [file join [file dirname [info script]] check_outline.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
outline
set tech [ord::get_db_tech]
set missed {}

proc expect {case check} {
  puts "CASE $case"
  set failed [check_outline]
  if {$check ni $failed} {
    lappend ::missed $case
    puts "MISSED $case: the $check check passed"
  } else {
    puts "CAUGHT $case"
  }
}

proc lane_at {column_side row_side} {
  set chosen {}
  foreach inst [lanes] {
    set box [$inst getBBox]
    set key [expr {$column_side * [$box xMin] + $row_side * [$box yMin]}]
    if {$chosen eq "" || $key < [lindex $chosen 0]} {
      set chosen [list $key $inst]
    }
  }
  return [lindex $chosen 1]
}

# A fixed lane is released to move it and fixed again, so that the move is
# the only fault.
proc move_lane {inst x y {orientation ""}} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {$orientation ne ""} {
    $inst setOrient $orientation
  }
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Port names in the database escape their bus brackets.
proc term {name} {
  foreach candidate [$::block getBTerms] {
    if {[plain [$candidate getName]] eq $name} {
      return $candidate
    }
  }
  error "no port $name"
}

proc move_pin {name layer x y width height} {
  place_pin -pin_name [[term $name] getName] -layer $layer -location [list [um $x] [um $y]] \
    -pin_size [list [um $width] [um $height]]
}

proc pin_state {name} {
  set box [[lindex [[term $name] getBPins] 0] getBoxes]
  set shape [lindex $box 0]
  return [list $name [[$shape getTechLayer] getName] \
    [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}] \
    [expr {[$shape xMax] - [$shape xMin]}] [expr {[$shape yMax] - [$shape yMin]}]]
}

# BASELINE
# The untouched database must pass. Each case after it breaks one target,
# must fail the check it names, and puts the database back.
puts "CASE baseline"
set baseline [check_outline]
if {[llength $baseline] > 0} {
  puts "the untouched database fails: $baseline"
  exit 1
}

# TILES
set lane [lane_at 1 1]
set location [$lane getLocation]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

move_lane $lane [expr {$half_x + [ord::microns_to_dbu 5]}] [expr {$half_y + [ord::microns_to_dbu 5]}]
expect lane_in_notch notch
move_lane $lane {*}$location

move_lane $lane [expr {[lindex $location 0] + 1}] [lindex $location 1]
expect lane_off_grid tiles
move_lane $lane {*}$location

set east [lane_at -1 1]
set east_location [$east getLocation]
move_lane $east [expr {[lindex $east_location 0] + 93 * $site_width}] [lindex $east_location 1]
expect wide_channel tiles
move_lane $east {*}$east_location

set mirrored [lane_at 1 -1]
set location [$mirrored getLocation]
set orientation [$mirrored getOrient]
move_lane $mirrored {*}$location [expr {$orientation eq "MX" ? "R0" : "MX"}]
expect lane_flipped tiles
move_lane $mirrored {*}$location $orientation

# CELLS, STRAPS AND WIRES
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    set cell $inst
    break
  }
}
set location [$cell getLocation]
set status [$cell getPlacementStatus]
$cell setLocation [expr {$half_x + [ord::microns_to_dbu 20]}] [expr {$half_y + [ord::microns_to_dbu 20]}]
$cell setPlacementStatus PLACED
expect cell_in_notch notch
$cell setLocation {*}$location
$cell setPlacementStatus $status

set swire [lindex [[$block findNet VDD] getSWires] 0]
set strap [odb::dbSBox_create $swire [$tech findLayer M9] \
  [expr {$half_x + [ord::microns_to_dbu 30]}] [expr {$half_y + [ord::microns_to_dbu 1]}] \
  [expr {$half_x + [ord::microns_to_dbu 31.6]}] [expr {$half_y + [ord::microns_to_dbu 100]}] STRIPE]
expect strap_in_notch notch
odb::dbSBox_destroy $strap

# A routed net already holds its one wire, which the encoder then rewrites
# in this copy of the database.
set net [[term shell_valid] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [expr {$half_x + [ord::microns_to_dbu 10]}] [expr {$half_y + [ord::microns_to_dbu 2.016]}]
$encoder addPoint [expr {$half_x - [ord::microns_to_dbu 10]}] [expr {$half_y + [ord::microns_to_dbu 2.016]}]
$encoder addPoint [expr {$half_x - [ord::microns_to_dbu 10]}] [expr {$half_y - [ord::microns_to_dbu 20]}]
$encoder end
expect wire_in_notch notch
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [ord::microns_to_dbu 20] [ord::microns_to_dbu 20]
$encoder addPoint [ord::microns_to_dbu 40] [ord::microns_to_dbu 20]
$encoder end
expect wire_on_m8 layers
odb::dbWire_destroy $wire

# PINS
set saved [pin_state shell_valid]
move_pin shell_valid M4 120 $half_y 240 24
expect shell_on_west_edge pins
move_pin {*}$saved

set saved [pin_state {cand_data[0]}]
move_pin {cand_data[0]} M5 [expr {$half_x + [ord::microns_to_dbu 40]}] $half_y 24 240
expect cand_in_notch notch
move_pin {*}$saved

set saved [pin_state clk]
move_pin clk M4 120 $half_y 240 24
expect clk_on_west_edge pins
move_pin {*}$saved

set saved [pin_state {ray_data[0]}]
move_pin {ray_data[0]} M8 [lindex $saved 2] [lindex $saved 3] 240 80
expect pin_on_m8 pins
move_pin {*}$saved

# FLOW SETTING
set env(CHECK_MAX_LAYER) M8
expect flow_routes_m8 layers
unset env(CHECK_MAX_LAYER)

# OUTLINE
# A die of the same aspect, 13 sites and 10 rows larger, breaks the frozen
# size. Widening the die by one site breaks the aspect; it is the last case,
# so nothing is put back.
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 13 * $site_width}] \
  [expr {[$die yMax] + 10 * $row_height}]]
expect large_outline size
$block setDieArea $die
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]]
expect wide_outline aspect

if {[llength $missed] > 0} {
  puts "SELFTEST FAILED: the outline check missed $missed"
  exit 1
}
puts "SELFTEST PASSED: the outline check caught every broken target"
