# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(LANE_LEF)
read_db $::env(OUT_DIR)/1_scan_swap.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# HUB AND CHANNEL GRID
# M6 and M7 carry the trunks over the lanes, so the grid skips them: the M5
# straps of the hub and channels stack straight up to M8. The core is the L,
# so every strap ends at the notch.
#
# Each M5-to-M8 via stack carries M6 and M7 pads as tall as the M8 strap, at
# every M5 strap, so an M6 track under an M8 strap is blocked every 5.4 um.
# With 1.6 um straps that took 30% of M6's tracks over the whole die, and
# top-9's global route still overflowed on M6 over the lanes beside the
# channel. The M8 straps only join the M9 straps to the M5 straps beneath,
# a path of a few microns, so they are 0.4 um wide, which blocks 8%.
set m8_width 0.4
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default V6 and V7 arrays stand 34 nm apart where the rules want 45,
# and the default V8 arrays break the GDS check: space their cuts out.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANE STACKS
# Each lane's M5 straps get via stacks from the M8 straps above them.
#
# The halo keeps the core's straps off the lanes. The rows end 0.54 um from
# a lane's north and south edges (the taps' halo, flow/top/floorplan.tcl),
# and a rail on that last row edge needs its via stack, whose M5 end runs
# 23 nm past the rail. With a halo of 0.54 (or 0.50) um the straps stopped
# short of it, so the VDD rail at the top of the channel between lane rows 0
# and 1 met the grid only at the channel's ends, and top-19 read 15.1% of
# static drop on it. At 0.40 um the straps reach that rail and the VSS rail
# at the channel's foot (456 more VDD vias and 453 more VSS vias).
define_pdn_grid -macro -name lanes -cells rtu_lane -voltage_domains CORE \
  -orient {R0 MX} -halo {1.08 0.40 1.08 0.40}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.08

pdngen

# FEED POINTS
# The chip's bumps sit on a 50 um pitch for each rail, VSS offset from VDD by
# half a pitch in both directions. A bump's 16 um pad lands on every M9
# strap of its net under it, and each landing is one feed point.
set bump_pitch 50.0
set pad 16.0
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]

proc in_block {x y size} {
  set low_x [expr {$x - $size / 2}]
  set low_y [expr {$y - $size / 2}]
  set high_x [expr {$x + $size / 2}]
  set high_y [expr {$y + $size / 2}]
  if {$low_x < 0 || $low_y < 0 || $high_x > $::width || $high_y > $::height} {
    return 0
  }
  return [expr {$high_x <= $::half_width || $high_y <= $::half_height}]
}

proc m9_straps {net} {
  set centers {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centers [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  return $centers
}

set sources [open $::env(OUT_DIR)/power_sources.toml w]
puts $sources "# Feed points of the top's grid, written by flow/top/pdn.tcl (make top-sources)."
puts $sources "\[power.sources\]"
foreach net {VDD VSS} offset {25.0 50.0} {
  set straps [m9_straps $net]
  set points {}
  for {set y $offset} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $offset} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
      if {![in_block $x $y $pad]} {
        continue
      }
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) <= $pad / 2 && $y >= $low && $y <= $high} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no feed point lands on $net"
  }
  puts $sources "$net = \[\n  [join $points ",\n  "]\n\]"
  puts "PDN $net [llength $points] feed points on M9"
}
close $sources

write_db $::env(OUT_DIR)/2_pdn.odb
