proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "flat_timing: $name names $path, which does not exist"
  }
  return [file normalize $path]
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# SUMMARY
# A session of its own merges the corners' results into one table once
# both have run, and judges them. A figure that a data file lacks reads "?"
# and fails the report.
proc figure {corner args} {
  if {[catch { dict get $::data($corner) {*}$args } value]} {
    set gap "no $corner [join $args]"
    if {$gap ni $::gaps} {
      lappend ::gaps $gap
    }
    return ?
  }
  return $value
}

proc judge {item rule values} {
  set failed 0
  set readings {}
  foreach corner {SS FF} value $values {
    if {$value in {? ""}} {
      lappend readings "no figure at $corner"
      set failed 1
    } elseif {![regexp {^-?[0-9]+(\.[0-9]+)?$} $value]} {
      lappend readings "unparsed '$value' at $corner"
      set failed 1
    } else {
      lappend readings "$value ps at $corner"
      if {![expr $rule]} {
        set failed 1
      }
    }
  }
  return [format "%-4s %-21s %s" [expr {$failed ? "FAIL" : "PASS"}] "${item}:" [join $readings {, }]]
}

if {[info exists ::env(FLAT_SUMMARY)]} {
  set skew_limit [setting FLAT_SKEW_LIMIT]
  if {![string is double -strict $skew_limit]} {
    error "flat_timing: FLAT_SKEW_LIMIT is $skew_limit, not a number"
  }
  set gaps {}
  foreach corner {SS FF} {
    set data($corner) {}
    set path [setting FLAT_DATA_$corner]
    if {![file readable $path]} {
      lappend gaps "no data file $path"
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {[catch { dict size $text }]} {
      lappend gaps "$path is not a data file"
      continue
    }
    set data($corner) $text
    if {![string match "corner $corner,*" [figure $corner inputs]]} {
      lappend gaps "$path is not of corner $corner"
    }
    if {![llength [figure $corner lanes]]} {
      lappend gaps "$corner lanes empty"
    }
  }
  set lines {}
  lappend lines "Flat timing of rtu_top with every rtu_lane copy, times in ps"
  foreach corner {SS FF} {
    lappend lines "$corner: [figure $corner inputs]"
    if {[figure $corner development] ne "0"} {
      lappend lines "$corner: DEVELOPMENT RUN, [figure $corner parasitics]"
    }
    lassign [figure $corner annotation] unannotated partial missing
    lappend lines "$corner: $unannotated drivers without parasitics, $partial with part of their net, $missing SPEF names not in the netlist"
  }
  lappend lines ""

  lappend lines "Worst slack from the hub's launch registers to each lane (setup at SS, hold at SS and FF)"
  set header [format "%-18s" lane]
  set rule [format "%-18s" ""]
  foreach group {stall bcast load} {
    append header [format " | %-26s" $group]
    append rule [format " | %8s %8s %8s" "setup SS" "hold SS" "hold FF"]
  }
  lappend lines $header $rule
  foreach lane [concat [figure SS lanes] worst] {
    set row [format "%-18s" $lane]
    append row " |"
    foreach group {stall bcast load} {
      foreach {corner side} {SS setup SS hold FF hold} {
        append row [format " %8s" [figure $corner slack $group $side $lane]]
      }
      append row " |"
    }
    lappend lines [string trimright $row " |"]
  }
  lappend lines ""

  lappend lines "Worst slack from the stall register(s) to lane clock-gate enables alone"
  lappend lines [format "%-18s | %8s %8s %8s" lane "setup SS" "hold SS" "hold FF"]
  foreach lane [concat [figure SS lanes] worst] {
    set row [format "%-18s |" $lane]
    foreach {corner side} {SS setup SS hold FF hold} {
      append row [format " %8s" [figure $corner slack gate stall $side $lane]]
    }
    lappend lines $row
  }
  lappend lines ""

  lappend lines "Skew from hub launch to lane capture registers on those paths (capture minus launch clock arrival)"
  lappend lines [format "%-18s | %17s | %17s" lane "SS least, most" "FF least, most"]
  foreach lane [concat [figure SS lanes] worst] {
    set row [format "%-18s |" $lane]
    foreach corner {SS FF} {
      lassign [figure $corner skew $lane] least most
      append row [format " %8s %8s |" $least $most]
    }
    lappend lines [string trimright $row " |"]
  }
  lappend lines ""

  lappend lines "clk across the hierarchy, over [figure SS registers] registers of the hub and lanes"
  lappend lines [format "%-6s | %9s %9s %9s | %s" corner earliest latest skew "latest and earliest register"]
  foreach corner {SS FF} {
    lassign [figure $corner clock] earliest latest skew late_pin early_pin
    lappend lines [format "%-6s | %9s %9s %9s | %s, %s" $corner $earliest $latest $skew $late_pin $early_pin]
  }
  lappend lines ""

  lappend lines "Worst slack of the whole design, flat"
  foreach {corner side} {SS setup SS hold FF hold} {
    lassign [figure $corner overall $side] slack endpoint
    lappend lines [format "%-6s %-6s %9s  %s" $corner $side $slack $endpoint]
  }
  lappend lines ""

  # VERDICTS
  set verdicts {}
  lappend verdicts [judge skew "\$value <= $skew_limit" [lmap corner {SS FF} { lindex [figure $corner clock] 2 }]]
  foreach {group item} {stall stall bcast broadcast load {load bus}} {
    foreach side {setup hold} {
      lappend verdicts [judge "$item $side" {$value > 0} [lmap corner {SS FF} { figure $corner slack $group $side worst }]]
    }
  }
  foreach side {setup hold} {
    lappend verdicts [judge "whole design $side" {$value > 0} [lmap corner {SS FF} { lindex [figure $corner overall $side] 0 }]]
  }
  if {[llength $gaps]} {
    set more [expr {[llength $gaps] > 4 ? ", ..." : ""}]
    lappend verdicts [format "%-4s %-21s %s" FAIL report: "faults ([llength $gaps]): [join [lrange $gaps 0 3] {, }]$more"]
  } else {
    lappend verdicts [format "%-4s %-21s %s" PASS report: "every figure found"]
  }
  set failures [llength [lsearch -all $verdicts FAIL*]]
  lappend lines "Verdicts: slack positive at SS and FF, skew at most $skew_limit ps"
  lappend lines {*}$verdicts
  if {$failures} {
    lappend lines "flat_timing: FAIL, $failures of [llength $verdicts] items"
  } else {
    lappend lines "flat_timing: PASS, all [llength $verdicts] items"
  }

  set file [open [setting FLAT_SUMMARY] w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
  exit [expr {$failures > 0}]
}

# INPUTS
set corner [setting FLAT_CORNER]
set top_netlist [input_file FLAT_TOP_NETLIST]
set lane_netlist [input_file FLAT_LANE_NETLIST]
set sdc [input_file FLAT_SDC]
set report_file [setting FLAT_REPORT]
set data_file [setting FLAT_DATA]
file mkdir [file dirname $report_file]
set report [open $report_file w]

# A SPEF named "none" runs the level without parasitics. That is for
# development only, and the report and the summary say so.
set spef {}
set missing_parasitics {}
foreach level {top lane} {
  set name FLAT_[string toupper $level]_SPEF
  if {[setting $name] eq "none"} {
    lappend missing_parasitics $level
  } else {
    dict set spef $level [input_file $name]
  }
}
set development [expr {[llength $missing_parasitics] > 0}]
if {$development} {
  set parasitics "no parasitics for [join $missing_parasitics { and }], so wires have no delay there"
} else {
  set parasitics "parasitics of both levels"
}
set inputs "corner $corner, top [file tail $top_netlist], lane [file tail $lane_netlist], $parasitics"
puts "flat_timing: $inputs"
if {$development} {
  puts "flat_timing: DEVELOPMENT RUN without full parasitics"
}

# LIBRARIES
# The kit's clock gate puts a condition on the default falling arc, so a gate
# held open passes no rising edge in OpenSTA. The sign-off timer reads a copy
# without that condition, and so does this run.
set library_dir [file join [file dirname $report_file] liberty_$corner]
file mkdir $library_dir
foreach library [setting FLAT_LIBS] {
  if {![file readable $library]} {
    error "flat_timing: no Liberty file $library"
  }
  if {[file extension $library] eq ".lib"} {
    set file [open $library]
    set text [read $file]
    close $file
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set library [file join $library_dir [file tail $library]]
      set file [open $library w]
      puts -nonewline $file $text
      close $file
    }
  }
  read_liberty $library
}

# NETLISTS
read_verilog $lane_netlist
read_verilog $top_netlist
# Unlinked cells become black boxes with only a warning, so the warnings are
# kept and counted.
sta::redirect_string_begin
set failed [catch { link_design rtu_top } message]
set link_messages [sta::redirect_string_end]
puts $link_messages
if {$failed || !$message} {
  error "flat_timing: rtu_top does not link: $message"
}
# Cells with no connection, such as taps, are physical only and may stay
# unlinked. Any other cell without a model fails the run.
set unlinked {}
set physical {}
foreach {- module} [regexp -all -inline {module (\S+) not found} $link_messages] {
  set cells [get_cells -hierarchical -filter "ref_name == $module" *]
  if {[llength [get_pins -quiet -of_objects $cells]]} {
    dict set unlinked $module [llength $cells]
  } else {
    dict set physical $module [llength $cells]
  }
}
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rtu_lane" *] { get_full_name $cell }]]
puts $report "Flat timing of rtu_top, $inputs"
puts $report "Top netlist  $top_netlist"
puts $report "Lane netlist $lane_netlist"
puts $report "Lanes        [llength $lanes]: [join $lanes { }]"
foreach {label cells} [list Unlinked $unlinked Physical $physical] {
  set text [join [lmap {module count} $cells { string cat "$module ($count)" }] {, }]
  puts $report [format "%-12s %s" $label [expr {[dict size $cells] ? $text : "none"}]]
}
dict set data unlinked [dict size $unlinked]
if {[dict size $unlinked]} {
  close $report
  error "flat_timing: cells without a model, [dict keys $unlinked]"
}
if {![llength $lanes]} {
  close $report
  error "flat_timing: the top holds no rtu_lane instance"
}

# PARASITICS
# Names that the SPEF holds and the netlist lacks draw only a warning, so
# they are counted.
proc read_parasitics {path args} {
  sta::redirect_string_begin
  set failed [catch { read_spef {*}$args $path } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "flat_timing: read_spef $args $path: $message"
  }
  return [regexp -all {not found} $text]
}

set spef_missing {}
if {[dict exists $spef lane]} {
  foreach lane $lanes {
    dict set spef_missing $lane [read_parasitics [dict get $spef lane] -path $lane]
  }
}
if {[dict exists $spef top]} {
  dict set spef_missing top [read_parasitics [dict get $spef top]]
}

# CONSTRAINTS
# Only the top's SDC is read, since the lane's ports are no boundary here.
# Its port budgets count from the mean arrival over the whole flat tree.
set ::clock_tree_built 1
set here [pwd]
cd [file dirname [file dirname $sdc]]
source $sdc
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# An arrival asked for inside the SDC fixes each net's reduced model before
# set_load, so the top's parasitics are read again.
if {[dict exists $spef top]} {
  read_parasitics [dict get $spef top]
}

# ANNOTATION
puts $report "Parasitics   $parasitics"
if {[dict size $spef]} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation_text [sta::redirect_string_end]
  regexp {Found (\d+) unannotated} $annotation_text -> unannotated
  regexp {Found (\d+) partially} $annotation_text -> partial
  puts $report "Annotation   $unannotated drivers without parasitics, $partial with part of their net"
  puts $report "             OpenSTA keeps one network a net and does not join the levels at a lane pin. A net"
  puts $report "             that crosses a lane's edge has only its driver's side, so the far side's wire is left out."
  dict for {level count} $spef_missing {
    puts $report "SPEF names   $count not found in the netlist, [expr {$level eq "top" ? "top" : "lane copy $level"}]"
  }
  dict set data annotation [list $unannotated $partial [tcl::mathop::+ {*}[dict values $spef_missing]]]
} else {
  dict set data annotation {- - -}
}
puts $report ""

