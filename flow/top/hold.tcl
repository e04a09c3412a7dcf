source $::env(BLOCK_OPEN)
source $::env(PROJECT_DIR)/flow/top/routes.tcl
source $::env(PROJECT_DIR)/flow/top/hold_fix.tcl

# HOLD
# Paths within 25 ps of hold at either corner get chains of hold buffers at
# a cell input along them, as far as that input's setup slack less 20 ps
# allows (flow/top/hold_fix.tcl). An HB4xp67 with a light load takes about
# 30 ps at FF and 2.7 times as long at SS, and a chain is counted at FF.
# The margin covers the extraction: on top-15, repaired to 5 ps at FF on
# the global routes, hold read -1.6 ps at FF and -7.5 ps at SS there, and
# -24.2 ps after extraction, one path at FF losing 17.5 ps.
#
# The make rule runs this script once a step: HOLD_STEP "plan" routes and
# times the database and writes a plan, "apply" makes the plan's edits
# without timing, and "report" routes, times and reports the result and
# writes the stage's database. The lanes stay as their global-route
# stand-ins (flow/top/routes.tcl) from the global-route stage until the
# report step has timed the last time.
set hold_margin 25
set cell_delay 30
set slow_factor 2.7
set setup_reserve 20
set max_chain 8
set hold_master HB4xp67_ASAP7_75t_L

set dir $::env(BLOCK_DIR)/hold
set step $::env(HOLD_STEP)
stand_in_views
open_block $dir/current.odb built
hold_state_read $dir/state.tcl

# Chain cells keep a site free on either side in every legalization of the
# stage. Packed tight beside the shell port's registers, top-24's first
# round left no M4 or M6 track free there for the port's own nets. With the
# padding in the apply step alone, the report step's incremental route after
# the slew repair's legalization was still in its congestion iterations
# after an hour.
set_placement_padding -masters $hold_master -left 1 -right 1

proc route_and_estimate {args} {
  foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -congestion_iterations 30 -verbose {*}$args
  estimate_parasitics -global_routing
}

switch $step {
  plan {
    # A plan only reads timing from these routes, so a few overflowing
    # edges are let through here. On top-24 the second round's route ended
    # with 5 edges over by one track beside the shell port, and its 30
    # congestion iterations took 37 minutes. The report step's route, whose
    # guides the detailed router takes, must still be clean.
    route_and_estimate -allow_congestion
    lassign [plan_hold_round $hold_margin $cell_delay $slow_factor $setup_reserve $max_chain \
      $::env(HOLD_CHAIN)] trims fixes paths
    set give_back 0
    dict for {name count} $trims {
      incr give_back $count
    }
    set add 0
    dict for {name count} $fixes {
      incr add $count
    }
    utl::info FLW 40 "hold round $::env(HOLD_ROUND): $paths paths within $hold_margin ps,\
 $add cells planned at [dict size $fixes] inputs, $give_back given back for setup at\
 [dict size $trims] inputs"
    set out [open $dir/plan.tcl w]
    puts $out "set trims [list $trims]"
    puts $out "set fixes [list $fixes]"
    close $out
    set out [open $dir/edits w]
    puts $out [expr {$add + $give_back}]
    close $out
    hold_state_write $dir/state.tcl
  }
  apply {
    source $dir/plan.tcl
    set removed [apply_trims $trims]
    set added [apply_fixes $fixes $hold_master]
    utl::info FLW 41 "hold round $::env(HOLD_ROUND): $added cells added, $removed given back"
    detailed_placement
    hold_state_write $dir/state.tcl
    write_db $dir/next.odb
    file rename -force $dir/next.odb $dir/current.odb
  }
  report {
    route_and_estimate
    # SLEW AND CAPACITANCE AFTER THE CHAINS
    # The global-route stage repairs slew before the chains go in, and the
    # chains' legalization then pushed cells out of the crowded strip by the
    # shell port: on top-21 the inverter after the load-bus register
    # u_shell_loader.load_data[254] moved 40 um, its SDFHx1 drove 34.5 fF at
    # a 379 ps slew after extraction, and that path set the worst setup
    # slack (-72.3 ps at SS) and the worst slew. So slew and capacitance are
    # repaired again here, on the routes with the chains, as in the
    # global-route stage. Its legalization moves a few cells again (up to
    # 21 um on a probe of top-21's hold stage, which left 13 pins over the
    # limit after one pass), so there are two passes. The chains' cells take
    # part in no repair: their master is on the dont-use list, and the
    # stage counts any that changed.
    set chain_masters [dict create]
    dict for {name chain} $::hold_chains {
      foreach cell $chain {
        set inst [[ord::get_db_block] findInst $cell]
        if {$inst ne "NULL"} {
          dict set chain_masters $cell [[$inst getMaster] getName]
        }
      }
    }
    for {set pass 1} {$pass <= 2} {incr pass} {
      repair_design -slew_margin 40 -cap_margin 20
      global_route -start_incremental
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -placement
      estimate_parasitics -global_routing
    }
    set changed 0
    dict for {cell master} $chain_masters {
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        incr changed
      }
    }
    utl::info FLW 44 "hold chain cells changed by the slew repair: $changed of [dict size $chain_masters]"
    set reports $::env(BLOCK_DIR)/reports
    report_design_area
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow \
      -fields {slew cap input_pins fanout} -digits 1 > $reports/grt_setup.rpt
    report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $reports/grt_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.rpt
    set cells 0
    dict for {name chain} $::hold_chains {
      incr cells [llength $chain]
    }
    utl::info FLW 42 "hold chains: $cells cells at [dict size $::hold_chains] inputs,\
 [dict size $::hold_refused] inputs refused"
    # The lanes take their own master back after the last timing query.
    drop_stand_ins
    check_placement -verbose
    write_db $::env(BLOCK_DIR)/5_1_global_route.odb
  }
  default {
    error "HOLD_STEP is $step, expected plan, apply or report"
  }
}
