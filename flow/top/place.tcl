# CORNER
# The top is placed and repaired at the slow corner, with the lane's view of
# the same corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
read_liberty -corner slow $::env(LANE_LIB)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(LANE_LEF)
read_db $::env(OUT_DIR)/2_pdn.odb
set block [ord::get_db_block]

# CONSTRAINTS
# A constraint that matches nothing stops the flow.
utl::redirectStringBegin
read_sdc $::env(TOP_SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {STA-\d+\][^\n]*(not found|no valid objects)} $messages]} {
  error "constraints name objects that are not in the netlist"
}

# WIRES
# The platform gives M8 and M9 no resistance, so they take the extraction
# rules' figures here.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
# The scan flops may be resized among SDFHx1 to x4: with all of SDF* barred,
# the shell loader's load-bus registers stayed SDFHx1 and drove 45 fF at a
# 493 ps slew to the far lanes on top-19's routes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}

# WEST MARGIN
# No cell stands in the west margin beside the lanes of column 0, between
# its rows' end cells. The ray and APB ports enter there, and the placer
# would otherwise fill the strip, 9 um wide, with the ray intake and store,
# whose hold chains then overflow its tracks at the lanes' edge. The input
# buffers and the ray intake stand in the channel from the ports to the hub
# instead, and the ray store at the hub's west edge.
set lane_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lane_west [[$inst getBBox] xMin]
  }
}
set lane_west [lindex [lsort -integer $lane_west] 0]
set margin_west {}
set margin_east {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match PHY_EDGE_ROW_* [$inst getName]] && [$box xMax] <= $lane_west} {
    if {[string match *_Left_* [$inst getName]]} {
      lappend margin_west [$box xMax]
    } else {
      lappend margin_east [$box xMin]
    }
  }
}
if {[llength $margin_west] == 0 || [llength $margin_east] == 0} {
  error "no end cells in the west margin, west of [ord::dbu_to_microns $lane_west] um"
}
set core [$block getCoreArea]
set margin [list [tcl::mathfunc::max {*}$margin_west] [$core yMin] [tcl::mathfunc::min {*}$margin_east] [$core yMax]]
odb::dbBlockage_create $block {*}$margin
puts "west margin blocked: [join [lmap value $margin { ord::dbu_to_microns $value }] { }] um"

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

# CLOCK GATES
source $::env(PROJECT_DIR)/flow/top/clock_gates.tcl
puts "clock gate clones added: [clone_clock_gates ICG* $::env(GATE_SINKS)]"

# SCAN CHAINS
# The hub's scan flops form one chain for each clock domain, stitched by
# location. The lanes' chains are joined in the netlist.
source $::env(PROJECT_DIR)/flow/scan/scan.tcl
foreach {clock in_port out_port} {clk scan_in[4] scan_out[4] pclk scan_in[5] scan_out[5]} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  scan_stitch $flops [list [list $in_port $out_port]]

  # The handshake synchronizers' flops are on these chains, but a chain must
  # not end on a first stage, whose output would then also drive the port.
  set last_driver [[[[[ord::get_db_block] findInst [string map {[ _ ] {}} $out_port]_buffer] findITerm A] getNet] getFirstOutput]
  if {[string match *_sync.first_stage* [[$last_driver getInst] getName]]} {
    utl::error FLW 22 "chain $out_port ends on [[$last_driver getInst] getName]"
  }
}

# An endpoint without a constraint stops the flow too. The scan flops' SI
# pins have a driver only from here on.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[string match *Warning* $messages]} {
  error "timing setup is incomplete"
}

# REPAIR
# buffer_ports and repair_design skip an input held by case analysis, such
# as scan_en in this mode, yet its net reaches every lane. Its tree is built
# with the case lifted, and the case is set again before timing repair.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    dict set held [get_full_name $port] $value
    unset_case_analysis $port
  }
}
estimate_parasitics -placement
buffer_ports

# Detailed placement moves cells several microns out of the crowded pin
# edges, so repair leaves a margin for the longer wires.
repair_design -slew_margin 20 -cap_margin 20
dict for {port value} $held {
  set_case_analysis $value [get_ports $port]
}
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# DETAILED PLACEMENT
# Repair puts some buffers over a lane, and those must travel up to half a
# tile to reach a row, beyond the legalizer's default window of 100 rows.
set displacement {300 300}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $displacement
optimize_mirroring

# Legalizing moves cells out of the crowded strips along the pin edges, which
# leaves a few loads over the slew limit: repair them and legalize once more.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $displacement
check_placement -verbose

# SUPPLY CHECK
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] supply pins are unconnected: [lrange $floating 0 9]"
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT_DIR)/3_place.odb
write_def $::env(OUT_DIR)/3_place.def