# CLOCK ARRIVALS
# The arrival of a register's rising clock edge, midway between early and
# late, as the port budgets count it.
proc arrival {pin} {
  set name [get_full_name $pin]
  if {![info exists ::arrivals($name)]} {
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
      error "flat_timing: no clock reaches $name"
    }
    set ::arrivals($name) [expr {([$early arrival] + [$late arrival]) / 2}]
  }
  return $::arrivals($name)
}

proc level_of {name} {
  set top [string range $name 0 [string first / $name]-1]
  if {$top in $::lanes} {
    return $top
  }
  return hub
}

# The arrival queries below read the timer's state as it is, so it is
# brought up to date first.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set registers [all_registers -clock clk -clock_pins]
foreach pin $registers {
  set time [arrival $pin]
  set level [level_of [get_full_name $pin]]
  if {![info exists earliest($level)] || $time < [lindex $earliest($level) 0]} {
    set earliest($level) [list $time [get_full_name $pin]]
  }
  if {![info exists latest($level)] || $time > [lindex $latest($level) 0]} {
    set latest($level) [list $time [get_full_name $pin]]
  }
  dict incr register_count $level
}
puts $report "CLOCK ARRIVAL OF clk AT THE REGISTERS"
puts $report [format "%-18s %9s %9s %9s %9s" level registers earliest latest spread]
set first {}
set last {}
foreach level [concat hub $lanes] {
  if {![dict exists $register_count $level]} {
    error "flat_timing: no clk register found in $level"
  }
  lassign $earliest($level) early
  lassign $latest($level) late
  puts $report [format "%-18s %9d %9s %9s %9s" $level [dict get $register_count $level] [ps $early] [ps $late] [ps [expr {$late - $early}]]]
  if {$first eq "" || $early < [lindex $first 0]} {
    set first $earliest($level)
  }
  if {$last eq "" || $late > [lindex $last 0]} {
    set last $latest($level)
  }
}
set skew [expr {[lindex $last 0] - [lindex $first 0]}]
puts $report "Skew across the hierarchy [ps $skew] ps, from [lindex $first 1] to [lindex $last 1]"
puts $report ""
dict set data clock [list [ps [lindex $first 0]] [ps [lindex $last 0]] [ps $skew] [lindex $last 1] [lindex $first 1]]
dict set data registers [llength $registers]

# HUB TO LANE PATHS
# The stall is launched by the lanes' copies of the stall register, the broadcast
# and the load bus by whatever registers drive those lane pins.
set groups {
  stall {stall}
  bcast {bcast_*}
  load  {load_*}
}
set stall_registers [get_cells [setting FLAT_STALL_REGISTERS]]
if {![llength $stall_registers]} {
  error "flat_timing: no stall register matches [setting FLAT_STALL_REGISTERS]"
}
set stall_names [lmap cell $stall_registers { get_full_name $cell }]
set clock_gate_cells ICG*
set lane_cells [get_cells -filter "ref_name == rtu_lane" *]

proc path_text {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  return [sta::redirect_string_end]
}

proc launch_skew {end} {
  set launch [get_full_name [[get_property $end startpoint] instance]]
  return [expr {[arrival [get_property $end endpoint_clock_pin]] - $::launch_arrival($launch)}]
}

foreach lane [concat $lanes worst] {
  dict set data skew $lane {}
}
foreach {group ports} $groups {
  set pins {}
  foreach port $ports {
    set found [get_pins -quiet -of_objects $lane_cells -filter "name =~ $port"]
    if {[llength $found] % [llength $lanes] || ![llength $found]} {
      error "flat_timing: not every lane has the pins $port"
    }
    lappend pins {*}$found
  }
  set launch_cells {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    set name [get_full_name [$pin instance]]
    set launch_arrival($name) [arrival $pin]
    dict set launch_cells $name [$pin instance]
  }
  puts $report "[string toupper $group] PATHS THROUGH [join $ports { }] OF EVERY LANE"
  set names [lsort -dictionary [dict keys $launch_cells]]
  puts $report "Launched by [llength $names] registers: [join [lrange $names 0 5] { }][expr {[llength $names] > 6 ? { ...} : {}}]"
  if {$group eq "stall"} {
    foreach name $names {
      if {$name ni $stall_names} {
        puts $report "Note that the lanes' stall pins are also reached from $name"
      }
    }
    set launch_cells {}
    foreach cell $stall_registers {
      dict set launch_cells [get_full_name $cell] $cell
    }
  }

  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -from [dict values $launch_cells] -through $pins -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set worst {}
    set gate_worst {}
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      set lane [level_of [get_full_name $endpoint]]
      if {$lane ni $lanes} {
        continue
      }
      set slack [$end slack]
      set skew [launch_skew $end]
      foreach key [list $lane worst] {
        lassign [dict get $data skew $key] least most
        if {$least eq "" || $skew < $least} {
          set least $skew
        }
        if {$most eq "" || $skew > $most} {
          set most $skew
        }
        dict set data skew $key [list $least $most]
      }
      if {![dict exists $worst $lane] || $slack < [[dict get $worst $lane] slack]} {
        dict set worst $lane $end
      }
      set gate [string match $clock_gate_cells [get_property [$endpoint instance] ref_name]]
      if {$gate && (![dict exists $gate_worst $lane] || $slack < [[dict get $gate_worst $lane] slack])} {
        dict set gate_worst $lane $end
      }
    }

    puts $report ""
    puts $report "Worst $side slack per lane, over [llength $ends] endpoints (skew is capture minus launch clock arrival)"
    puts $report [format "%-18s %9s %9s %10s  %s" lane slack skew "gate slack" endpoint]
    set overall {}
    set gate_overall {}
    foreach lane $lanes {
      if {![dict exists $worst $lane]} {
        error "flat_timing: no $group path reaches $lane"
      }
      set end [dict get $worst $lane]
      set gate -
      if {[dict exists $gate_worst $lane]} {
        set gate [ps [[dict get $gate_worst $lane] slack]]
        lappend gate_overall [[dict get $gate_worst $lane] slack]
      }
      puts $report [format "%-18s %9s %9s %10s  %s" $lane [ps [$end slack]] [ps [launch_skew $end]] $gate \
        [get_full_name [get_property $end endpoint]]]
      dict set data slack $group $side $lane [ps [$end slack]]
      dict set data slack gate $group $side $lane $gate
      lappend overall [$end slack]
    }
    dict set data slack $group $side worst [ps [tcl::mathfunc::min {*}$overall]]
    dict set data slack gate $group $side worst [expr {[llength $gate_overall] ? [ps [tcl::mathfunc::min {*}$gate_overall]] : "-"}]
    foreach lane $lanes {
      puts $report ""
      puts $report "Worst $group $side path into $lane"
      puts $report [path_text [dict get $worst $lane]]
    }
  }
  puts $report ""
}
foreach lane [concat $lanes worst] {
  dict set data skew $lane [lmap value [dict get $data skew $lane] { ps $value }]
}

# WHOLE DESIGN
puts $report "WORST PATHS OF THE WHOLE DESIGN"
foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set end [lindex $ends 0]
  dict set data overall $side [list [ps [$end slack]] [get_full_name [get_property $end endpoint]]]
  foreach end $ends {
    puts $report [path_text $end]
  }
}
close $report

dict set data inputs $inputs
dict set data development $development
dict set data parasitics $parasitics
dict set data lanes $lanes
set file [open $data_file w]
puts $file $data
close $file
puts "flat_timing: wrote $report_file"
